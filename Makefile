# Iona-SPMV build

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all check test cases cases-check model xprop xprop-bad bench bench-directed early lane-build top-build handoff signoff signoff-checks clean

all: check

include flow/iona_lane.mk
include flow/iona_spmv.mk
include flow/scan_sim.mk
include flow/checks.mk
include flow/antenna.mk
include flow/flat.mk
include flow/handoff.mk
include flow/pictures.mk
include flow/power.mk

# Reference model self-test
test:
	$(PYTHON) -m pytest -q tests

# Bench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# Committed bench cases must equal what the generator writes; tests/cases/scan holds the scan checks' inputs
cases-check:
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r -q -x scan tests/cases build/cases

# Protocol models, outside CI
model:
	bash model/run_models.sh

# Four-state reset check, and the same with the resets left out, which must fail
xprop:
	bash scripts/run_xprop.sh

xprop-bad:
	if bash scripts/run_xprop.sh +skip_reset > build/xprop_bad.log 2>&1; then \
	  echo "xprop-bad: the check passed without a reset"; exit 1; fi
	tail -2 build/xprop_bad.log
	echo "xprop-bad: the check failed without a reset, as it must"

# Testbench with mutants at both levels
bench:
	signoff run signoff/iona_spmv.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
	signoff run signoff/iona_lane.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane

# The empty_rows run of the bench and the directed core-reset bench
bench-directed:
	bash scripts/run_directed.sh

# Constraints and taps before routing: the lane on its placed database, the top
# on its synthesized netlist with lane views from that database
early: lane-place-gp
	signoff run signoff/iona_lane.toml -j $(JOBS) --early $(LANE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_lane
	$(MAKE) --no-print-directory top-lane-views top-synth
	signoff run signoff/iona_spmv.toml -j $(JOBS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

# What CI runs on every landing
check: test cases-check xprop xprop-bad chain-balance-bad bench bench-directed lane-place-gp lane-check lane-check-bad early

# Both levels to GDS, the lane first, since the top reads its views
lane-build:
	$(LANE_FLOW) finish
	$(MAKE) --no-print-directory lane-eco
	$(MAKE) --no-print-directory lane-views

top-build: lane-build
	$(MAKE) --no-print-directory top-lane-views
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-views

# Hand-off of both levels: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, the final database,
# timing reports of every mode at both corners, IR drop of both cases, and the manifest
HANDOFF = build/handoff
handoff: top-build
	$(MAKE) --no-print-directory handoff-views-reports

# The project's own checks on the final databases, each beside the run that shows it failing on a bad input
OWN_CHECKS = lane-check lane-check-bad top-floorplan-check top-floorplan-check-bad top-tm2-check top-tm2-check-bad \
  xprop xprop-bad scan-sim-lane scan-sim-top scan-sim-bad chain-balance chain-balance-bad shift-ir-lane shift-ir-top shift-ir-bad \
  hold-buffer-area hold-buffer-area-bad flat-timing flat-timing-bad phase-spacing phase-spacing-bad \
  antenna-check antenna-check-bad

# Every level from its sources to GDS, then the sign-off command at both levels and the project's own checks.
signoff: handoff
	$(MAKE) --no-print-directory signoff-checks

# The sign-off step alone, on the databases that handoff built. Each step runs even when an earlier check fails,
# so that one run lists every miss. The lane's sign-off run goes beside the own checks; the top's run starts once
# both have ended, since it reads the lane's run (levels, lvs, drc and the lanes' power), and its DRC decks alone take
# up to 40 GB at -j 8. In a run that started the two sign-off runs together, the top's run found no run of the
# lane's (levels and lvs failed, its power left the lanes out, and its DRC checked the lanes whole, down to the
# off-grid pin shapes inside the kit's SRAMs). Each run writes its output to its log, printed at the end, and the
# power and clock tables by class come last, from the two runs.
signoff-checks:
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/iona_lane.toml -j 4 --out build/signoff/iona_lane > build/signoff/iona_lane.log 2>&1 & lane=$$!; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	wait $$lane || { echo "signoff: the lane's sign-off run failed"; status=1; }; \
	signoff run signoff/iona_spmv.toml -j $(JOBS) --out build/signoff/iona_spmv > build/signoff/iona_spmv.log 2>&1 || \
	  { echo "signoff: the top's sign-off run failed"; status=1; }; \
	cat build/signoff/iona_lane.log build/signoff/iona_spmv.log; \
	for target in power-classes power-classes-bad clock-report; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
