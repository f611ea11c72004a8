# synthesis: gatesyn, layout: laypnr, simulation: poppy, equivalence: eqcheck

THREADS ?= 4
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

SYNTH ?= gatesyn
PNR ?= laypnr -exit -threads $(THREADS)
SIM ?= poppy
SIM_VERILATE ?= poppy verilate
EQUIV ?= eqcheck
EQUIV_SCRIPTS := tools/eqcheck.sh tools/export_netlist.tcl

# kit views at the slow corner
kit_lib_dir := $(PLATFORM_DIR)/lib/NLDM
kit_lef_dir := $(PLATFORM_DIR)/lef
SYNTH_VTS ?= LVT SLVT RVT
kit_lib_sets := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
vt_lef := RVT:R LVT:L SLVT:SL
CELL_LIBS := $(foreach vt,$(SYNTH_VTS),$(foreach set,$(kit_lib_sets),$(kit_lib_dir)/asap7sc7p5t_$(subst %,$(vt),$(set))))
CELL_LEFS := $(foreach vt,$(SYNTH_VTS),$(kit_lef_dir)/asap7sc7p5t_28_$(patsubst $(vt):%,%,$(filter $(vt):%,$(vt_lef)))_1x_220121a.lef)

macros_lzd_slice := fakeram7_64x256 fakeram7_256x32 fakeram_256x128
macros_lzd_top := fakeram7_256x256

# The kit's weakest cells stay out, as in the layout. Flops with a Q pin have no
# scan twin of the same polarity, and latches have no place in this design.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx* SDF*

# leak_price 0.04 is the tool's own default; raise it if the SLVT share runs over
SYNTH_LEAK_PRICE ?= 0.04
SLVT_MAX_PCT ?= 28

# $(1) level, $(2) sources, $(3) constraints, $(4) black boxes, $(5) folder if not the level's
synth_dir = $(if $(5),$(5),$(BUILD_DIR)/$(1)/synth)
synthesize = mkdir -p $(synth_dir) && \
  LEVEL=$(1) SYNTH_DIR=$(synth_dir) SDC_FILE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(foreach m,$(macros_$(1)),$(kit_lib_dir)/$(m).lib)" \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(foreach m,$(macros_$(1)),$(kit_lef_dir)/$(m).lef)" \
  DONT_USE="$(SYNTH_DONT_USE)" LEAK_PRICE=$(SYNTH_LEAK_PRICE) SLVT_MAX_PCT=$(SLVT_MAX_PCT) BLACKBOXES="$(4)" RTL_FILES="$(2)" \
  $(SYNTH) --run-record $(synth_dir)/run.json tools/synth.tcl \
  > $(synth_dir)/synth.log 2>&1 || { tail -n 40 $(synth_dir)/synth.log; exit 1; }

# $(1) sources, $(2) bench top, $(3) include folders, $(4) plusargs, $(5) seed, $(6) log
# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL.
simulate = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) $(addprefix -I ,$(3)) --top $(2) --seed $(5) \
  $(1) $(4) > $(6) 2>&1; status=$$?; tail -n 5 $(6); \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(6))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(6)

# $(1) level, $(2) placed database, $(3) sources, $(4) synthesis stages, $(5) clocks
prove_equal = PNR="$(PNR)" SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" THREADS=$(THREADS) \
  CELL_LIBS="$(EQUIV_LIBS)" MACRO_LIBS="$(foreach m,$(macros_$(1)),$(kit_lib_dir)/$(m).lib)" \
  STAGES=$(4) CLOCKS="$(5)" RTL_FILES="$(3)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
  bash tools/eqcheck.sh $(1) $(2) $(BUILD_DIR)/$(1)/equivalence

# repair may take cells of any threshold, so the proof reads all three
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach set,$(kit_lib_sets),$(kit_lib_dir)/asap7sc7p5t_$(subst %,$(vt),$(set))))
EQUIV_BUDGET_S ?= 600
