# Lane partition flow targets

LANE_WORK = $(abspath build/flow/iona_lane)
LANE_CONFIG = $(abspath flow/iona_lane/config.mk)
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/iona_lane/base
LANE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) NUM_CORES=6
LANE_CHECK = CHECK_ODB=$(1) $(LANE_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=$(2)

LANE_VIEWS = $(LANE_WORK)/views

.PHONY: lane-synth lane-units lane-eco lane-floorplan lane-place-gp lane-place lane-cts lane-grt lane-route lane-gds lane-views \
  lane-modes lane-stage-timing lane-timing lane-check lane-check-dp lane-check-bad lane-image lane-image-routed lane-clean

# Stages
lane-synth:
	$(LANE_FLOW) synth

# Cells per unit, from a second mapping that keeps the hierarchy
lane-units: lane-synth
	cd $(LANE_WORK) && TMPDIR=/tmp DESIGN_NAME=iona_lane CLOCK_GATE_MIN_FLOPS=4 \
	  UNITS_RTLIL=$(LANE_RESULTS)/1_1_yosys_canonicalize.rtlil SYNTH_VIEWS=$(abspath flow/common/views.v) \
	  UNITS_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  UNITS_REPORT=$(LANE_WORK)/reports/ihp-sg13g2/iona_lane/base/synth_units.txt \
	  yosys -q -c $(abspath flow/common/synth_units.tcl)

lane-floorplan:
	$(LANE_FLOW) floorplan

# Through global placement with stitched chains, as CI runs it
lane-place-gp:
	$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb

# Through detailed placement
lane-place:
	$(LANE_FLOW) place

# Clock tree and repair, from the placed database
lane-cts:
	$(LANE_FLOW) do-cts

# Global route alone, from the clock tree database, to judge congestion
lane-grt:
	$(LANE_FLOW) do-grt

# Global and detailed route, antenna repair and fill cells, from the clock tree database
lane-route:
	$(LANE_FLOW) do-route

# Final reports with extraction, and the GDS, from the routed database
lane-gds:
	$(LANE_FLOW) do-finish
	$(LANE_FLOW) do-gds

# Timing repair on the routed database with extracted parasitics, as a flow variant of its own, then its
# final reports and GDS
LANE_ECO_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/iona_lane/eco
LANE_ECO_HOLD_MARGIN ?= 0.05
lane-eco:
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/5_route_in.odb
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/5_route_in.sdc
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/5_route.sdc
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.sdc $(LANE_ECO_RESULTS)/
	ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) $(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/common/eco_timing.tcl) \
	  RUN_LOG_NAME_STEM=eco_timing
	$(LANE_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Abstract, timing views and parasitics per corner, constraints per mode, netlist and GDS, from the final database,
# and the clock latency of the lane's registers, by which the top lines the lanes up with its own registers
lane-views:
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS) VIEW_SDC=$(abspath flow/sdc/iona_lane_views.sdc) \
	    $(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	for mode in func shift capture; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(LANE_VIEWS) MODE_SDC=$(abspath flow/sdc/iona_lane_$$mode.sdc) \
	    $(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/common/write_mode_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(LANE_VIEWS) MODE_SDC=$(abspath flow/sdc/iona_lane_$$mode.sdc) \
	    $(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/common/clock_latency.tcl) RUN_LOG_NAME_STEM=views_latency_$$mode || exit 1; \
	done
	cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_VIEWS)/iona_lane.gds
	cp $(LANE_ECO_RESULTS)/6_final.v $(LANE_VIEWS)/iona_lane.v
	ls -l $(LANE_VIEWS)

# Routed timing in every mode, one corner per session as sign-off reads it
lane-modes:
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner LANE_VIEWS=$(LANE_VIEWS) \
	      $(LANE_FLOW) run RUN_SCRIPT=$(abspath flow/iona_lane/mode_timing.tcl) RUN_LOG_NAME_STEM=routed_$${mode}_$$corner || exit 1; \
	  done; \
	done

# Slack per corner and latency per phase tree of a later stage, 4_cts by default
LANE_STAGE ?= 4_cts
lane-stage-timing:
	TIMING_ODB=$(LANE_STAGE).odb TIMING_SDC=$(LANE_STAGE).sdc \
	  $(LANE_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_stage_timing.tcl) RUN_LOG_NAME_STEM=$(LANE_STAGE)_timing

# Slow-corner timing and worst paths after detailed placement
lane-timing:
	TIMING_ODB=3_5_place_dp.odb TIMING_SDC=3_place.sdc \
	  $(LANE_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing

# Floorplan and scan targets, after global placement as in CI, and after detailed placement
lane-check:
	$(call LANE_CHECK,$(LANE_RESULTS)/3_3_place_gp.odb,check_floorplan)

lane-check-dp:
	$(call LANE_CHECK,$(LANE_RESULTS)/3_5_place_dp.odb,check_floorplan_dp)

# The same check on a copy spoiled by scripts/spoil_floorplan.tcl, which must fail
lane-check-bad:
	CHECK_SPOIL=$(abspath scripts/spoil_floorplan.tcl) $(call LANE_CHECK,$(LANE_RESULTS)/3_3_place_gp.odb,check_floorplan_bad); \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "lane-check-bad: the check passed a spoiled layout"; exit 1; fi; \
	echo "lane-check-bad: the check failed the spoiled layout, as it must"

# Layout picture of the placed lane
lane-image:
	cd $(LANE_WORK) && \
	  IMAGE_ODB=$(firstword $(wildcard $(LANE_RESULTS)/3_5_place_dp.odb $(LANE_RESULTS)/3_3_place_gp.odb)) \
	  IMAGE_PNG=$(LANE_WORK)/iona_lane_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $(abspath flow/common/save_image.tcl)

# Layout picture of the routed lane
lane-image-routed:
	cd $(LANE_WORK) && \
	  IMAGE_ODB=$(LANE_ECO_RESULTS)/6_final.odb IMAGE_PNG=$(LANE_WORK)/iona_lane_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $(abspath flow/common/save_image.tcl)

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/objects $(LANE_WORK)/reports
