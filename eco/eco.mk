# The error interrupt of release 1.2 is a change to rtl/ and tb/ that stays in
# eco/rtl.patch and eco/tb.patch, since rtl/ and tb/ stay as released. make applies the
# patches to a copy, and the top is synthesized and laid out from that copy. The slice's
# sources are not touched by the patches, and the slice builds from rtl/ as released.
eco_dir := $(BUILD_DIR)/eco
eco_source := $(eco_dir)/source
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(patsubst rtl/%,$(eco_source)/rtl/%,$(RELEASED_TOP_RTL))
ECO_BENCH := $(patsubst tb/%,$(eco_source)/tb/%,$(RELEASED_BENCH_FILES))

.PHONY: eco-source

# the patched copy and its design file
eco-source: $(eco_source)/design.json

$(eco_source)/design.json: $(call stamp,$(ECO_PATCHES) eco/design.py design.json $(RELEASED_TOP_RTL) $(RELEASED_BENCH_FILES) $(wildcard tb/*.svh))
	rm -rf $(eco_source) && mkdir -p $(eco_source)
	cp -r rtl tb $(eco_source)/
	patch -s -d $(eco_source) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -s -d $(eco_source) -p1 --no-backup-if-mismatch < eco/tb.patch
	$(PYTHON) eco/design.py design.json $(eco_source) > $@.new && mv $@.new $@

# every file of the patched copy comes with its design file
$(ECO_RTL) $(ECO_BENCH): $(eco_source)/design.json

# The interrupt fix of release 1.4 is a second pair of patches, applied after the first
# pair to a copy of its own. Only the metal-only change of the routed top and its
# sign-off read this copy; the base keeps the function of the first pair.
fix_dir := $(eco_dir)/fix
FIX_PATCHES := eco/irq_rtl.patch eco/irq_tb.patch
FIX_RTL := $(patsubst rtl/%,$(fix_dir)/rtl/%,$(RELEASED_TOP_RTL))
FIX_BENCH := $(patsubst tb/%,$(fix_dir)/tb/%,$(RELEASED_BENCH_FILES))
FIX_DESIGN := $(fix_dir)/design.json

.PHONY: fix-source
fix-source: $(FIX_DESIGN)

$(FIX_DESIGN): $(call stamp,$(ECO_PATCHES) $(FIX_PATCHES) eco/design.py design.json $(RELEASED_TOP_RTL) $(RELEASED_BENCH_FILES) $(wildcard tb/*.svh))
	rm -rf $(fix_dir) && mkdir -p $(fix_dir)
	cp -r rtl tb $(fix_dir)/
	for patch in $(ECO_PATCHES) $(FIX_PATCHES); do patch -s -d $(fix_dir) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/design.py design.json $(fix_dir) > $@.new && mv $@.new $@

$(FIX_RTL) $(FIX_BENCH): $(FIX_DESIGN)

# the fixed RTL's synthesis, which the edited top is proved equal to
fix_synth := $(BUILD_DIR)/lzd_top_fix/synth
.PHONY: synth-fix
synth-fix: $(fix_synth)/lzd_top.v

$(fix_synth)/lzd_top.v: $(FIX_DESIGN) $(call stamp,constraints/lzd_top.sdc tools/synth.tcl tools/tools.mk)
	@echo "synthesis of lzd_top, from the fixed copy"
	@$(call synthesize,lzd_top,$(FIX_RTL),constraints/lzd_top.sdc,lzd_slice,$(fix_synth))
	@cat $(fix_synth)/cell_counts.txt
