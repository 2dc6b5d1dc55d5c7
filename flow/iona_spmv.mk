# Top level flow targets

TOP_WORK = $(abspath build/flow/iona_spmv)
TOP_CONFIG = $(abspath flow/iona_spmv/config.mk)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/iona_spmv/base
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=4

.PHONY: top-lane-views top-synth top-floorplan top-place top-report top-route-global top-tm2-check top-tm2-check-bad \
  top-clean

# Lane abstract and Liberty views, one corner per session, from the lane's latest database
TOP_LANE_CONFIG = $(abspath flow/iona_lane/config.mk)
TOP_LANE_RESULTS = $(abspath build/flow/iona_lane/results/ihp-sg13g2/iona_lane/base)
TOP_LANE_DB ?= $(firstword $(wildcard $(addprefix $(TOP_LANE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb \
  3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
top-lane-views:
	for corner in slow fast typ; do \
	  LANE_DB=$(TOP_LANE_DB) LANE_CORNER=$$corner LANE_VIEWS=$(TOP_WORK)/lane_views \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_LANE_CONFIG) WORK_HOME=$(TOP_WORK)/lane_views_run NUM_CORES=4 \
	    run RUN_SCRIPT=$(abspath flow/iona_spmv/lane_views.tcl) RUN_LOG_NAME_STEM=lane_views_$$corner || exit 1; \
	done

# Stages
top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

# Placed timing at the slow corner, global-route congestion and the strip's east-west crossings
top-report:
	REPORT_STAGE=3_place $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/iona_spmv/report_timing.tcl) RUN_LOG_NAME_STEM=report_place
	REPORT_STAGE=3_place $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/iona_spmv/congestion.tcl) RUN_LOG_NAME_STEM=congestion
	python3 flow/iona_spmv/strip_crossings.py $(TOP_WORK)/reports/ihp-sg13g2/iona_spmv/base/guides_3_place.txt \
	  --floorplan $(TOP_WORK)/floorplan/floorplan.mk

# Clock tree and global route
top-route-global:
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb

# TopMetal2 spacing on the latest database with a grid, and on a spoiled copy, which must fail
TOP_GRID_DB = $(firstword $(wildcard $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/2_floorplan.odb))
top-tm2-check:
	TM2_ODB=$(TOP_GRID_DB) openroad -no_splash -exit $(abspath scripts/check_tm2_spacing.tcl)

top-tm2-check-bad:
	TM2_ODB=$(TOP_GRID_DB) TM2_SPOIL=$(abspath scripts/spoil_tm2_spacing.tcl) \
	  openroad -no_splash -exit $(abspath scripts/check_tm2_spacing.tcl); \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "top-tm2-check-bad: the check passed a spoiled grid"; exit 1; fi; \
	echo "top-tm2-check-bad: the check failed the spoiled grid, as it must"

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/floorplan
