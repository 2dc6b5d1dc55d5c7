# Scan shift simulation of the final netlists

PYTHON ?= python3
SCAN_WORK = $(abspath build/scan)
SCAN_LANE_NETLIST ?= $(LANE_ECO_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
SCAN_SIM = $(PYTHON) tests/scan/run_scan_sim.py --lane-netlist $(SCAN_LANE_NETLIST)

.PHONY: scan-sim-lane scan-sim-top scan-sim-bad chain-balance chain-balance-bad

# Flush, capture and random fill of every chain, with the random-fill activity for shift-mode IR analysis
scan-sim-lane:
	$(SCAN_SIM) --level iona_lane --out $(SCAN_WORK)/iona_lane \
	  --activity $(SCAN_WORK)/activity/iona_lane_shift.vcd --odb $(LANE_ECO_RESULTS)/6_final.odb --timeout 900

# The top with its four lane instances, which takes about ten minutes
scan-sim-top:
	$(SCAN_SIM) --level iona_spmv --top-netlist $(SCAN_TOP_NETLIST) --out $(SCAN_WORK)/iona_spmv \
	  --activity $(SCAN_WORK)/activity/iona_spmv_shift.vcd --odb $(TOP_ECO_RESULTS)/6_final.odb --timeout 3600

# Runs that must fail: a spoiled copy of the lane netlist (a short chain, a broken chain, a floating data input and a
# memory held enabled), and a capture with scan_en dropped one core cycle early
scan-sim-bad:
	mkdir -p $(SCAN_WORK)
	if $(SCAN_SIM) --level iona_lane --spoil --out $(SCAN_WORK)/bad_netlist --timeout 900 \
	  > $(SCAN_WORK)/bad_netlist.log 2>&1; then \
	  echo "scan-sim-bad: the spoiled netlist passed"; exit 1; fi
	for fault in "ERROR chain 1: marker after [0-9]* cycles, the netlist chain holds" "ERROR chain 4: no marker" "ERROR chain [0-9]*: [xz] on scan_out" \
	  "ERROR memory .* enabled with scan_en high"; do \
	  grep -q "$$fault" $(SCAN_WORK)/bad_netlist.log || { echo "scan-sim-bad: the spoiled netlist run missed: $$fault"; exit 1; }; \
	done
	grep "ERROR chain\|ERROR memory\|FAIL" $(SCAN_WORK)/bad_netlist.log | grep -v "cycle [0-9]* gave" | head -12
	echo "scan-sim-bad: the spoiled netlist failed on the short, broken and unknown chains and the enabled memory, as it must"
	if $(SCAN_SIM) --level iona_lane --bad-scan-en --out $(SCAN_WORK)/bad_scan_en --timeout 900 \
	  > $(SCAN_WORK)/bad_scan_en.log 2>&1; then \
	  echo "scan-sim-bad: the early scan_en drop passed"; exit 1; fi
	grep -q "scan-rule iona_lane: ERROR .*scan_en steady for 8470 ps" $(SCAN_WORK)/bad_scan_en.log || \
	  { echo "scan-sim-bad: the rule checker did not fire on the early scan_en drop"; exit 1; }
	grep "scan-rule\|FAIL" $(SCAN_WORK)/bad_scan_en.log
	echo "scan-sim-bad: the early scan_en drop failed on the rule checker, as it must"
	echo "scan-sim-bad: every bad run failed, PASS"

# Every chain at the block's ports, traced through both final netlists and judged together: the RTL package's
# count, at most 800 flops each, and the longest at most a tenth over the shortest
CHAIN_BALANCE = $(PYTHON) tests/scan/chain_balance.py
chain-balance:
	$(CHAIN_BALANCE) --top-netlist $(SCAN_TOP_NETLIST) --lane-netlist $(SCAN_LANE_NETLIST) \
	  --write $(SCAN_WORK)/chain_balance/chain_lengths.txt

# The chain lengths of release 1.1.1's final netlists, eight top chains of 704 and 705 flops against the lanes'
# 626 and 627, which must fail on the balance
chain-balance-bad:
	mkdir -p $(SCAN_WORK)/chain_balance
	if $(CHAIN_BALANCE) --lengths tests/cases/scan/chain_lengths_release_1_1_1.txt > $(SCAN_WORK)/chain_balance/bad.log 2>&1; then \
	  cat $(SCAN_WORK)/chain_balance/bad.log; echo "chain-balance-bad: release 1.1.1's chains passed"; exit 1; fi
	grep "FAIL\|chains of" $(SCAN_WORK)/chain_balance/bad.log
	grep -q "FAIL the longest chain (705) is more than a tenth over the shortest (626)" $(SCAN_WORK)/chain_balance/bad.log || \
	  { echo "chain-balance-bad: release 1.1.1's chains failed, but not on the balance"; exit 1; }
	echo "chain-balance-bad: release 1.1.1's chains failed on the balance, as they must"
