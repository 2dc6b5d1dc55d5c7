Release 1.1.1: make signoff from a clean checkout, with the repaired RTL
========================================================================

Release 1.1.1 carries the repairs of the top level's RTL after release 1.1
(the run descriptor for empty ``MAC`` rows and the round-trip assertion,
``mac_empty_rows.rst``), power and IR drop over the ``SCATTER`` beats, and two
changes of the top's repair stage that this record describes. The checkout
was cloned into a new folder, ``build/`` was linked to an empty folder, and
``make signoff JOBS=8`` ran once under ``/usr/bin/time``. The run started at
17:26:58 and ended at 21:20:38 (3:53:40 by ``time``, at most 6.3 GB resident
in one process) and exited 2, because the top's ``signoff`` run failed one
check, ``record`` (below).

The clone was made at commit 95df0d1. Two later commits were pulled into it
while the run went on, each before the first step that reads a file that it
changes:

- 6affe9c (the touch-up's clock gate delay, in ``flow/common/eco_touchup.tcl``
  and ``flow/iona_spmv.mk``) at 18:31, while the top was in detailed routing;
  ``make top-eco`` started after it, and a sub-make reads its makefiles when
  it starts.
- e3b245e (``signoff/pending`` emptied, and the plan) at 19:48, before the
  sign-off step began at about 20:00.

Every step therefore ran on files equal to those of e3b245e. Of the commits
after it, 8c21dca renews ``runs/signoff.csv`` for the top's repeated sign-off
run below, and the others change documents and records only.

Repair stage
------------

Two changes of ``make top-eco`` against the layout of ``repair_layout.rst``,
which missed hold in shift by 0.010 ns and the phase spacing by 0.202 ns:

- The clock tune puts ``sg13g2_dlygate4sd3_1`` between the ``scan_clk[4]``
  port and its input buffer. Measured on that layout's routed database before
  the change, in one session a corner: +0.586 ns at the slow corner and
  +0.253 ns at the fast one. The repair stage's phase balance then read the
  lanes' ``scan_clk[4]`` pins 0.61 ns later than before and every other
  figure as before.
- The touch-ups on the routed database run one session for each mode (flow
  constraints, shift, capture) in rounds, until a whole round leaves the
  database as routed. A session acts where setup is under 0.05 ns or hold
  under 0.01 ns. Where a clock gate's enable is still under 0.05 ns after
  sizing, it puts a buffer at the gate's clock pin (``gate_skew.tcl``), with
  the gate's registers held within 0.46 ns of the mean clock arrival.

In this run the routing after the repairs read setup +0.01 ns and hold
+0.01 ns. The touch-ups then did:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Round
     - Mode
     - What the session read and did
   * - 1
     - func
     - setup -0.00 ns on ``_29216_/GATE`` (enable from ``nz_tvalid``); 4
       cells sized up, pins swapped on 6, one ``sg13g2_buf_4`` at the clock
       pin of ``_29216_``, 2 hold buffers; 26 nets routed again; setup
       +0.081 ns, hold +0.035 ns
   * - 1
     - shift
     - hold -0.04 ns; 2 hold buffers, 4 nets routed again; hold +0.035 ns
   * - 1
     - capture
     - setup +0.081 ns, hold +0.035 ns; left as routed
   * - 2
     - func, shift, capture
     - each left as routed: setup +0.081 ns (func and capture), hold
       +0.035 ns in each mode

A trial of the stage on the routed database of ``repair_layout.rst``, the
same database as this run's up to the routing of the repair stage, first ran
the touch-ups without the gate delay: the enable of ``_29216_`` read
-0.025 ns after each functional session and -0.013 ns after the capture one,
since sizing reached at most +0.028 ns estimated and the routing took it back,
and the resizer's rebuffering stopped on the routed database (RSZ-0074). On
that trial's database the touch-ups with the gate delay then settled in two
rounds at setup +0.099 ns on its routed wires, and ``signoff --only
slack,clocks,electrical`` read setup +0.097 ns and hold +0.035 ns.

Sign-off
--------

From the run's output::

    SIGNOFF PASS iona_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2462 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 27456, recorded as 27460 (within 0.02)
    SIGNOFF FAIL iona_spmv (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

``record`` compares the run's main figures with ``runs/signoff.csv``, which
held the figures of the layout before the repair stage changed
(``repair_layout.rst``). A count must be equal. Every other figure lay within
its bound: setup +0.081161 ns against +0.091679 ns recorded, hold +0.035113 ns
against -0.010199 ns, power 174.13 mW against 174.00 mW. The endpoints under
timing exceptions were 4 fewer. The slow corner's timing reports of the
three modes, compared with that layout's, differ in their endpoints only by
antenna diodes, which the routing placed anew: ``ANTENNA_111``, ``112``,
``119``, ``120`` and ``147`` are gone and ``118``, ``130`` and ``167`` are
new.

The figures were then written from the run's databases by ``signoff run
signoff/iona_spmv.toml --record --only`` with every check but ``drc``
(SIGNOFF PARTIAL, 29 passed, none failed; 21:27 to 21:37) and committed
(8c21dca). The top's whole ``signoff`` run on the same databases, with that
file, from 21:38 to 22:21, read::

    PASS  drc          3 of 3 items passed, 2522 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iona_spmv: 31 passed; not applicable: frozen, rebuilt, faults

Figures from the two ``report.json`` files of the ``make signoff`` run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - setup, hold (worst of every mode and corner)
     - +0.921, +0.042 ns
     - +0.081, +0.035 ns
   * - port skew (worst item)
     - 0.369 ns (capture, slow)
     - 0.554 ns (shift, ``scan_clk0``); 0.403 ns in capture
   * - clock-pin slew, typical
     - 129.0 ps
     - 118.4 ps
   * - placed cells, cell area
     - 22,014, 414,921 um2
     - 36,006, 759,960 um2
   * - utilization
     - 56.07%
     -
   * - die
     - 1,209.60 x 982.80 um
     - 4,979.52 x 1,542.24 um
   * - wire length
     - 1,411,266 um
     - 4,778,918 um
   * - power, IR drop (functional, ``SCATTER`` window)
     - 23.90 mW, 0.095% (1.14 mV)
     - 174.13 mW, 0.883% (10.59 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The lane's figures equal those of its run in ``repair_layout.rst``.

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
     - pass, 748 shapes on TopMetal2
   * - ``xprop``
     - pass, 308 checks
   * - ``scan-sim-lane``, ``scan-sim-top``
     - pass, 6 and 32 chains
   * - ``shift-ir-lane``, ``shift-ir-top``
     - pass, 0.0188% (0.226 mV) at 12.098 mW and 0.4043% (4.852 mV) at
       84.328 mW
   * - ``hold-buffer-area``
     - pass, lane 715 buffers (2.81%), top 2,627 buffers (5.64%)
   * - ``flat-timing``
     - pass in every mode at both corners: setup +0.017 ns (capture, slow),
       hold +0.035 ns (fast)
   * - ``phase-spacing``
     - pass: least 6.446 ns at the slow corner (phase 3 to 4, flat), 6.602 ns
       from phase 4 to 0; 7.247 ns at the fast corner; each lane in place at
       least 6.541 ns
   * - ``antenna-check``
     - pass: 2 inputs over the ratio of 200 and under 220, worst 210.7 on
       Metal3 at ``u_extent_queue.u_memory.u_macro``; 0 over 220

Hand-off
--------

``make handoff`` inside the run wrote the 50 files of its manifest
(454 MB). ``handoff_excerpts.rst`` is regenerated from it: the top reads setup
+0.081 ns at the slow corner in func and capture and hold +0.035 ns at the
fast corner in every mode; its IR drop is 0.905% (10.856 mV) at 174.046 mW
functional and 0.404% at 84.328 mW in shift.
