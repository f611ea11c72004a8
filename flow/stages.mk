BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_LEVELS := lzd_slice lzd_top
SLICE_CORNERS := slow typical fast

NETLIST_lzd_slice ?= $(BUILD_DIR)/lzd_slice/synth/lzd_slice.v
NETLIST_lzd_top ?= $(BUILD_DIR)/lzd_top/synth/lzd_top.v
SDC_lzd_slice ?= constraints/lzd_slice.sdc
SDC_lzd_top ?= constraints/lzd_top.sdc

slice_views := $(BUILD_DIR)/lzd_slice/abstract/lzd_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(BUILD_DIR)/lzd_slice/abstract/lzd_slice_$(corner).lib)
top_views := $(BUILD_DIR)/lzd_top/abstract/lzd_top.lef \
  $(foreach corner,$(SLICE_CORNERS),$(BUILD_DIR)/lzd_top/abstract/lzd_top_$(corner).lib)

# $(1) level, $(2) script, $(3) more settings
layout_step = mkdir -p $(BUILD_DIR)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) OPENROAD=$(OPENROAD) $(3) \
  $(PNR) flow/$(2).tcl > $(BUILD_DIR)/$(1)/logs/$(2)$(4).log 2>&1 || \
  { tail -n 30 $(BUILD_DIR)/$(1)/logs/$(2)$(4).log; exit 1; }

# A stage is redone when the content of a script or setting changes, not its date:
# each file has a stamp that is rewritten only when its checksum changes.
STAMP_DIR := $(BUILD_DIR)/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cut -d' ' -f1 > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

.PHONY: FORCE
FORCE:
.NOTINTERMEDIATE: $(STAMP_DIR)/%.sha256 $(BUILD_DIR)/%.odb

# a grade's build (LZD_GRADE=1200) also reads the level's settings for that grade
layout_common := $(call stamp,flow/setup.tcl flow/%.cfg.tcl tools/pnr_steps.tcl $(if $(LZD_GRADE),flow/%_$(LZD_GRADE).cfg.tcl))

$(BUILD_DIR)/%/floorplan.odb: $(call stamp,flow/floorplan.tcl) $(layout_common)
	$(call layout_step,$*,floorplan)

$(BUILD_DIR)/%/scan_swap.odb: $(BUILD_DIR)/%/floorplan.odb $(call stamp,flow/scan_swap.tcl) $(layout_common)
	$(call layout_step,$*,scan_swap)

$(BUILD_DIR)/%/macros.odb: $(BUILD_DIR)/%/scan_swap.odb $(call stamp,flow/macros.tcl) $(layout_common)
	$(call layout_step,$*,macros)

$(BUILD_DIR)/%/pdn.odb: $(BUILD_DIR)/%/macros.odb $(call stamp,flow/pdn.tcl) $(layout_common)
	$(call layout_step,$*,pdn)

$(BUILD_DIR)/%/pins.odb: $(BUILD_DIR)/%/pdn.odb $(call stamp,flow/pins.tcl) $(layout_common)
	$(call layout_step,$*,pins)

$(BUILD_DIR)/%/global_place.odb: $(BUILD_DIR)/%/pins.odb $(call stamp,flow/place.tcl) $(layout_common)
	$(call layout_step,$*,place)

$(BUILD_DIR)/%/spares.odb: $(BUILD_DIR)/%/global_place.odb $(call stamp,flow/spares.tcl) $(layout_common)
	$(call layout_step,$*,spares)

$(BUILD_DIR)/%/scan_stitch.odb: $(BUILD_DIR)/%/spares.odb $(call stamp,flow/scan_stitch.tcl) $(layout_common)
	$(call layout_step,$*,scan_stitch)

$(BUILD_DIR)/%/place/done: $(BUILD_DIR)/%/scan_stitch.odb $(call stamp,flow/detail_place.tcl) $(layout_common)
	$(call layout_step,$*,detail_place)
	touch $@

$(BUILD_DIR)/%/cts.odb: $(BUILD_DIR)/%/place/done $(call stamp,flow/cts.tcl flow/clock_tree.tcl) $(layout_common)
	$(call layout_step,$*,cts)

$(BUILD_DIR)/%/global_route.odb: $(BUILD_DIR)/%/cts.odb $(call stamp,flow/global_route.tcl) $(layout_common)
	$(call layout_step,$*,global_route)

$(BUILD_DIR)/%/route.odb: $(BUILD_DIR)/%/global_route.odb $(call stamp,flow/detail_route.tcl) $(layout_common)
	$(call layout_step,$*,detail_route)

$(BUILD_DIR)/%/eco.odb: $(BUILD_DIR)/%/route.odb $(call stamp,flow/eco.tcl flow/clock_tree.tcl flow/port_hold.tcl flow/signoff_extraction.tcl) $(layout_common)
	$(call layout_step,$*,eco)

$(BUILD_DIR)/%/final/done: $(BUILD_DIR)/%/eco.odb $(call stamp,flow/final.tcl) $(layout_common)
	$(call layout_step,$*,final)
	touch $@

# the slice's GDS for the top: the kit's cells left to the kit's layouts, its vias renamed
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
kit_cell_gds = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
$(BUILD_DIR)/lzd_slice/final/lzd_slice.block.gds: $(BUILD_DIR)/lzd_slice/final/done $(call stamp,flow/block_gds.py)
	$(KLAYOUT_PYTHON) flow/block_gds.py $(addprefix --kit ,$(kit_cell_gds)) $(BUILD_DIR)/lzd_slice/final/lzd_slice.gds $@ \
	  > $(BUILD_DIR)/lzd_slice/logs/block_gds.log 2>&1 || { tail -n 5 $(BUILD_DIR)/lzd_slice/logs/block_gds.log; exit 1; }
	@cat $(BUILD_DIR)/lzd_slice/logs/block_gds.log

$(BUILD_DIR)/lzd_top/final/done: $(BUILD_DIR)/lzd_slice/final/lzd_slice.block.gds

$(BUILD_DIR)/%/place/picture.done: $(BUILD_DIR)/%/place/done $(call stamp,flow/picture.tcl)
	LEVEL=$* BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(BUILD_DIR)/$*/logs/picture.log 2>&1 || { tail -n 30 $(BUILD_DIR)/$*/logs/picture.log; exit 1; }
	touch $@

$(BUILD_DIR)/%/final/picture.done: $(BUILD_DIR)/%/final/done $(call stamp,flow/picture.tcl)
	LEVEL=$* BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD_DIR)/$*/final/$*.def \
	  IMAGE=$(BUILD_DIR)/$*/final/$*.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(BUILD_DIR)/$*/logs/final_picture.log 2>&1 || { tail -n 30 $(BUILD_DIR)/$*/logs/final_picture.log; exit 1; }
	touch $@

$(BUILD_DIR)/%/place/check.done: $(BUILD_DIR)/%/place/done $(call stamp,scripts/check_floorplan.tcl) $(call stamp,flow/%.cfg.tcl)
	LEVEL=$* BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/$*/logs/check_floorplan.log 2>&1 || { grep -E "^(FAIL|PASS|check_)|rror" $(BUILD_DIR)/$*/logs/check_floorplan.log; exit 1; }
	grep -E "^(FAIL|check_floorplan: [0-9])" $(BUILD_DIR)/$*/logs/check_floorplan.log
	touch $@

# netlists and the slice's views
$(BUILD_DIR)/lzd_slice/floorplan.odb: $(NETLIST_lzd_slice) $(SDC_lzd_slice)
$(BUILD_DIR)/lzd_top/floorplan.odb: $(NETLIST_lzd_top) $(SDC_lzd_top) $(slice_views)

$(BUILD_DIR)/lzd_slice/abstract/lzd_slice_%.lib: $(BUILD_DIR)/lzd_slice/final/done $(call stamp,flow/abstract.tcl) $(call stamp,flow/setup.tcl)
	$(call layout_step,lzd_slice,abstract,CORNER=$*,_$*)

$(BUILD_DIR)/lzd_slice/abstract/lzd_slice.lef: $(BUILD_DIR)/lzd_slice/abstract/lzd_slice_slow.lib

$(BUILD_DIR)/lzd_top/abstract/lzd_top_%.lib: $(BUILD_DIR)/lzd_top/final/done $(call stamp,flow/abstract.tcl) $(call stamp,flow/setup.tcl)
	$(call layout_step,lzd_top,abstract,CORNER=$*,_$*)

$(BUILD_DIR)/lzd_top/abstract/lzd_top.lef: $(BUILD_DIR)/lzd_top/abstract/lzd_top_slow.lib

$(BUILD_DIR)/lzd_top/axi_pin_order.csv: $(BUILD_DIR)/lzd_top/final/done $(call stamp,flow/axi_pin_order.tcl)
	$(call layout_step,lzd_top,axi_pin_order)

.PRECIOUS: $(foreach stage,floorplan scan_swap macros pdn pins global_place spares scan_stitch cts global_route route,$(BUILD_DIR)/%/$(stage).odb) \
  $(BUILD_DIR)/%/place/done $(BUILD_DIR)/%/final/done

.PHONY: layout abstract-lzd_slice abstract-lzd_top axi_pin_order
define level_targets
.PHONY: floorplan-$(1) global_place-$(1) place-$(1) picture-$(1) check_floorplan-$(1) layout-$(1)
floorplan-$(1): $(BUILD_DIR)/$(1)/pins.odb
global_place-$(1): $(BUILD_DIR)/$(1)/global_place.odb
place-$(1): $(BUILD_DIR)/$(1)/place/done
picture-$(1): $(BUILD_DIR)/$(1)/place/picture.done
check_floorplan-$(1): $(BUILD_DIR)/$(1)/place/check.done
layout-$(1): place-$(1) picture-$(1) check_floorplan-$(1)
.PHONY: cts-$(1) global_route-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $(BUILD_DIR)/$(1)/cts.odb
global_route-$(1): $(BUILD_DIR)/$(1)/global_route.odb
route-$(1): $(BUILD_DIR)/$(1)/route.odb
eco-$(1): $(BUILD_DIR)/$(1)/eco.odb
final-$(1): $(BUILD_DIR)/$(1)/final/done $(BUILD_DIR)/$(1)/final/picture.done
$(BUILD_DIR)/$(1)/final/$(1).def $(BUILD_DIR)/$(1)/final/$(1).gds $(BUILD_DIR)/$(1)/final/$(1).v \
  $(BUILD_DIR)/$(1)/final/$(1).sdc $(BUILD_DIR)/$(1)/final/$(1).spef: $(BUILD_DIR)/$(1)/final/done
	@test -f $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_targets,$(level))))

abstract-lzd_slice: $(slice_views)
abstract-lzd_top: $(top_views)
axi_pin_order: $(BUILD_DIR)/lzd_top/axi_pin_order.csv

layout-lzd_slice: abstract-lzd_slice
layout-lzd_top: axi_pin_order
layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))
