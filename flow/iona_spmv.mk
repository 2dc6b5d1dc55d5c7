# Top level flow targets

TOP_WORK = $(abspath build/flow/iona_spmv)
TOP_CONFIG = $(abspath flow/iona_spmv/config.mk)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/iona_spmv/base
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=4

.PHONY: top-lane-views top-eco top-views top-stage-modes top-synth top-floorplan top-place top-report top-cts top-route-global top-route top-gds \
  top-image top-gate top-gate-bad top-tm2-check top-tm2-check-bad top-clean

# Lane abstract and Liberty views
# Take the routed lane's views once its flow has written all of them. Until then write them here, one corner
# per session, from a copy of the lane's latest database, since the lane's own run can replace that file at any time.
TOP_LANE_CONFIG = $(abspath flow/iona_lane/config.mk)
TOP_LANE_RESULTS = $(abspath build/flow/iona_lane/results/ihp-sg13g2/iona_lane/base)
TOP_LANE_ROUTED = $(abspath build/flow/iona_lane/views)
# The lane's chain lengths from its stitching, which bound the top's chains
TOP_LANE_CHAINS = $(abspath build/flow/iona_lane/reports/ihp-sg13g2/iona_lane/base/scan_chains.txt)
TOP_LANE_VIEW_FILES = iona_lane.lef iona_lane.gds iona_lane_slow.lib iona_lane_fast.lib iona_lane_typ.lib
TOP_LANE_DB ?= $(firstword $(wildcard $(addprefix $(TOP_LANE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb \
  3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
top-lane-views:
	mkdir -p $(TOP_WORK)/lane_views $(TOP_WORK)/lane_db
	if [ "$(words $(wildcard $(addprefix $(TOP_LANE_ROUTED)/,$(TOP_LANE_VIEW_FILES))))" = "$(words $(TOP_LANE_VIEW_FILES))" ]; then \
	  echo "top-lane-views: copying the routed lane's views from $(TOP_LANE_ROUTED)"; \
	  for file in $(TOP_LANE_VIEW_FILES); do cp $(TOP_LANE_ROUTED)/$$file $(TOP_WORK)/lane_views/ || exit 1; done; \
	  cp $(TOP_LANE_ROUTED)/iona_lane_latency_func.txt $(TOP_LANE_ROUTED)/iona_lane_latency_shift.txt $(TOP_WORK)/lane_views/ || exit 1; \
	else \
	  if [ -z "$(TOP_LANE_DB)" ]; then echo "top-lane-views: the lane has no database yet"; exit 1; fi; \
	  echo "top-lane-views: writing views from $(TOP_LANE_DB)"; \
	  rm -f $(TOP_WORK)/lane_views/iona_lane.gds; \
	  cp $(TOP_LANE_DB) $(TOP_WORK)/lane_db/iona_lane_source.odb || exit 1; \
	  for corner in slow fast typ; do \
	    LANE_DB=$(TOP_WORK)/lane_db/iona_lane_source.odb LANE_CORNER=$$corner LANE_VIEWS=$(TOP_WORK)/lane_views \
	      $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_LANE_CONFIG) WORK_HOME=$(TOP_WORK)/lane_views_run \
	      NUM_CORES=4 run RUN_SCRIPT=$(abspath flow/iona_spmv/lane_views.tcl) RUN_LOG_NAME_STEM=lane_views_$$corner || exit 1; \
	  done; \
	fi
	cp $(TOP_LANE_CHAINS) $(TOP_WORK)/lane_views/iona_lane_scan_chains.txt
	ls -l $(TOP_WORK)/lane_views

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

# Clock tree and timing repair, from the placed database
top-cts:
	$(TOP_FLOW) do-cts

# Global route with antenna diodes at the partitions' edges, from the clock tree database
top-route-global:
	$(TOP_FLOW) do-grt

# Detailed route, antenna repair and fill cells, from the global route database
top-route:
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final reports with extraction, and the GDS merged with the lane's, from the routed database
top-gds:
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

# Timing repair on the routed database with extracted parasitics, as a flow variant of its own, then its
# final reports and GDS
# A trial runs it on another variant's routed database: make top-eco TOP_RESULTS=... TOP_ECO_VARIANT=...
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/iona_spmv/$(TOP_ECO_VARIANT)
TOP_ECO_HOLD_MARGIN ?= 0.05
# Setup margins of the functional repair and of the last one before routing
# Routing every net again after the repairs cost 0.18 ns of setup in a trial on the earlier database.
TOP_ECO_SETUP_MARGIN ?= 0.35
TOP_ECO_FINAL_SETUP_MARGIN ?= 0.3
# Setup that the touch-up on the routed database aims at (eco_touchup.tcl), and the setup under which it acts
# Routing every net again moves single paths by up to 0.56 ns (a trial's last repair read +0.36 ns on a path that
# read -0.20 ns once routed). A touch-up by sizing, routed incrementally, was tried earlier on a database written
# after extraction and stopped in the detailed router (DRT-1010 on the jogs that it read back at macro pins and
# ports); from the database written before extraction it routed its nets with no violation. Its own routing moves
# the paths that it resizes by several tens of ps either way (+0.09 to +0.03 ns and back in two rounds on one
# build), so it acts under a lower setup slack than it aims at, and the rounds come to an end.
TOP_ECO_TOUCHUP_MARGIN ?= 0.1
TOP_ECO_TOUCHUP_TRIGGER ?= 0.05
# Hold that the touch-up aims at in every mode, and the hold under which it acts
TOP_ECO_TOUCHUP_HOLD_MARGIN ?= 0.03
TOP_ECO_TOUCHUP_HOLD_TRIGGER ?= 0.01
TOP_ECO_TOUCHUP_ROUNDS ?= 3
# How late a touch-up may make a gate's registers against the mean clock arrival, when it delays the gate's clock
# for its enable. Capture allows 0.5 ns of port skew, and gate_skew.tcl counts 0.15 ns for each buffer that it
# adds (about 0.1 ns at the slow corner).
TOP_ECO_TOUCHUP_GATE_LATE_LIMIT ?= 0.46
# Delay cells at the roots of the phases, as pairs of phase and cell (clock_tune.tcl)
TOP_ECO_PHASE_ROOT_DELAY ?= 4 sg13g2_dlygate4sd3_1
# Enable slack that the clock gates' skew aims at. One gate's enable, +0.22 ns before routing, read -0.17 ns after.
TOP_ECO_GATE_SLACK ?= 0.45
# Hold margin of the inputs that count from the core side's mean clock arrival, in the functional repair
TOP_ECO_INPUT_HOLD_MARGIN ?= 0.15
TOP_ECO_INPUT_HOLD_PORTS = nz_tvalid nz_tdata[*] nz_tlast res_tready host_valid host_data[*]
# Gated registers stay within 0.35 ns of the mean clock arrival, under capture's port-skew limit of 0.5 ns
TOP_ECO_GATE_LATE_LIMIT ?= 0.35
# Extraction as sign-off reads the top: the kit's OpenRCX rules, its via resistances in ohms ('signoff help
# layout') and capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one.
TOP_ECO_RC = ECO_SIGNOFF_RC=1 ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  ECO_CUT_RESISTANCE="Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2" \
  ECO_CORNER_SCALES="slow 1.12 fast 0.88" ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_UNROUTE=1
# Three sessions: the clock tune and the functional repair, hold repair under the shift constraints, then a last
# setup repair and the routing. Touch-ups on the routed database follow, one session for each mode in turn (the
# flow constraints, then shift's and capture's), in rounds until a whole round leaves the database as routed, so
# that the last routing is followed by a check of every mode; after TOP_ECO_TOUCHUP_ROUNDS rounds that still
# changed it, the stage says so and goes on, and sign-off judges. A last session renames the nets that share an
# instance's name.
top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/5_route_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route_in.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ECO_RC) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_GATE_SLACK=$(TOP_ECO_GATE_SLACK) ECO_GATE_LATE_LIMIT=$(TOP_ECO_GATE_LATE_LIMIT) \
	  ECO_CLOCK_TCL=$(abspath flow/iona_spmv/clock_tune.tcl) ECO_PHASE_ROOT_DELAY="$(TOP_ECO_PHASE_ROOT_DELAY)" ECO_LANE_LATENCY="$(TOP_WORK)/lane_views/iona_lane_latency_func.txt $(TOP_WORK)/lane_views/iona_lane_latency_shift.txt" \
	  ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) ECO_INPUT_HOLD_PORTS="$(TOP_ECO_INPUT_HOLD_PORTS)" ECO_SAVE_ODB=eco_func.odb \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/common/eco_repair.tcl) RUN_LOG_NAME_STEM=eco_repair
	$(TOP_ECO_RC) ECO_MODE_ODB_IN=eco_func.odb ECO_MODE_ODB_OUT=eco_shift.odb ECO_MODE_SDC=$(abspath flow/sdc/iona_spmv_shift.sdc) \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/common/eco_mode_hold.tcl) RUN_LOG_NAME_STEM=eco_shift_hold
	$(TOP_ECO_RC) ECO_ROUTE_ODB=eco_shift.odb ECO_FINAL_SETUP=$(TOP_ECO_FINAL_SETUP_MARGIN) \
	  $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route
	settled=0; \
	for round in $$(seq 1 $(TOP_ECO_TOUCHUP_ROUNDS)); do \
	  changed=0; \
	  for mode in func shift capture; do \
	    sdc=""; [ $$mode = func ] || sdc=$(abspath flow/sdc)/iona_spmv_$$mode.sdc; \
	    rm -f $(TOP_ECO_RESULTS)/eco_touchup_status.txt; \
	    $(TOP_ECO_RC) ECO_TOUCHUP_MARGIN=$(TOP_ECO_TOUCHUP_MARGIN) ECO_TOUCHUP_TRIGGER=$(TOP_ECO_TOUCHUP_TRIGGER) \
	      ECO_TOUCHUP_HOLD_MARGIN=$(TOP_ECO_TOUCHUP_HOLD_MARGIN) ECO_TOUCHUP_HOLD_TRIGGER=$(TOP_ECO_TOUCHUP_HOLD_TRIGGER) \
	      ECO_TOUCHUP_GATE_LATE_LIMIT=$(TOP_ECO_TOUCHUP_GATE_LATE_LIMIT) ECO_TOUCHUP_MODE=$$mode ECO_TOUCHUP_SDC=$$sdc $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	      RUN_SCRIPT=$(abspath flow/common/eco_touchup.tcl) RUN_LOG_NAME_STEM=eco_touchup_$${round}_$$mode || exit 1; \
	    status=$$(cat $(TOP_ECO_RESULTS)/eco_touchup_status.txt) || exit 1; \
	    echo "top-eco: touch-up round $$round: $$status"; \
	    case "$$status" in "$$mode changed 0 "*) ;; "$$mode changed 1 "*) changed=1 ;; *) echo "top-eco: unread status"; exit 1 ;; esac; \
	  done; \
	  if [ $$changed = 0 ]; then settled=1; break; fi; \
	done; \
	if [ $$settled = 0 ]; then echo "top-eco: the touch-ups still changed the database in round $(TOP_ECO_TOUCHUP_ROUNDS); sign-off judges the last routing"; fi
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/common/eco_names.tcl) RUN_LOG_NAME_STEM=eco_names
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# Abstract, timing views and parasitics per corner, constraints per mode, netlist and GDS, from the final database
TOP_VIEWS = $(TOP_WORK)/views
top-views:
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) VIEW_SDC=$(abspath flow/sdc/iona_spmv_views.sdc) \
	    $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	for mode in func shift capture; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(TOP_VIEWS) MODE_SDC=$(abspath flow/sdc/iona_spmv_$$mode.sdc) \
	    $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/common/write_mode_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS)/iona_spmv.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEWS)/iona_spmv.v
	ls -l $(TOP_VIEWS)

# Layout picture of the latest placed or routed top
top-image:
	cd $(TOP_WORK) && \
	  IMAGE_ODB=$(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.odb $(addprefix $(TOP_RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb))) \
	  IMAGE_PNG=$(TOP_WORK)/iona_spmv.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $(abspath flow/common/save_image.tcl)

# Placement gate on the saved global placement, and on a spoiled copy, which must fail on every spoil
top-gate:
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/iona_spmv/gate_check.tcl) RUN_LOG_NAME_STEM=gate_check

top-gate-bad:
	GATE_SPOIL=$(abspath scripts/spoil_placement_gate.tcl) $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/iona_spmv/gate_check.tcl) \
	  RUN_LOG_NAME_STEM=gate_check_bad > $(TOP_WORK)/gate_check_bad.log 2>&1; \
	status=$$?; \
	grep "^Gate" $(TOP_WORK)/gate_check_bad.log; \
	if [ $$status -eq 0 ]; then echo "top-gate-bad: the gate passed a spoiled layout"; exit 1; fi; \
	for fault in "unconstrained endpoints\. [0-9]* left" "off the manufacturing grid" "is unconnected"; do \
	  grep -q "^Gate: .*$$fault" $(TOP_WORK)/gate_check_bad.log || { echo "top-gate-bad: the gate missed: $$fault"; exit 1; }; \
	done; \
	echo "top-gate-bad: the gate failed the spoiled layout on every spoil, as it must"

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

# Slack and register clock spread of a saved stage in every mode, one corner per session
TOP_STAGE ?= 4_cts.odb
top-stage-modes:
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    TIMING_ODB=$(TOP_STAGE) TIMING_MODE=$$mode TIMING_CORNER=$$corner MODE_SDC=$(abspath flow/sdc/iona_spmv_$$mode.sdc) \
	      $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/common/stage_mode_timing.tcl) \
	      RUN_LOG_NAME_STEM=stage_$${mode}_$$corner > /dev/null 2>&1 & \
	  done; \
	done; \
	wait
	grep -h "^Stage\|^Clock" $(TOP_WORK)/logs/ihp-sg13g2/iona_spmv/base/stage_*.log
