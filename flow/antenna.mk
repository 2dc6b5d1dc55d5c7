# Strict antenna check on the top's merged GDS

ANTENNA_WORK = $(abspath build/checks/antenna)
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_THREADS ?= 2
ANTENNA_GDS = $(TOP_ECO_RESULTS)/6_final.gds
ANTENNA_CHECK = $(ANTENNA_PYTHON) $(abspath scripts/antenna_strict.py) --threads $(ANTENNA_THREADS) --allowed 220
ANTENNA_BAD = $(ANTENNA_WORK)/bad

.PHONY: antenna-check antenna-check-bad

# The deck takes about 15 minutes on the top, on one core
antenna-check:
	$(ANTENNA_CHECK) --name antenna_check --gds $(ANTENNA_GDS) --top iona_spmv --blocks iona_lane --out $(ANTENNA_WORK)/iona_spmv

# A Metal2 wire on a bare gate (ratio 300), which must fail on the ratio, beside one of 210 that may stand and one
# behind a diode, and a run on a missing report, which must fail too
antenna-check-bad:
	mkdir -p $(ANTENNA_BAD)
	$(ANTENNA_PYTHON) $(abspath scripts/antenna_bad_gds.py) $(ANTENNA_BAD)/antenna_bad.gds
	$(ANTENNA_CHECK) --name antenna_check_bad --gds $(ANTENNA_BAD)/antenna_bad.gds --top antenna_bad \
	  --out $(ANTENNA_BAD) > $(ANTENNA_BAD)/check.log 2>&1; \
	status=$$?; \
	grep "^FAIL\|^ANTENNA" $(ANTENNA_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "antenna-check-bad: the check passed a ratio of 300"; exit 1; fi; \
	grep -q "^FAIL antenna_check_bad: ratio 3[0-9][0-9]\.[0-9] from Metal2 .* over the allowed 220$$" $(ANTENNA_BAD)/check.log || \
	  { echo "antenna-check-bad: the check failed, but not on the ratio of the long wire"; exit 1; }; \
	[ "$$(grep -c '^FAIL' $(ANTENNA_BAD)/check.log)" -eq 1 ] || \
	  { echo "antenna-check-bad: the check failed a gate that may stand"; exit 1; }
	$(ANTENNA_CHECK) --name antenna_check_missing --gds $(ANTENNA_BAD)/antenna_bad.gds --top antenna_bad \
	  --out $(ANTENNA_BAD)/missing --report $(ANTENNA_BAD)/missing/none.lyrdb > $(ANTENNA_BAD)/missing.log 2>&1; \
	status=$$?; \
	grep "^FAIL" $(ANTENNA_BAD)/missing.log; \
	if [ $$status -eq 0 ]; then echo "antenna-check-bad: the check passed without a report"; exit 1; fi; \
	echo "antenna-check-bad: the check failed the long wire on its ratio, and the missing report, as it must"
