# The error interrupt of release 1.2 is a functional ECO on release 1.1's routed top.
# rtl/ stays as released: make applies the patches to a copy, synthesizes the copy for
# equivalence, and edits the routed top in a stage of its own. Every output lives under
# $(eco_dir), which holds a link to the slice, so the own checks run there unchanged.
eco_dir := $(BUILD_DIR)/eco
eco_source := $(eco_dir)/source
eco_top := $(eco_dir)/lzd_top
eco_final := $(eco_top)/final
eco_netlist := $(eco_top)/synth/lzd_top.v
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(patsubst rtl/%,$(eco_source)/rtl/%,$(TOP_RTL))
ECO_BENCH := $(patsubst tb/%,$(eco_source)/tb/%,$(BENCH_FILES))

.PHONY: eco-source eco-synth eco-lzd_top signoff-eco eco-checks eco-floorplan-check eco-ci

# the patched copy and its design file
eco-source: $(eco_source)/design.json

$(eco_source)/design.json: $(call stamp,$(ECO_PATCHES) eco/design.py design.json $(TOP_RTL) $(BENCH_FILES) $(wildcard tb/*.svh))
	rm -rf $(eco_source) && mkdir -p $(eco_source)
	cp -r rtl tb $(eco_source)/
	patch -s -d $(eco_source) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -s -d $(eco_source) -p1 --no-backup-if-mismatch < eco/tb.patch
	$(PYTHON) eco/design.py design.json $(eco_source) > $@.new && mv $@.new $@

# the patched copy's synthesis, which equivalence compares the edited top with
eco-synth: $(eco_netlist)

$(eco_netlist): override BUILD_DIR := $(eco_dir)
$(eco_netlist): $(eco_source)/design.json $(call stamp,constraints/lzd_top.sdc tools/synth.tcl tools/tools.mk)
	@echo "synthesis of the patched lzd_top"
	@$(call synthesize,lzd_top,$(ECO_RTL),constraints/lzd_top.sdc,lzd_slice)
	cp constraints/lzd_top.sdc $(eco_top)/synth/lzd_top.sdc
	@cat $(eco_top)/synth/cell_counts.txt

# the edit of the routed top, which starts from release 1.1's final database
eco-lzd_top: $(eco_final)/done $(eco_final)/picture.done

# the stage makes the change of eco/rtl.patch by hand, and reads neither the patch nor its synthesis
$(eco_final)/done: $(BUILD_DIR)/lzd_top/final/done $(call stamp,flow/functional_eco.tcl eco/rtl.patch) \
  $(subst %,lzd_top,$(layout_common))
	mkdir -p $(eco_top)/logs
	LEVEL=lzd_top BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_lzd_top) SDC=$(SDC_lzd_top) \
	  ECO_DIR=$(eco_top) $(PNR) flow/functional_eco.tcl > $(eco_top)/logs/functional_eco.log 2>&1 || \
	  { tail -n 30 $(eco_top)/logs/functional_eco.log; exit 1; }
	touch $@

$(eco_final)/picture.done: $(eco_final)/done $(call stamp,flow/picture.tcl)
	LEVEL=lzd_top BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(eco_final)/lzd_top.def \
	  IMAGE=$(eco_final)/lzd_top.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(eco_top)/logs/final_picture.log 2>&1 || { tail -n 30 $(eco_top)/logs/final_picture.log; exit 1; }
	touch $@

# sign-off of the edited top
signoff-eco: $(eco_final)/done $(eco_netlist) $(eco_source)/design.json abstract-lzd_slice
	signoff run signoff/lzd_top_eco.toml -j $(THREADS) $(if $(RECORD),--record)

# The own checks and the hand-off run on the edited top in a make of their own, pointed
# at $(eco_dir), whose slice, stamps and placed top (for the pins, which the ECO keeps)
# are links to the released build's. -o keeps that make from building the edited top
# again from the patched netlist.
eco_signoff := $(eco_dir)/signoff
eco_make = $(MAKE) --no-print-directory BUILD_DIR=$(eco_dir) SIGNOFF_DIR=$(eco_signoff) CHECKS_DIR=$(eco_dir)/checks \
  TOP_RTL="$(ECO_RTL)" -o $(eco_final)/done

.PHONY: eco-links handoff-eco views-eco
eco-links: $(eco_final)/done
	mkdir -p $(eco_signoff)
	ln -sfn $(abspath $(BUILD_DIR)/lzd_slice) $(eco_dir)/lzd_slice
	ln -sfn $(abspath $(BUILD_DIR)/stamps) $(eco_dir)/stamps
	ln -sfn $(abspath $(BUILD_DIR)/lzd_top/place) $(eco_top)/place
	ln -sfn $(abspath $(BUILD_DIR)/signoff/lzd_top_eco) $(eco_signoff)/lzd_top
	ln -sfn $(abspath $(BUILD_DIR)/signoff/lzd_slice) $(eco_signoff)/lzd_slice

eco-checks: eco-links
	@status=0; \
	$(eco_make) -k scan-shift-top reset-xcheck project-checks || status=1; \
	$(MAKE) --no-print-directory eco-floorplan-check || status=1; \
	exit $$status

handoff-eco: eco-links
	$(eco_make) handoff

views-eco: eco-links
	$(eco_make) views

# the floorplan check's chain and scan items on the edited top; the placement items
# are the released top's, which the ECO keeps
eco_scan_items := scan_chains scan_coverage scan_enable
eco-floorplan-check: $(eco_final)/done
	LEVEL=lzd_top BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(eco_final)/lzd_top.def $(OPENROAD) -exit -no_splash \
	  scripts/check_floorplan.tcl > $(eco_top)/logs/check_floorplan.log 2>&1 || true
	@status=0; for item in $(eco_scan_items); do \
	  line=$$(grep -E "^(PASS|FAIL) $$item( |$$)" $(eco_top)/logs/check_floorplan.log) || { echo "FAIL $$item: not reported"; status=1; continue; }; \
	  echo "$$line"; case "$$line" in PASS*) ;; *) status=1;; esac; \
	done; exit $$status

# continuous integration of the change: the lock, design and bench checks on the patched copy
eco-ci: $(eco_source)/design.json
	signoff run signoff/lzd_top_eco.toml --only lock,design,bench --out $(BUILD_DIR)/signoff-ci-eco -j $(THREADS)
