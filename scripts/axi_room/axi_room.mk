# setup at SS and hold at FF and TT of every AXI4 input end of the routed top, and the AXI4
# outputs, timed as sign-off times them
SIGNOFF_TOP ?= $(SIGNOFF_DIR)/lzd_top
DEF ?= $(BUILD_DIR)/lzd_top/final/lzd_top.def
SPEF_SS ?= $(SIGNOFF_TOP)/parasitics/SS.spef
SPEF_FF ?= $(SIGNOFF_TOP)/parasitics/FF.spef
SPEF_TT ?= $(SIGNOFF_TOP)/parasitics/TT.spef
SLICE_LIB_SS ?= $(BUILD_DIR)/lzd_slice/abstract/lzd_slice_slow.lib
SLICE_LIB_FF ?= $(BUILD_DIR)/lzd_slice/abstract/lzd_slice_fast.lib
SLICE_LIB_TT ?= $(BUILD_DIR)/lzd_slice/abstract/lzd_slice_typical.lib
SLICE_LEF ?= $(BUILD_DIR)/lzd_slice/abstract/lzd_slice.lef
TOP_SDC ?= constraints/lzd_top.sdc
# sign-off reads its own copies of the kit's sequential libraries
SEQ_LIB_DIR ?= $(SIGNOFF_TOP)/liberty$(abspath $(kit_lib_dir))
SIGNOFF_TIMING ?= $(SIGNOFF_TOP)/timing/func
OUT ?= $(CHECKS_DIR)/axi_room
BASELINE ?=
AXI_ROOM_TITLE ?= AXI4 input room
# the fabric's share of the period in the 1.0667 GHz design, which the table is also read against
AXI_ROOM_FABRIC_PS ?= 610

.PHONY: axi-room axi-room-selftest

# $(1) corner, $(2) parasitics, $(3) slice Liberty, $(4) output folder; the exit code goes to $(4)/$(1)/status
axi_room_session = rm -rf $(4)/$(1) && mkdir -p $(4)/$(1) && \
  CORNER=$(1) OUT_DIR=$(4)/$(1) DEF=$(DEF) SPEF=$(2) SDC=$(TOP_SDC) SLICE_LIB=$(3) SLICE_LEF=$(SLICE_LEF) \
  SEQ_LIB_DIR=$(SEQ_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/axi_room/axi_room.tcl > $(4)/$(1).log 2>&1; \
  echo $$? > $(4)/$(1)/status

# $(1) output folder, $(2) more options
axi_room_table = $(PYTHON) scripts/axi_room/axi_room.py --ss $(1)/SS --ff $(1)/FF --tt $(1)/TT --liberty-dir $(kit_lib_dir) \
  --out $(1) --title "$(AXI_ROOM_TITLE)" --fabric-ps $(AXI_ROOM_FABRIC_PS) $(2)

# the three sessions run side by side, one thread each
axi-room:
	@[ -n "$(OUT)" ] || { echo "axi-room: OUT is empty"; exit 1; }
	@mkdir -p $(OUT)
	@{ $(call axi_room_session,SS,$(SPEF_SS),$(SLICE_LIB_SS),$(OUT)); } & \
	  { $(call axi_room_session,FF,$(SPEF_FF),$(SLICE_LIB_FF),$(OUT)); } & \
	  { $(call axi_room_session,TT,$(SPEF_TT),$(SLICE_LIB_TT),$(OUT)); } & wait; \
	  status=0; for corner in SS FF TT; do \
	    if [ "$$(cat $(OUT)/$$corner/status)" != 0 ] || ! grep -q "^axi_room: $$corner done" $(OUT)/$$corner.log; then \
	      echo "axi-room: the $$corner session failed ($(OUT)/$$corner.log)"; tail -n 5 $(OUT)/$$corner.log; status=1; \
	    fi; \
	  done; [ $$status = 0 ]
	@$(call axi_room_table,$(OUT),$(if $(SIGNOFF_TIMING),--signoff-timing $(SIGNOFF_TIMING)) $(if $(BASELINE),--baseline $(BASELINE))) \
	  > $(OUT)/axi_room.log 2>&1; status=$$?; grep -E "^axi_room: " $(OUT)/axi_room.log; exit $$status

# the SS and TT sessions without their parasitics, a table of ends cut inside its last line
# as the baseline, and a TT session whose worst hold is moved by 1 ps against sign-off
axi-room-selftest:
	@[ -s $(OUT)/axi_room_ends.tsv ] || { echo "axi-room-selftest: no $(OUT)/axi_room_ends.tsv; run make axi-room first"; exit 1; }
	@[ -n "$(SIGNOFF_TIMING)" ] || { echo "axi-room-selftest: SIGNOFF_TIMING is empty"; exit 1; }
	@rm -rf $(SCRIPTS_TEST_DIR)/axi_room && mkdir -p $(SCRIPTS_TEST_DIR)/axi_room
	@$(call axi_room_session,SS,$(SCRIPTS_TEST_DIR)/axi_room/none.spef,$(SLICE_LIB_SS),$(SCRIPTS_TEST_DIR)/axi_room)
	@$(call expect_failure,$(SCRIPTS_TEST_DIR)/axi_room/SS,missing or empty input $(SCRIPTS_TEST_DIR)/axi_room/none.spef)
	@$(call axi_room_session,TT,$(SCRIPTS_TEST_DIR)/axi_room/none.spef,$(SLICE_LIB_TT),$(SCRIPTS_TEST_DIR)/axi_room)
	@$(call expect_failure,$(SCRIPTS_TEST_DIR)/axi_room/TT,missing or empty input $(SCRIPTS_TEST_DIR)/axi_room/none.spef)
	head -c -20 $(OUT)/axi_room_ends.tsv > $(SCRIPTS_TEST_DIR)/axi_room/cut.tsv
	@mkdir -p $(SCRIPTS_TEST_DIR)/axi_room/cut $(SCRIPTS_TEST_DIR)/axi_room/baseline && \
	  ln -s $(abspath $(OUT))/SS $(abspath $(OUT))/FF $(abspath $(OUT))/TT $(SCRIPTS_TEST_DIR)/axi_room/cut/
	@$(call axi_room_table,$(SCRIPTS_TEST_DIR)/axi_room/cut,--baseline $(SCRIPTS_TEST_DIR)/axi_room/cut.tsv) \
	  > $(SCRIPTS_TEST_DIR)/axi_room/baseline.log 2>&1; echo $$? > $(SCRIPTS_TEST_DIR)/axi_room/baseline/status
	@$(call expect_failure,$(SCRIPTS_TEST_DIR)/axi_room/baseline,cut.tsv ends inside a line)
	@mkdir -p $(SCRIPTS_TEST_DIR)/axi_room/moved/TT $(SCRIPTS_TEST_DIR)/axi_room/late && \
	  ln -s $(abspath $(OUT))/SS $(abspath $(OUT))/FF $(SCRIPTS_TEST_DIR)/axi_room/moved/ && \
	  cp $(OUT)/TT/points.tsv $(OUT)/TT/clocks.tsv $(OUT)/TT/delays.tsv $(OUT)/TT/outputs.tsv $(SCRIPTS_TEST_DIR)/axi_room/moved/TT/
	$(PYTHON) scripts/axi_room/moved_slack.py $(OUT)/TT/paths.tsv min -1 $(SCRIPTS_TEST_DIR)/axi_room/moved/TT/paths.tsv
	@$(call axi_room_table,$(SCRIPTS_TEST_DIR)/axi_room/moved,--signoff-timing $(SIGNOFF_TIMING)) \
	  > $(SCRIPTS_TEST_DIR)/axi_room/late.log 2>&1; echo $$? > $(SCRIPTS_TEST_DIR)/axi_room/late/status
	@$(call expect_failure,$(SCRIPTS_TEST_DIR)/axi_room/late,at TT: )
