# Hand-off folder of both levels

HANDOFF_LANE_RESULTS ?= $(LANE_ECO_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_WORK ?= $(abspath build/handoff_work)
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_OPENROAD = openroad -no_splash -threads 4 -exit
HANDOFF_LEVELS = iona_lane iona_spmv
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast

.PHONY: handoff-views-reports handoff-copy handoff-timing handoff-activity handoff-ir handoff-manifest handoff-bad

# Every step in turn, each with its run time
HANDOFF_STEPS = handoff-copy handoff-timing handoff-activity handoff-ir handoff-manifest
handoff-views-reports:
	for step in $(HANDOFF_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "handoff: $$step failed"; exit 1; }; \
	  echo "handoff: $$step took $$(( $$(date +%s) - start )) s"; \
	done

# Views and final databases
# The databases keep their build time, against which the IR analysis judges the age of its activity.
handoff-copy:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp -rp $(HANDOFF_LANE_VIEWS) $(HANDOFF_DIR)/iona_lane
	cp -rp $(HANDOFF_TOP_VIEWS) $(HANDOFF_DIR)/iona_spmv
	cp -p $(HANDOFF_LANE_RESULTS)/6_final.odb $(HANDOFF_DIR)/iona_lane/iona_lane.odb
	cp -p $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_DIR)/iona_spmv/iona_spmv.odb
	ls -l $(HANDOFF_DIR)/*

# Libraries per corner
# The top reads each lane by the hand-off's Liberty view of the corner.
HANDOFF_CELLS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C
HANDOFF_LANE_SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_TOP_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist
handoff_libs = $(HANDOFF_CELLS_$(2)) $(foreach macro,$(1),$(SHIFT_SRAM_LIB)/$(macro)_$(HANDOFF_SRAM_CORNER_$(2)).lib)
HANDOFF_LIBS_iona_lane_slow = $(call handoff_libs,$(HANDOFF_LANE_SRAMS),slow)
HANDOFF_LIBS_iona_lane_fast = $(call handoff_libs,$(HANDOFF_LANE_SRAMS),fast)
HANDOFF_LIBS_iona_spmv_slow = $(call handoff_libs,$(HANDOFF_TOP_SRAMS),slow) $(HANDOFF_DIR)/iona_lane/iona_lane_slow.lib
HANDOFF_LIBS_iona_spmv_fast = $(call handoff_libs,$(HANDOFF_TOP_SRAMS),fast) $(HANDOFF_DIR)/iona_lane/iona_lane_fast.lib

# Timing of every mode of a level at one corner, one session each, from the hand-off's database and parasitics
# Arguments: level, corner
handoff_timing = for mode in $(HANDOFF_MODES); do \
    HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" \
      HANDOFF_ODB=$(HANDOFF_DIR)/$(1)/$(1).odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
      HANDOFF_SDC=$(abspath flow/sdc)/$(1)_$$mode.sdc HANDOFF_REPORT=$(HANDOFF_DIR)/$(1)/timing/$(1)_$${mode}_$(2).rpt \
      $(HANDOFF_OPENROAD) $(abspath scripts/handoff_timing.tcl) > $(HANDOFF_WORK)/timing/$(1)_$${mode}_$(2).log 2>&1 || \
      { tail -5 $(HANDOFF_WORK)/timing/$(1)_$${mode}_$(2).log; exit 1; }; \
    grep "^Timing\|^Worst" $(HANDOFF_WORK)/timing/$(1)_$${mode}_$(2).log; \
  done;

handoff-timing:
	mkdir -p $(HANDOFF_WORK)/timing $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/timing)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(level),$(corner)) ))
	for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      head -3 $(HANDOFF_DIR)/$$level/timing/$${level}_$${mode}_$$corner.rpt || exit 1; \
	    done; \
	  done > $(HANDOFF_DIR)/$$level/timing/$${level}_timing_summary.txt; \
	done

# Activity of both IR cases
# Shift takes the random fill of the scan shift simulation, and the functional case the annotation that the
# sign-off command's power check makes from the workload bench run on the final netlist. Each is made again
# when it is missing or older than the database. The sign-off command reads the databases that its configuration
# names, so it only makes the annotation of those. For databases elsewhere, give HANDOFF_LANE_WORKLOAD and
# HANDOFF_TOP_WORKLOAD.
HANDOFF_SCAN_WORK ?= $(SCAN_WORK)
HANDOFF_LANE_SHIFT_ACTIVITY = $(HANDOFF_SCAN_WORK)/activity/iona_lane_shift.vcd
HANDOFF_TOP_SHIFT_ACTIVITY = $(HANDOFF_SCAN_WORK)/activity/iona_spmv_shift.vcd
HANDOFF_LANE_WORKLOAD ?= $(HANDOFF_WORK)/signoff/iona_lane/activity/activity.tcl
HANDOFF_TOP_WORKLOAD ?= $(HANDOFF_WORK)/signoff/iona_spmv/activity/activity.tcl
handoff_stale = [ ! -s $(1) -o $(1) -ot $(2) ]
HANDOFF_SCAN_SIM = $(MAKE) --no-print-directory SCAN_WORK=$(HANDOFF_SCAN_WORK) LANE_ECO_RESULTS=$(HANDOFF_LANE_RESULTS) \
  TOP_ECO_RESULTS=$(HANDOFF_TOP_RESULTS)
# Arguments: level, annotation, results folder, the configuration's results folder
handoff_workload = if $(call handoff_stale,$(2),$(3)/6_final.odb); then \
    if [ "$(abspath $(3))" != "$(abspath $(4))" ]; then \
      echo "handoff: no current workload annotation $(2) for the database in $(3)"; exit 1; \
    fi; \
    signoff run signoff/$(1).toml -j 4 --only power --out $(HANDOFF_WORK)/signoff/$(1) || exit 1; \
  fi

handoff-activity:
	if $(call handoff_stale,$(HANDOFF_LANE_SHIFT_ACTIVITY),$(HANDOFF_LANE_RESULTS)/6_final.odb); then \
	  $(HANDOFF_SCAN_SIM) scan-sim-lane || exit 1; \
	fi
	if $(call handoff_stale,$(HANDOFF_TOP_SHIFT_ACTIVITY),$(HANDOFF_TOP_RESULTS)/6_final.odb); then \
	  $(HANDOFF_SCAN_SIM) scan-sim-top || exit 1; \
	fi
	$(call handoff_workload,iona_lane,$(HANDOFF_LANE_WORKLOAD),$(HANDOFF_LANE_RESULTS),$(LANE_ECO_RESULTS))
	$(call handoff_workload,iona_spmv,$(HANDOFF_TOP_WORKLOAD),$(HANDOFF_TOP_RESULTS),$(TOP_ECO_RESULTS))
	ls -l $(HANDOFF_LANE_SHIFT_ACTIVITY) $(HANDOFF_TOP_SHIFT_ACTIVITY) $(HANDOFF_LANE_WORKLOAD) $(HANDOFF_TOP_WORKLOAD)

# IR drop of both cases at both levels, by the own shift check's script and settings on the hand-off's databases
# The lane runs first, since each lane copy at the top draws the power of the lane's own run of the same case.
handoff-ir: CHECKS_WORK = $(HANDOFF_WORK)
handoff-ir: CHECKS_LANE_DB = $(HANDOFF_DIR)/iona_lane/iona_lane.odb
handoff-ir: CHECKS_TOP_DB = $(HANDOFF_DIR)/iona_spmv/iona_spmv.odb
handoff-ir: SHIFT_TOP_LIBS = $(SHIFT_STDCELL_LIB) $(SHIFT_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(HANDOFF_DIR)/iona_lane/iona_lane_typ.lib

# The functional limits are the sign-off limits of each level.
handoff_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)
HANDOFF_FUNC_LANE_POWER = $(CHECKS_WORK)/func_ir/iona_lane/power.txt
HANDOFF_FUNC_LANE = SHIFT_MODE=func SHIFT_LIMIT_PCT=$(call handoff_limit,iona_lane) SHIFT_ODB=$(CHECKS_LANE_DB) \
  SHIFT_SDC=$(abspath flow/sdc/iona_lane_func.sdc) SHIFT_LIBS="$(SHIFT_LANE_LIBS)" \
  SHIFT_ACTIVITY=$(HANDOFF_LANE_WORKLOAD) SHIFT_ACTIVITY_NAMES=$(HANDOFF_LANE_WORKLOAD)
HANDOFF_FUNC_TOP = SHIFT_MODE=func SHIFT_LIMIT_PCT=$(call handoff_limit,iona_spmv) SHIFT_ODB=$(CHECKS_TOP_DB) \
  SHIFT_SDC=$(abspath flow/sdc/iona_spmv_func.sdc) SHIFT_LIBS="$(SHIFT_TOP_LIBS)" \
  SHIFT_ACTIVITY=$(HANDOFF_TOP_WORKLOAD) SHIFT_ACTIVITY_NAMES=$(HANDOFF_TOP_WORKLOAD) \
  SHIFT_TAPS=$(abspath signoff/iona_spmv.toml) SHIFT_PARTITION_POWER="iona_lane $(HANDOFF_FUNC_LANE_POWER)"
HANDOFF_SHIFT_SOURCE = random-fill scan shift simulation of the final netlist
HANDOFF_FUNC_SOURCE = workload bench run on the final netlist, as the sign-off power check annotates it

# A run over the limit still gives its figures, which go into the hand-off. A run without figures fails.
# Arguments: level, case, work folder, settings, activity source
handoff_ir = { $(call SHIFT_IR,handoff_ir_$(2)_$(1),$(3),$(4)) || true; } && \
  $(PYTHON) $(abspath scripts/handoff_ir_figures.py) --level $(1) --case $(2) --log $(3)/shift_ir.log --power $(3)/power.txt \
    --source "$(5)" --out $(HANDOFF_DIR)/$(1)/ir/$(1)_ir_$(2).txt && \
  cp $(3)/shift_ir.log $(HANDOFF_DIR)/$(1)/ir/$(1)_ir_$(2).log

handoff-ir:
	mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/ir)
	$(call handoff_ir,iona_lane,shift,$(CHECKS_WORK)/shift_ir/iona_lane,$(SHIFT_LANE) \
	  SHIFT_ACTIVITY=$(HANDOFF_LANE_SHIFT_ACTIVITY),$(HANDOFF_SHIFT_SOURCE))
	$(call handoff_ir,iona_spmv,shift,$(CHECKS_WORK)/shift_ir/iona_spmv,$(SHIFT_TOP) \
	  SHIFT_ACTIVITY=$(HANDOFF_TOP_SHIFT_ACTIVITY),$(HANDOFF_SHIFT_SOURCE))
	$(call handoff_ir,iona_lane,func,$(CHECKS_WORK)/func_ir/iona_lane,$(HANDOFF_FUNC_LANE),$(HANDOFF_FUNC_SOURCE))
	$(call handoff_ir,iona_spmv,func,$(CHECKS_WORK)/func_ir/iona_spmv,$(HANDOFF_FUNC_TOP),$(HANDOFF_FUNC_SOURCE))

# Files that a complete hand-off holds at each level
handoff_views = $(1).gds $(1).lef $(1).v $(1).odb $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_reports = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(1)_$(mode)_$(corner).rpt)) \
  timing/$(1)_timing_summary.txt $(foreach case,func shift,ir/$(1)_ir_$(case).txt ir/$(1)_ir_$(case).log)
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_views,$(level)) $(call handoff_reports,$(level))))

# Manifest, written last and only when every expected file is there and not empty
handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_FILES)

# A copy of the hand-off with one file removed and one emptied, which must fail on both
# The copy is made of hard links, and the spoiled files are replaced rather than written, so the hand-off
# itself is never touched.
HANDOFF_BAD = $(HANDOFF_WORK)/spoiled
HANDOFF_BAD_REMOVED = iona_lane/iona_lane_fast.spef
HANDOFF_BAD_EMPTIED = iona_spmv/timing/iona_spmv_shift_fast.rpt
handoff-bad:
	test -s $(HANDOFF_DIR)/manifest.txt || { echo "handoff-bad: no complete hand-off in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(dir $(HANDOFF_BAD))
	cp -al $(HANDOFF_DIR) $(HANDOFF_BAD)
	rm $(HANDOFF_BAD)/manifest.txt $(HANDOFF_BAD)/$(HANDOFF_BAD_REMOVED) $(HANDOFF_BAD)/$(HANDOFF_BAD_EMPTIED)
	touch $(HANDOFF_BAD)/$(HANDOFF_BAD_EMPTIED)
	if $(PYTHON) scripts/handoff_manifest.py $(HANDOFF_BAD) $(HANDOFF_FILES) > $(HANDOFF_WORK)/spoiled.log 2>&1; then \
	  cat $(HANDOFF_WORK)/spoiled.log; echo "handoff-bad: the check passed a spoiled hand-off"; exit 1; fi
	cat $(HANDOFF_WORK)/spoiled.log
	grep -q "^handoff-manifest: missing $(HANDOFF_BAD_REMOVED)$$" $(HANDOFF_WORK)/spoiled.log || \
	  { echo "handoff-bad: the check missed the removed $(HANDOFF_BAD_REMOVED)"; exit 1; }
	grep -q "^handoff-manifest: empty $(HANDOFF_BAD_EMPTIED)$$" $(HANDOFF_WORK)/spoiled.log || \
	  { echo "handoff-bad: the check missed the emptied $(HANDOFF_BAD_EMPTIED)"; exit 1; }
	test ! -e $(HANDOFF_BAD)/manifest.txt || { echo "handoff-bad: the check wrote a manifest"; exit 1; }
	echo "handoff-bad: the check failed the spoiled hand-off on the removed and the emptied file, as it must"
