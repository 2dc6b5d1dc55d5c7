# Lane partition flow settings

export DESIGN_NAME = iona_lane
export DESIGN_NICKNAME = iona_lane
export LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(LANE_DIR)/../..)
SRAM_MACROS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
include $(LANE_DIR)/../common/platform.mk
export COMMON_DIR

# Synthesis
LANE_UNITS = iona_lane iona_lane_issue iona_reorder iona_mac iona_bank_queue iona_x_bank \
  iona_scatter_bank iona_partial_fifo iona_sram_x iona_sram_z iona_clock_combine iona_reset_retime
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/iona_pkg.sv $(foreach unit,$(LANE_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(LANE_DIR)/iona_lane.sdc
LANE_SDC_SOURCES = $(SDC_FILE) $(wildcard $(PROJECT_DIR)/flow/sdc/iona_lane_func.sdc $(PROJECT_DIR)/flow/sdc/iona_lane_ports.sdc \
  $(PROJECT_DIR)/flow/sdc/iona_electrical.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 8470

# Floorplan
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(LANE_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macro_place.tcl
export TAPCELL_TCL = $(LANE_DIR)/cut_rows.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/post_global_place.tcl

# Clock tree
# Timing repair waits for POST_CTS_TCL, which reads the constraints again against the built tree.
# The flow unsets SDC_FILE by then, so the hook finds it under LANE_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl
export LANE_SDC = $(SDC_FILE)

# Leaves of eight flops below each gate come first, and the tree builder then buffers the combiners' nets
export PRE_CTS_TCL = $(COMMON_DIR)/clock_leaves.tcl

# Timing repair
# Repair setup with some margin, since global routing and extraction still move the clock gate checks.
export SETUP_SLACK_MARGIN = 0.1
# Repair hold with the same margin, because routed parasitics took up to 0.1 ns from the SRAM input and
# scan input hold checks that the clock tree stage had closed at 0.03.
export HOLD_SLACK_MARGIN = 0.1

# Stage inputs that the stock flow does not track
LANE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(LANE_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT) $(SYNTH_VIEWS)
$(LANE_RESULTS)/2_1_floorplan.odb: $(LANE_DIR)/floorplan.py $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) \
  $(LANE_DIR)/pin_place.tcl $(COMMON_DIR)/scan_replace.tcl $(MAKE_TRACKS) $(FASTROUTE_TCL) $(LANE_SDC_SOURCES)
$(LANE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(COMMON_DIR)/port_buffers.tcl $(COMMON_DIR)/scan_stitch.tcl $(COMMON_DIR)/tie_share.tcl \
  $(COMMON_DIR)/placement_gate.tcl
$(LANE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(COMMON_DIR)/report_clock_tree.tcl $(COMMON_DIR)/clock_fanout.tcl \
  $(COMMON_DIR)/clock_balance.tcl
