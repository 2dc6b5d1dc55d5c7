# Power by class and clock tree figures from a sign-off run

SIGNOFF_DIR ?= build/signoff
POWER_WORK = $(abspath build/power)
POWER_SIGNOFF = $(abspath $(SIGNOFF_DIR))
POWER_LANE_DB = $(LANE_ECO_RESULTS)/6_final.odb
POWER_TOP_DB = $(TOP_ECO_RESULTS)/6_final.odb
POWER_OPENROAD = openroad -no_splash -threads 4 -exit
POWER_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: power-classes power-classes-bad clock-report

# Fail on the first missing input
# Arguments: target, files
power_inputs = for file in $(2); do \
    [ -s $$file ] || { echo "$(1): no input $$file"; exit 1; }; \
  done

# Power of each class at both levels, from the final databases and the sign-off runs' power tables
POWER_CLASSES_INPUTS = $(POWER_LANE_DB) $(POWER_TOP_DB) $(POWER_SIGNOFF)/iona_lane/power/instances.tsv \
  $(POWER_SIGNOFF)/iona_spmv/power/instances.tsv $(POWER_SIGNOFF)/iona_spmv/report.json
power-classes:
	@$(call power_inputs,power-classes,$(POWER_CLASSES_INPUTS))
	mkdir -p $(POWER_WORK)
	start=$$(date +%s); \
	CLASSES_ODB=$(POWER_LANE_DB) CLASSES_TSV=$(POWER_WORK)/iona_lane_classes.tsv \
	  $(POWER_OPENROAD) $(abspath scripts/power_classes.tcl) > $(POWER_WORK)/iona_lane_classes.log 2>&1 || \
	  { cat $(POWER_WORK)/iona_lane_classes.log; exit 1; }; \
	CLASSES_ODB=$(POWER_TOP_DB) CLASSES_TSV=$(POWER_WORK)/iona_spmv_classes.tsv \
	  $(POWER_OPENROAD) $(abspath scripts/power_classes.tcl) > $(POWER_WORK)/iona_spmv_classes.log 2>&1 || \
	  { cat $(POWER_WORK)/iona_spmv_classes.log; exit 1; }; \
	grep "^power_classes" $(POWER_WORK)/iona_lane_classes.log $(POWER_WORK)/iona_spmv_classes.log; \
	echo "power-classes: power_classes.tcl took $$(( $$(date +%s) - start )) s for both levels"; \
	start=$$(date +%s); \
	$(PYTHON) scripts/power_classes.py \
	  --lane $(POWER_WORK)/iona_lane_classes.tsv $(POWER_SIGNOFF)/iona_lane/power/instances.tsv \
	  --top $(POWER_WORK)/iona_spmv_classes.tsv $(POWER_SIGNOFF)/iona_spmv/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/iona_spmv/report.json > $(POWER_WORK)/power_classes.rst || exit 1; \
	echo "power-classes: power_classes.py took $$(( $$(date +%s) - start )) s"
	cat $(POWER_WORK)/power_classes.rst

# The lane's power table with its first instance left out, which must fail
power-classes-bad: power-classes
	mkdir -p $(POWER_WORK)/bad
	sed 2d $(POWER_SIGNOFF)/iona_lane/power/instances.tsv > $(POWER_WORK)/bad/instances.tsv
	if $(PYTHON) scripts/power_classes.py \
	  --lane $(POWER_WORK)/iona_lane_classes.tsv $(POWER_WORK)/bad/instances.tsv \
	  --top $(POWER_WORK)/iona_spmv_classes.tsv $(POWER_SIGNOFF)/iona_spmv/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/iona_spmv/report.json > $(POWER_WORK)/bad/power_classes.rst 2> $(POWER_WORK)/bad/power_classes.log; then \
	  echo "power-classes-bad: the script passed a power table without one instance"; exit 1; \
	fi
	cat $(POWER_WORK)/bad/power_classes.log
	grep -q "^FAIL power_classes: iona_lane: 1 instance of .* is missing from .*instances.tsv" $(POWER_WORK)/bad/power_classes.log || \
	  { echo "power-classes-bad: the script failed, but not on the missing instance"; exit 1; }
	echo "power-classes-bad: the script failed on the missing instance, as it must"

# Clock latency and slew of both levels in functional and shift mode at every corner, on the sign-off parasitics
# The top reads each lane by its Liberty view of the corner, as sign-off does.
CLOCK_REPORT_INPUTS = $(POWER_LANE_DB) $(POWER_TOP_DB) \
  $(foreach level,iona_lane iona_spmv,$(foreach corner,$(POWER_CORNERS),$(POWER_SIGNOFF)/$(level)/parasitics/$(corner).spef)) \
  $(foreach corner,slow typ fast,$(LANE_VIEWS)/iona_lane_$(corner).lib) \
  $(foreach level,iona_lane iona_spmv,$(foreach mode,func shift,$(abspath flow/sdc)/$(level)_$(mode).sdc))
clock-report:
	@$(call power_inputs,clock-report,$(CLOCK_REPORT_INPUTS))
	mkdir -p $(POWER_WORK)/clock
	start=$$(date +%s); \
	$(PYTHON) scripts/clock_report.py --signoff $(POWER_SIGNOFF) --lane-odb $(POWER_LANE_DB) --top-odb $(POWER_TOP_DB) \
	  --lane-views $(LANE_VIEWS) --sdc $(abspath flow/sdc) --out $(POWER_WORK)/clock --jobs 4 \
	  > $(POWER_WORK)/clock_report.rst || exit 1; \
	echo "clock-report: clock_report.py took $$(( $$(date +%s) - start )) s"
	cat $(POWER_WORK)/clock_report.rst
