Implementation runs
===================

Each row is one run of the flow on committed sources. Slack is at the slow
corner for setup and at the fast corner for hold, in ns, with 5% OCV and 250 ps
of setup uncertainty. Area is the standard-cell area, or the utilization where
that is what the run reported. A record of each run that decided something
follows the table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 9 9 10 8 27

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - lane, depth 16
     - detailed placement
     - +0.969
     - 0
     - -0.21 (not repaired)
     - 0 (trial)
     - not run
     - 416,601 um2 (synthesis), 52.7% placed
   * - top, first
     - global route
     - -0.58
     - -4.28
     - met after the tree
     - 0
     - not run
     - 172,000 um2 (synthesis)
   * - lane, depth 12
     - routed, GDS
     - +0.553
     - 0
     - -0.085
     - 0
     - 0
     - 433,489 um2, 55.7%

   * - lane, sign-off
     - routed, GDS, signoff
     - +0.859
     - 0
     - +0.040
     - 0
     - 0
     - 435,924 um2, 55.9%
   * - top, routed
     - routed, GDS
     - +0.17
     - 0
     - -0.20
     - 0
     - 0
     - 32,455 cells, 76% (global route)
   * - top, routed, lane views
     - routed, GDS
     - -0.03
     - -0.04
     - not read out
     - 0
     - 0
     - not read out

   * - lane, rebuilt, repaired, sign-off
     - routed, GDS, signoff PASS
     - +0.827
     - 0
     - +0.019
     - 0
     - 0
     - 439,440 um2, 56.0%
   * - top, tree rebuilt, repaired
     - routed, GDS, signoff
     - -0.441
     - -4.30
     - -0.060 (func), -0.327 (shift)
     - 0
     - 0
     - 710,876 um2, 33,571 cells
   * - lane, frozen RTL, ``scan_en`` share
     - routed, GDS, signoff PASS
     - +0.258
     - 0
     - +0.028
     - 0
     - 0
     - 436,142 um2, 55.9%
   * - top, rebuilt, repaired on sign-off's parasitics
     - routed, GDS, signoff
     - -0.174
     - -0.17
     - +0.017
     - 0
     - not run (stopped)
     - 1 endpoint over
   * - top, clock gate skew in the repair
     - routed, GDS, signoff
     - +0.208
     - 0
     - +0.011
     - 0
     - 0
     - 723,389 um2, 34,092 cells
   * - release 1.0, ``make signoff`` from a clean checkout of 39c3c73
     - both levels, GDS, signoff (lane PASS, top OPEN)
     - +0.208
     - 0
     - +0.011
     - 0
     - 0
     - 723,389 um2, 34,092 cells
   * - top, phase balance and clock tune (trial)
     - routed, repaired, signoff slack, clocks, electrical
     - +0.038
     - 0
     - +0.004
     - 0
     - not run
     - clocks pass; flat input hold -0.194
   * - top, lanes' clocks lined up (trial, head)
     - routed, repaired, signoff slack, clocks, electrical
     - -0.202
     - -0.20
     - +0.000
     - 0
     - not run
     - 1 endpoint over; clocks pass
   * - top, inputs' hold margin and touch-up (trial)
     - routed, repaired, touched up, signoff slack, clocks, electrical,
       power, size; flat checks
     - +0.150
     - 0
     - +0.015
     - 0
     - not run
     - clocks, electrical, flat timing and phase spacing pass; 105.28 mW
   * - ``make signoff`` from a clean checkout of 8726527
     - both levels, GDS, signoff (lane PASS; top 26 checks pass, levels, lvs
       and record fail on the run's order and the diodes, DRC open)
     - +0.150
     - 0
     - +0.015
     - 0
     - open
     - 730,461 um2, 34,511 cells
   * - release 1.1, ``make signoff`` from a clean checkout of 071d956
     - both levels, GDS, signoff (lane PASS, top PASS), every own check
     - +0.150
     - 0
     - +0.015
     - 0
     - 0
     - 730,461 um2, 34,511 cells
   * - lane, own clock leaves, release 1.1's outline (trial)
     - routed, repaired, signoff equiv, structure, slack, clocks, electrical,
       power
     - +0.317
     - 0
     - +0.053
     - 0
     - not run
     - 413,442 um2; clock-pin slew 200 ps failed; 11.87 mW
   * - lane, own clock leaves, 258 core rows
     - routed, repaired, whole signoff run (PASS)
     - +0.921
     - 0
     - +0.042
     - 0
     - 0
     - 414,921 um2, 56.07%; 11.55 mW
   * - top, clock trees of ``sg13g2_buf_4`` and ``buf_8`` (trial)
     - clock tree stage
     - -0.70
     - not read
     - +0.10
     - not run
     - not run
     - clock power at slow 9.5 mW against 19.1
   * - top, planned trunk, with and without own leaves (trials)
     - clock tree stage
     - -1.03, -0.60
     - not read
     - -0.26, -0.14
     - not run
     - not run
     - phases spread up to 1.80 and 1.67 ns; left out
   * - top, trees of ``buf_4`` and ``buf_8``, on the rebuilt lane
     - routed; repair stage stopped (one antenna net); signoff slack, clocks,
       electrical and power before it
     - -0.022
     - not read
     - -0.737 (shift)
     - 0
     - 0 (router)
     - 81.31 mW block, 35.10 mW own, clock tree 15.21 mW
   * - clean ``make signoff`` of fecddb2 (run 1 of ``top_repair_1_2``)
     - both levels repaired; stopped in the hand-off IR analysis (stale taps)
     - +0.08 (repair stage)
     - not read
     - +0.04 (repair stage)
     - 0
     - not run
     - lane byte for byte as built in stages
   * - top, head's touch-up (run 3 of ``top_repair_1_2``)
     - sign-off: 29 checks passed, ``clocks`` failed; own phase spacing failed
     - +0.108
     - 0
     - +0.024
     - 0
     - 0
     - 653,376 um2; 80.98 mW block, 34.76 mW own, clock tree 14.83 mW
   * - lane, rebuilt from an empty ``build/`` (run 1 of ``repair_layout``)
     - routed, GDS, signoff PASS
     - +0.921
     - 0
     - +0.042
     - 0
     - 0
     - 414,921 um2, 56.07%; 23.90 mW on the ``SCATTER`` window
   * - top, repaired RTL, trees of ``buf_4`` and ``buf_8`` (run 2)
     - global route (stopped in detailed routing)
     - +0.03 (global route)
     - 0
     - met after repair
     - 0
     - not run
     - 206 of 5,550 registers over 0.5 ns from the mean in capture
   * - top, repaired RTL, release 1.1's tree settings (run 3)
     - routed, GDS, sign-off: 29 checks passed, ``slack`` failed (shift hold)
     - +0.092
     - 0
     - +0.027 (func), -0.010 (shift, fast)
     - 0
     - 0
     - 759,769 um2, 35,988 cells; 174.0 mW block on the ``SCATTER`` window
   * - top, touch-ups in every mode, gate clock delay and ``scan_clk[4]``
       root delay (trial on run 3's database)
     - routed; ``signoff --only slack,clocks,electrical`` passed, flat
       timing and phase spacing passed
     - +0.097
     - 0
     - +0.035
     - 0
     - not run
     - phase spacing 6.446 ns flat; capture port skew 0.405 ns
   * - lane, clean ``make signoff``, release 1.1.1
     - routed, GDS, signoff PASS (30 checks)
     - +0.921
     - 0
     - +0.042
     - 0
     - 0
     - 414,921 um2, 56.07%; 23.90 mW on the ``SCATTER`` window
   * - top, clean ``make signoff``, release 1.1.1
     - routed, GDS; in ``make signoff`` 30 passed, ``record`` failed; after
       ``--record`` on the same databases, SIGNOFF PASS
     - +0.081
     - 0
     - +0.035
     - 0
     - 0
     - 759,960 um2, 36,006 cells; 174.1 mW block on the ``SCATTER`` window
   * - lane, ``make signoff``, release 1.1.2
     - routed, GDS, signoff PASS (30 checks)
     - +0.921
     - 0
     - +0.042
     - 0
     - 0
     - 414,921 um2, 56.07%; equal to release 1.1.1's lane
   * - top, nine chains, ``make signoff``, release 1.1.2
     - routed, GDS, signoff PASS (31 checks)
     - +0.125
     - 0
     - +0.033
     - 0
     - 0
     - 739,671 um2, 35,054 cells; 171.1 mW block on the ``SCATTER`` window

Records
-------

.. toctree::
   :maxdepth: 1

   lane_place_q16
   top_place_first
   lane_route_first
   top_route_first
   lane_signoff_first
   lane_signoff_full
   lane_signoff_pass
   top_tree_shift
   top_signoff
   lane_frozen_rtl
   lane_worst_paths
   top_closure
   top_worst_paths
   handoff_excerpts
   release_1_0
   top_phase_balance
   top_touchup
   signoff_run_8726527
   release_1_1
   power_baseline_1_1
   antenna_release_1_1
   top_units_1_1
   lane_clock_leaves
   top_clock_trials
   top_repair_1_2
   mac_empty_rows
   repair_layout
   release_1_1_1
   release_1_1_2
