Release 1.1.2: nine top chains, and make signoff from a clean checkout
=====================================================================

Release 1.1.1's RTL repair grew the top to 5,638 scan flops, which eight
chains split into 704 and 705 flops against the lanes' 626 and 627. The
longest chain of the block was 12.6% over the shortest, past the rule that
all chains lie within 10% of each other. Nothing in the project judged the
chains of both levels together: the top's stitching bounded its chains by a
constant lane chain of 681.5 flops (the lane at bank queue depth 16), and the
scan shift simulation traced the lengths without a bound.

Changes
-------

- ``TOP_CHAINS`` is 9 in the RTL package (commit 2e3ade5). The block has 33
  scan inputs and outputs; chains 0 to 8 are the top's, 9 to 32 the lanes'.
- The top's stitching reads the lane's chain lengths from the lane's own
  stitching report, which ``make top-lane-views`` copies beside the lane's
  views, and stops (FLW-941) when any chain of either level holds more than
  800 flops or the longest is more than 1.1 times the shortest.
- ``make chain-balance`` traces every chain at the block's ports through both
  final netlists and judges them together. On release 1.1.1's final netlists
  it read::

      chain-balance: 32 chains of 626 to 705 flops, the longest 12.6% over the shortest (limit 10%)
      chain-balance: FAIL 32 chains, the RTL package gives 33
      chain-balance: FAIL the longest chain (705) is more than a tenth over the shortest (626)

  Those lengths are kept in ``tests/cases/scan/chain_lengths_release_1_1_1.txt``,
  and ``make chain-balance-bad`` (in ``make check``) passes only when the
  check fails on their balance.
- The scan and four-state testbenches take the chain count from the RTL
  package.

Trial
-----

A trial build of commit 2e3ade5, with the lane's build of release 1.1.1
copied in (its netlist and views equal the clean run's lane byte for byte),
took the top through ``make top-eco`` and ``top-views`` and then ran the
top's sign-off without ``drc`` and the top's own checks. It found two faults
that the layout did not cause:

- ``scan-sim-top`` failed on chains 4, 5, 7 and 28 to 32 with unknown bits
  after capture. The testbench's random word took bit 32 of a 32-bit draw,
  so chain 32 was loaded with unknowns, and the capture spread them. The
  word now takes as many 32-bit draws as the chains need (the lane's
  six-chain sequence is unchanged), and a shift that sends an unknown bit
  is an error. With the old word and the new error, the run failed with
  2,508 lines such as ``ERROR shift cycle 1319 sends an unknown bit``; with
  the new word it passed 33 chains.
- ``crossings`` failed the capture entry for housekeeping registers, whose
  pattern ``reg_rdata[*]_reg`` matched nothing: in the eight-chain layout
  ``reg_rdata[28]_reg`` ended chain 5 and reached ``scan_out[5]``, and no
  chain ends on such a register now. The pattern was taken out
  (commit 16f6b7f); ``crossings`` then passed, 12 of 12.

The trial's sign-off run wrote the top's figures with ``--record``
(commit 4dd3300): setup +0.125 ns, hold +0.033 ns, 27,450 endpoints under
exceptions, 171.1 mW.

The clean run
-------------

The checkout was cloned at commit 2e3ade5 into a new folder, ``build/`` was
linked to an empty folder, and ``make signoff JOBS=8`` started at 22:58:51.
The lane was built, repaired and given its views by 23:49, and the top
reached its views at 01:25. The top's netlist, DEF and touch-up status then
equalled the trial's byte for byte.

The hand-off's scan shift simulation of the top had been compiled at
01:25:41 from the testbench before its fix, and it failed as the trial had
(``make signoff`` exited 2 after 2 h 31 min, in ``handoff-activity``).
Commits 16f6b7f and 4dd3300 were pulled into the checkout at 01:29. They
change the scan testbench, the top's sign-off configuration and
``runs/signoff.csv``, none of which a layout stage reads. The two steps that
remained of ``make signoff`` were then run in the same checkout and build,
from 01:30:40: ``make handoff-views-reports`` and ``make signoff-checks
JOBS=8``.

Every layout stage therefore ran once, from an empty ``build/``, on the
files of 2e3ade5, and the hand-off, the own checks and both sign-off runs
ran on the files of 4dd3300.

Repair stage
------------

The top's touch-ups settled in the second round:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Round
     - Mode
     - Read after the session
   * - 1
     - func
     - changed; setup +0.125 ns, hold +0.033 ns
   * - 1
     - shift, capture
     - left as routed; hold +0.036 ns (shift), setup +0.125 ns and hold
       +0.033 ns (capture)
   * - 2
     - func, shift, capture
     - each left as routed

Sign-off
--------

From the output of ``make signoff-checks``::

    SIGNOFF PASS iona_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  crossings    12 of 12 items passed, 67 s
    PASS  drc          3 of 3 items passed, 2436 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iona_spmv: 31 passed; not applicable: frozen, rebuilt, faults

Figures from the two ``report.json`` files:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - setup, hold (worst of every mode and corner)
     - +0.921, +0.042 ns
     - +0.125, +0.033 ns
   * - port skew (worst item)
     - 0.369 ns (capture, slow)
     - 0.433 ns (shift, ``scan_clk0``); 0.362 ns in capture
   * - clock-pin slew, typical
     - 129.0 ps
     - 85.0 ps
   * - synthesis cells, registers
     - 18,115, 3,761
     - 20,547, 5,638
   * - placed cells, cell area
     - 22,014, 414,921 um2
     - 35,054, 739,671 um2
   * - utilization
     - 56.07%
     -
   * - wire length
     - 1,411,266 um
     - 4,717,922 um
   * - power, IR drop (functional, ``SCATTER`` window)
     - 23.90 mW, 0.095% (1.14 mV)
     - 171.13 mW, 0.878% (10.54 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The lane's figures equal release 1.1.1's.

Own checks
----------

All ran beside the lane's sign-off run, each beside its ``-bad`` run, which
failed on its spoiled input as it must:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``lane-check``, ``top-floorplan-check``
     - pass (lanes, orientations, channels 20.16 um, pins, lane utilization
       56.07%)
   * - ``top-tm2-check``
     - pass
   * - ``xprop``
     - pass, 308 checks
   * - ``scan-sim-lane``, ``scan-sim-top``
     - pass, 6 and 33 chains
   * - ``chain-balance``
     - pass: 33 chains of 626 to 627 flops, the longest 0.2% over the
       shortest; top chains 0 to 3 of 627 and 4 to 8 of 626, each lane's
       chains five of 627 and one of 626
   * - ``shift-ir-lane``, ``shift-ir-top``
     - pass, 0.0188% (0.226 mV) at 12.098 mW and 0.4037% (4.844 mV) at
       83.045 mW
   * - ``hold-buffer-area``
     - pass, lane 715 buffers (2.81%), top 1,966 buffers (4.34%)
   * - ``flat-timing``
     - pass in every mode at both corners: setup +0.125 ns (func and
       capture, slow), hold +0.004 ns (shift, fast, ``scan_in[6]`` to
       ``u_result_queue.read_address[4]_reg``), setup into the lanes
       +1.163 ns
   * - ``phase-spacing``
     - pass: least 6.426 ns at the slow corner (phase 1 to 2, flat), 7.283 ns
       from phase 3 to 4 and 6.820 ns from phase 4 to 0; 7.333 ns at the
       fast corner; the top alone 6.477 ns, each lane in place at least
       6.538 ns
   * - ``antenna-check``
     - pass: 1 input over the ratio of 200 and under 220, 200.3 on Metal4
       at the clock gate ``_29261_``; 0 over 220

The least hold of flat timing, +0.004 ns, is a scan input's path to its
first flop in shift at the fast corner (``scan_in[6]``, two buffers and a
wire to ``u_result_queue.read_address[4]_reg``). The top's own sign-off
reads +0.036 ns as its least hold in shift at that corner. Why the flat
session reads this path tighter was not examined. It passes, with less
margin than release 1.1.1's +0.035 ns.

Hand-off
--------

``make handoff-views-reports`` wrote the 50 files of the manifest (450 MB).
``handoff_excerpts.rst`` is regenerated from it: the top reads setup
+0.125 ns at the slow corner in func and capture and hold +0.033 ns at the
fast corner; its IR drop is 0.893% (10.715 mV) at 171.001 mW functional and
0.404% at 83.045 mW in shift. ``top_worst_paths.rst`` and
``lane_worst_paths.rst`` are regenerated from the two sign-off runs, and
``iona_spmv_routed.png`` from the top's final database (``make top-image``).
