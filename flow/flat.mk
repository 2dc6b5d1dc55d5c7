# Flat timing and phase spacing across both levels

FLAT_WORK = $(abspath build/flat)

# Final databases, after the hold ECO where it has run, since the lane's views come from the same one
FLAT_TOP_RESULTS = $(abspath build/flow/iona_spmv/results/ihp-sg13g2/iona_spmv)
FLAT_LANE_RESULTS = $(abspath build/flow/iona_lane/results/ihp-sg13g2/iona_lane)
FLAT_TOP_DB ?= $(firstword $(wildcard $(FLAT_TOP_RESULTS)/eco/6_final.odb) $(FLAT_TOP_RESULTS)/base/6_final.odb)
FLAT_LANE_DB ?= $(firstword $(wildcard $(FLAT_LANE_RESULTS)/eco/6_final.odb) $(FLAT_LANE_RESULTS)/base/6_final.odb)
FLAT_LANE_VIEWS = $(abspath build/flow/iona_lane/views)
FLAT_OPENROAD = openroad -no_splash -exit -threads 1
FLAT_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FLAT_SESSIONS = bash $(abspath scripts/flat_run.sh)

# Libraries of each corner, with the SRAMs of both levels
FLAT_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_LIBS_slow = $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(m)_slow_1p08V_125C.lib)
FLAT_LIBS_fast = $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(m)_fast_1p32V_m55C.lib)

# Inputs of every sta session
FLAT_ENV = FLAT_LIBS_slow="$(FLAT_LIBS_slow)" FLAT_LIBS_fast="$(FLAT_LIBS_fast)" \
  FLAT_TOP_NETLIST=$(FLAT_WORK)/iona_spmv.v FLAT_LANE_NETLIST=$(FLAT_WORK)/iona_lane.v \
  FLAT_TOP_SPEF_slow=$(FLAT_WORK)/iona_spmv_slow.spef FLAT_TOP_SPEF_fast=$(FLAT_WORK)/iona_spmv_fast.spef \
  FLAT_LANE_SPEF_slow=$(FLAT_LANE_VIEWS)/iona_lane_slow.spef FLAT_LANE_SPEF_fast=$(FLAT_LANE_VIEWS)/iona_lane_fast.spef \
  FLAT_LANE_LIB_slow=$(FLAT_LANE_VIEWS)/iona_lane_slow.lib FLAT_LANE_LIB_fast=$(FLAT_LANE_VIEWS)/iona_lane_fast.lib \
  FLAT_SDC_DIR=$(abspath flow/sdc)

FLAT_TIMING_SESSIONS = flat:func:slow flat:func:fast flat:shift:slow flat:shift:fast flat:capture:slow flat:capture:fast
FLAT_LEVEL_SESSIONS = $(subst flat:,top:,$(FLAT_TIMING_SESSIONS)) $(subst flat:,lane:,$(FLAT_TIMING_SESSIONS))

.PHONY: flat-extract flat-timing flat-timing-levels flat-timing-bad phase-spacing phase-spacing-bad

# Netlists with antenna diodes, and the top's parasitics per corner, from the final databases. They are
# written afresh every time, because either database can be rebuilt or swapped for its ECO variant.
FLAT_EXTRACT = $(FLAT_OPENROAD) $(abspath scripts/flat_extract.tcl)
flat-extract:
	mkdir -p $(FLAT_WORK)
	FLAT_ODB=$(FLAT_LANE_DB) FLAT_NETLIST=$(FLAT_WORK)/iona_lane.v \
	  $(FLAT_EXTRACT) > $(FLAT_WORK)/extract_lane.log 2>&1 || { cat $(FLAT_WORK)/extract_lane.log; exit 1; }
	FLAT_ODB=$(FLAT_TOP_DB) FLAT_NETLIST=$(FLAT_WORK)/iona_spmv.v FLAT_CORNER=slow FLAT_SPEF=$(FLAT_WORK)/iona_spmv_slow.spef \
	  RCX_RULES=$(FLAT_RCX_RULES) $(FLAT_EXTRACT) > $(FLAT_WORK)/extract_slow.log 2>&1 || { cat $(FLAT_WORK)/extract_slow.log; exit 1; }
	FLAT_ODB=$(FLAT_TOP_DB) FLAT_CORNER=fast FLAT_SPEF=$(FLAT_WORK)/iona_spmv_fast.spef \
	  RCX_RULES=$(FLAT_RCX_RULES) $(FLAT_EXTRACT) > $(FLAT_WORK)/extract_fast.log 2>&1 || { cat $(FLAT_WORK)/extract_fast.log; exit 1; }
	grep -h "^Flat extract" $(FLAT_WORK)/extract_lane.log $(FLAT_WORK)/extract_slow.log $(FLAT_WORK)/extract_fast.log

# Every mode and corner flat, four sessions of two threads at a time
flat-timing: flat-extract
	@$(FLAT_ENV) $(FLAT_SESSIONS) $(abspath scripts/flat_timing.tcl) $(FLAT_WORK)/timing 2 4 $(FLAT_TIMING_SESSIONS)

# The top with the lane's timing views, and the lane alone, to compare with the flat figures
flat-timing-levels: flat-extract
	@$(FLAT_ENV) $(FLAT_SESSIONS) $(abspath scripts/flat_timing.tcl) $(FLAT_WORK)/levels 2 4 $(FLAT_LEVEL_SESSIONS)

# Functional mode at the slow corner with every lane capacitance three times too high, which must fail
flat-timing-bad: flat-extract
	mkdir -p $(FLAT_WORK)/timing_bad
	tclsh scripts/spoil_lane_spef.tcl $(FLAT_LANE_VIEWS)/iona_lane_slow.spef $(FLAT_WORK)/timing_bad/iona_lane_slow.spef 3
	@$(FLAT_ENV) FLAT_LANE_SPEF_slow=$(FLAT_WORK)/timing_bad/iona_lane_slow.spef \
	  $(FLAT_SESSIONS) $(abspath scripts/flat_timing.tcl) $(FLAT_WORK)/timing_bad 4 1 flat:func:slow; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: the check passed spoiled lane parasitics"; exit 1; fi; \
	grep -q "FAIL setup slack inside the lanes" $(FLAT_WORK)/timing_bad/flat_func_slow/session.log || \
	  { echo "flat-timing-bad: the check failed, but not on setup inside the lanes"; exit 1; }; \
	echo "flat-timing-bad: the check failed the spoiled lane parasitics, as it must"

# Shift phase spacing at the registers, flat at both corners
phase-spacing: flat-extract
	@$(FLAT_ENV) $(FLAT_SESSIONS) $(abspath scripts/phase_spacing.tcl) $(FLAT_WORK)/phase 4 2 flat:shift:slow flat:shift:fast

# The fast corner with 3 ns more on the top's phase 2 tree, which must fail
phase-spacing-bad: flat-extract
	@$(FLAT_ENV) FLAT_SPOIL=$(abspath scripts/spoil_phase_spacing.tcl) \
	  $(FLAT_SESSIONS) $(abspath scripts/phase_spacing.tcl) $(FLAT_WORK)/phase_bad 4 1 flat:shift:fast; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "phase-spacing-bad: the check passed a late phase 2 tree"; exit 1; fi; \
	grep -q "FAIL phase spacing [0-9.]* ns in top from phase 2 to 3" $(FLAT_WORK)/phase_bad/flat_shift_fast/session.log || \
	  { echo "phase-spacing-bad: the check failed, but not on the spacing after phase 2"; exit 1; }; \
	echo "phase-spacing-bad: the check failed the late phase 2 tree, as it must"
