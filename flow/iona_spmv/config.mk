# Top level flow settings

export DESIGN_NAME = iona_spmv
export DESIGN_NICKNAME = iona_spmv
export TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist
include $(TOP_DIR)/../common/platform.mk
export COMMON_DIR
export NUM_CORES = 4

# Lane partition views
# The views are written from the lane's own database, one corner per session (make top-lane-views).
export LANE_VIEWS ?= $(WORK_HOME)/lane_views
export ADDITIONAL_LEFS += $(LANE_VIEWS)/iona_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/iona_lane_slow.lib
export SLOW_LIB_FILES += $(LANE_VIEWS)/iona_lane_slow.lib
export FAST_LIB_FILES += $(LANE_VIEWS)/iona_lane_fast.lib
export TYP_LIB_FILES += $(LANE_VIEWS)/iona_lane_typ.lib
# The lane's chain lengths as stitched, which bound the top's chains
export LANE_SCAN_CHAINS ?= $(LANE_VIEWS)/iona_lane_scan_chains.txt

# Merge the lane's layout into the top's GDS once its routed views bring one. Until then the partitions stay
# empty in the GDS, and the merge says so instead of stopping.
ifneq ($(wildcard $(LANE_VIEWS)/iona_lane.gds),)
  export ADDITIONAL_GDS += $(LANE_VIEWS)/iona_lane.gds
else
  # The platform sets its own list for the SRAMs' bit-cell kits later, so this one repeats it.
  override export GDS_ALLOW_EMPTY = iona_lane|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
endif

# Synthesis
# iona_lane comes from its Liberty view as a black box, so none of the lane's own units is read.
TOP_UNITS = iona_spmv iona_host_if iona_extent_queue iona_stream_in iona_conflict iona_request_xbar \
  iona_return_xbar iona_scatter_merge iona_row_reduce iona_result_queue iona_reg_if iona_sram_q iona_sync \
  iona_reset_sync iona_reset_retime iona_hk_reset_sync iona_hk_core_reset iona_clock_combine
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/iona_pkg.sv $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(TOP_DIR)/iona_spmv.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8470

# Floorplan
# floorplan.py sizes the die from the lane and SRAM views and writes the macro placement.
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
STRIP_ROWS ?= 132
FLOORPLAN_LOG := $(shell mkdir -p $(FLOORPLAN_DIR) && python3 $(TOP_DIR)/floorplan.py --strip-rows $(STRIP_ROWS) \
  --lane-lef $(LANE_VIEWS)/iona_lane.lef \
  --sram-lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  --out $(FLOORPLAN_DIR) 2>&1)
ifneq ($(FLOORPLAN_LOG),)
  $(error $(FLOORPLAN_LOG))
endif
include $(FLOORPLAN_DIR)/floorplan.mk
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_DIR)/cut_rows.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/rails.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
# Stitch the housekeeping flops after the core flops of their phase
export SCAN_LAST_COMBINERS = u_hk_clock.u_cell
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl

# Clock tree
# Timing repair waits for POST_CTS_TCL, which reads the constraints again against the built tree.
# The flow unsets SDC_FILE by then, so the hook finds it under TOP_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Timing repair
# Repair setup with some margin after the tree, since global routing costs the strip's long nets more.
export SETUP_SLACK_MARGIN = 0.1
# Repair hold with the lane's margin, because routed parasitics and the per-corner lane views took 0.20 ns
# from fast-corner hold paths that the tree stage had closed at the stock 0.03.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/antenna_cells.tcl

# Stage inputs that the stock flow does not track
TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(TOP_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT) $(SYNTH_VIEWS)
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_DIR)/floorplan.py $(FLOORPLAN_DIR)/floorplan.mk $(POST_FLOORPLAN_TCL) \
  $(COMMON_DIR)/scan_replace.tcl $(MAKE_TRACKS) $(FASTROUTE_TCL) $(wildcard $(PROJECT_DIR)/flow/sdc/*.sdc)
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(PDN_TCL) $(POST_PDN_TCL)
$(TOP_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(TOP_DIR)/memory_registers.tcl $(TOP_DIR)/scan_stitch.tcl $(COMMON_DIR)/scan_stitch.tcl \
  $(COMMON_DIR)/port_buffers.tcl $(COMMON_DIR)/tie_share.tcl $(TOP_DIR)/placement_gate.tcl $(LANE_SCAN_CHAINS)
$(TOP_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) $(TOP_DIR)/scan_distribution.tcl $(TOP_DIR)/scan_nets.tcl \
  $(TOP_DIR)/chains.tcl
$(TOP_RESULTS)/4_1_cts.odb: $(COMMON_DIR)/clock_balance.tcl $(POST_CTS_TCL) $(COMMON_DIR)/report_clock_tree.tcl $(COMMON_DIR)/clock_fanout.tcl \
  $(TOP_DIR)/clock_leaves.tcl $(TOP_DIR)/early_registers.tcl $(TOP_DIR)/hk_tree_delay.tcl $(TOP_DIR)/clock_procs.tcl \
  $(TOP_DIR)/chains.tcl $(TOP_DIR)/phase_balance.tcl
