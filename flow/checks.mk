# Own checks on the routed levels: shift IR drop, hold buffer area and top floorplan

CHECKS_WORK = $(abspath build/checks)
CHECKS_OPENROAD = openroad -no_splash -threads 4 -exit
CHECKS_LANE_RESULTS = $(LANE_ECO_RESULTS)
CHECKS_TOP_RESULTS = $(TOP_ECO_RESULTS)
CHECKS_LANE_DB = $(CHECKS_LANE_RESULTS)/6_final.odb
CHECKS_TOP_DB = $(CHECKS_TOP_RESULTS)/6_final.odb

.PHONY: shift-ir-lane shift-ir-top shift-ir-bad hold-buffer-area hold-buffer-area-bad top-floorplan-check \
  top-floorplan-check-bad

# Shift IR drop
# Power is taken at the typical corner from the scan simulation's random-fill activity, and each rail is fed as
# sign-off feeds it: the lane over its TopMetal1 supply pins, the top at the taps of its sign-off configuration.
# SHIFT_ESTIMATE=1 puts 0.5 toggles per shift cycle on every flop output in place of the simulation's activity,
# for bring-up only, and the check then never passes.
SHIFT_ESTIMATE ?= 0
SHIFT_ACTIVITY_DIR = $(abspath build/scan/activity)
SHIFT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SHIFT_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SHIFT_LANE_LIBS = $(SHIFT_STDCELL_LIB) $(SHIFT_SRAM_LIB)/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
  $(SHIFT_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
SHIFT_TOP_LIBS = $(SHIFT_STDCELL_LIB) $(SHIFT_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(abspath build/flow/iona_lane/views/iona_lane_typ.lib)
shift_activity_names = $(SHIFT_ACTIVITY_DIR)/$(1)_shift.saif $(SHIFT_ACTIVITY_DIR)/$(1)_shift.vcd
SHIFT_LANE_ACTIVITY = $(firstword $(wildcard $(call shift_activity_names,iona_lane)))
SHIFT_TOP_ACTIVITY = $(firstword $(wildcard $(call shift_activity_names,iona_spmv)))
SHIFT_LANE_POWER = $(CHECKS_WORK)/shift_ir/iona_lane/power.txt
SHIFT_LANE = SHIFT_LIMIT_PCT=0.625 SHIFT_ODB=$(CHECKS_LANE_DB) SHIFT_SDC=$(abspath flow/sdc/iona_lane_shift.sdc) \
  SHIFT_LIBS="$(SHIFT_LANE_LIBS)" SHIFT_ACTIVITY_NAMES="$(call shift_activity_names,iona_lane)"
SHIFT_TOP = SHIFT_LIMIT_PCT=1.375 SHIFT_ODB=$(CHECKS_TOP_DB) SHIFT_SDC=$(abspath flow/sdc/iona_spmv_shift.sdc) \
  SHIFT_LIBS="$(SHIFT_TOP_LIBS)" SHIFT_ACTIVITY_NAMES="$(call shift_activity_names,iona_spmv)" \
  SHIFT_TAPS=$(abspath signoff/iona_spmv.toml) SHIFT_PARTITION_POWER="iona_lane $(SHIFT_LANE_POWER)"
# Arguments: check name, output folder, settings
SHIFT_IR = mkdir -p $(2) && cd $(2) && set -o pipefail && \
  SHIFT_CHECK=$(1) SHIFT_OUT=$(2) SHIFT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  SHIFT_RCX=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  $(3) $(CHECKS_OPENROAD) $(abspath scripts/shift_ir.tcl) 2>&1 | tee $(2)/shift_ir.log

shift-ir-lane:
	$(call SHIFT_IR,shift_ir_lane,$(CHECKS_WORK)/shift_ir/iona_lane,$(SHIFT_LANE) SHIFT_ACTIVITY="$(SHIFT_LANE_ACTIVITY)" SHIFT_ESTIMATE=$(SHIFT_ESTIMATE))

# The lanes are macros at the top. Each copy draws the power of the lane's own shift analysis at its supply pins.
shift-ir-top: shift-ir-lane
	$(call SHIFT_IR,shift_ir_top,$(CHECKS_WORK)/shift_ir/iona_spmv,$(SHIFT_TOP) SHIFT_ACTIVITY="$(SHIFT_TOP_ACTIVITY)" SHIFT_ESTIMATE=$(SHIFT_ESTIMATE))

# The lane fed at one point of its grid instead of its supply pins, which must fail on the limit, and the lane
# without an activity file, which must fail before any analysis. The first run takes the estimated activity, so
# that it reaches the limit whatever state the simulation's file is in. The estimate never passes either, but
# only a drop over the limit counts here.
SHIFT_BAD_LOG = $(CHECKS_WORK)/shift_ir/bad_feed/shift_ir.log
shift-ir-bad:
	$(call SHIFT_IR,shift_ir_bad,$(CHECKS_WORK)/shift_ir/bad_feed,$(SHIFT_LANE) SHIFT_ESTIMATE=1 SHIFT_SPOIL=$(abspath scripts/spoil_shift_ir.tcl)); \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "shift-ir-bad: the check passed a lane fed at one point"; exit 1; fi; \
	grep -q "^FAIL shift_ir_bad: .*over the limit" $(SHIFT_BAD_LOG) || \
	  { echo "shift-ir-bad: the check failed the lane fed at one point, but not on the limit"; exit 1; }
	$(call SHIFT_IR,shift_ir_bad,$(CHECKS_WORK)/shift_ir/bad_activity,$(SHIFT_LANE) SHIFT_ACTIVITY=$(CHECKS_WORK)/shift_ir/bad_activity/missing.saif); \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "shift-ir-bad: the check passed without an activity file"; exit 1; fi; \
	echo "shift-ir-bad: the check failed the lane fed at one point on the limit, and the missing activity file, as it must"

# Hold buffer area at each level
HOLD_AREA = HOLD_CHECK=$(1) HOLD_LIMIT_PCT=10 HOLD_ODB=$(2) HOLD_SPOIL=$(3) \
  $(CHECKS_OPENROAD) $(abspath scripts/hold_buffer_area.tcl)

hold-buffer-area:
	mkdir -p $(CHECKS_WORK)/hold
	cd $(CHECKS_WORK)/hold && status=0 && \
	  { $(call HOLD_AREA,hold_buffer_area_lane,$(CHECKS_LANE_DB),) || status=1; } && \
	  { $(call HOLD_AREA,hold_buffer_area_top,$(CHECKS_TOP_DB),) || status=1; } && \
	  exit $$status

# Both levels with four more delay cells behind every hold buffer, which must fail
hold-buffer-area-bad:
	mkdir -p $(CHECKS_WORK)/hold
	cd $(CHECKS_WORK)/hold && for level in lane:$(CHECKS_LANE_DB) top:$(CHECKS_TOP_DB); do \
	  if $(call HOLD_AREA,hold_buffer_area_bad_$${level%%:*},$${level#*:},$(abspath scripts/spoil_hold_buffers.tcl)); then \
	    echo "hold-buffer-area-bad: the check passed the spoiled $${level%%:*}"; exit 1; \
	  fi; \
	done; \
	echo "hold-buffer-area-bad: the check failed both spoiled levels, as it must"

# Top floorplan, on the final top database or else the latest placed one, with the lane's final database
TOP_FLOORPLAN_DB = $(firstword $(wildcard $(addprefix $(CHECKS_TOP_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
TOP_FLOORPLAN = FLOORPLAN_CHECK=$(1) FLOORPLAN_ODB=$(TOP_FLOORPLAN_DB) FLOORPLAN_LANE_ODB=$(CHECKS_LANE_DB) \
  FLOORPLAN_INTERFACE=$(abspath doc/interface.rst) FLOORPLAN_SPOIL=$(2) \
  $(CHECKS_OPENROAD) $(abspath scripts/check_top_floorplan.tcl)

top-floorplan-check:
	mkdir -p $(CHECKS_WORK)/floorplan
	cd $(CHECKS_WORK)/floorplan && $(call TOP_FLOORPLAN,top_floorplan_check,)

# A spoiled copy, which must fail on every fault that the spoil brings
top-floorplan-check-bad:
	mkdir -p $(CHECKS_WORK)/floorplan
	cd $(CHECKS_WORK)/floorplan && \
	  $(call TOP_FLOORPLAN,top_floorplan_check_bad,$(abspath scripts/spoil_top_floorplan.tcl)) > bad.log 2>&1; \
	status=$$?; \
	grep "^FAIL\|^Spoiled" $(CHECKS_WORK)/floorplan/bad.log; \
	if [ $$status -eq 0 ]; then echo "top-floorplan-check-bad: the check passed a spoiled floorplan"; exit 1; fi; \
	for item in lane_orientation channel_width channel_plain port_nz_tvalid lane_utilization; do \
	  grep -q "^FAIL $$item:" $(CHECKS_WORK)/floorplan/bad.log || \
	    { echo "top-floorplan-check-bad: the check missed $$item"; exit 1; }; \
	done; \
	echo "top-floorplan-check-bad: the check failed the spoiled floorplan on every fault, as it must"
