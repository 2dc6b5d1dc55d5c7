Top: setup after the final routing, and the touch-up
=====================================================

The trial of the phase balance and clock tune (``top_phase_balance.rst``)
ended with one setup miss at sign-off, ``u_result_queue.ends_reserved[2]`` to
``u_row_reduce.g_receive[0].head[24]``, -0.202 ns at the slow corner in func
and capture, where the repair stage's last setup repair had read +0.305 ns
before it routed the block again. This record finds the cause, records one
fix that failed, and the one that the flow now runs.

Cause
-----

The first guess was that nets whose pins the first repair session changed kept
parasitics extracted for their old pins in the later sessions. A replay of the
last session's start on that trial's database (``eco_shift.odb``, with the
first session's extraction read as the session reads it) timed the path at
+0.36 ns. Its stages against sign-off's report of the same path:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path (slow corner)
     - Replay
     - Sign-off
     - Difference
   * - launch clock (phase 4)
     - 5.48 ns
     - 5.451 ns
     - -0.03
   * - ``_27218_`` to ``place20001``, five long nets
     - 2.07 ns
     - 2.406 ns
     - +0.34
   * - ``_27695_`` to the D pin
     - 3.24 ns
     - 3.354 ns
     - +0.11
   * - capture clock (phase 1, through a clock gate)
     - 4.68 ns
     - 4.627 ns
     - -0.05

None of the nets on the path had new pins: they were routed again with more
capacitance. Their extracted capacitance, from the first session's extraction
and from the same extraction after the final routing (nominal rules):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net (driver)
     - First routing
     - Routed again
   * - ``net23460`` (``place23464``)
     - 71.7 fF
     - 131.3 fF
   * - ``net20412`` (``place20416``)
     - 59.8 fF
     - 107.4 fF
   * - ``net19997`` (``place20001``)
     - 125.2 fF
     - 170.0 fF
   * - ``net19193`` (``place19197``)
     - 81.8 fF
     - 96.4 fF

Over the whole block the total is unchanged (31,887 nets with the same pins:
849.57 pF before, 849.82 pF after), but single nets move both ways. Of the
9,422 nets over 20 fF, the median ratio is 0.998, the 90th percentile 1.222
and the 99th 1.580; 554 nets grew by more than 30% and 650 shrank by more than
23%. A path of several long nets can therefore lose half a nanosecond when the
stage routes every net again, whatever margin its last repair leaves, and the
two trials before read the same endpoint at -0.035 and +0.038 ns.

A fix that failed
-----------------

The later sessions were made to leave every net whose pins or pin locations
had changed since the extraction out of the SPEF that they read, so that the
placement estimate would time them. In the shift hold session 1,290 of 1,603
such nets were left out; the worst hold then read -0.87 ns, and the repair
stopped at -0.248 ns without inserting a buffer. The replay showed why: the
nets left out carried no wire at all (``place19197``'s net, 110 fF at
sign-off, read 0 fF), since a placement estimate made after ``read_spef``
does not reach them, and the changed nets include the clock nets that the
tune cut. The trial was stopped and the change taken out.

The touch-up
------------

The repair stage now ends with a touch-up on the routed database
(``flow/common/eco_touchup.tcl``, up to two sessions). Each reads the
parasitics that the previous session extracted from the same wires, so it
times the block as sign-off does. Below 0.1 ns of setup it resizes and swaps
pins on the failing paths (no new cells), repairs any hold miss, legalizes
with every other cell locked, takes the wires off every net whose pins,
instance locations, orientations or masters changed, and routes only those
with the global router's incremental mode and the detailed router, then
places fill, extracts and reports. At or over 0.1 ns it leaves the database
alone.

An incremental touch-up had been tried before and stopped in the detailed
router on jogs that it read back (DRT-1010). That run started from a
database written after extraction, which drops the router's patches from the
wires. The touch-up starts from ``6_1_fill.odb``, which the routing session
writes before it extracts.

Its first run, on that trial's routed database (``touchtest``, 4 threads, 7
minutes; that run compared pins and instance locations only, and the flow
now compares orientations and masters as well):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Figure
   * - setup on the routing session's extraction
     - -0.20 ns, 1 endpoint
   * - sizing and pin swaps (``sizeup,swap``)
     - 2 cells resized up, +0.120 ns estimated
   * - nets routed again
     - 5; the detailed router went from 5 violations to 0 in three
       iterations; no antenna violation
   * - setup, hold after extraction
     - +0.04, +0.01 ns

The whole stage on the top's routed database
--------------------------------------------

``make top-eco TOP_ECO_VARIANT=phc_eco7`` ran the whole repair stage of the
head's flow on the same routed database as the earlier trials (``phc``), then
``signoff run --only slack,clocks,electrical`` and the flat checks
(``make phase-spacing flat-timing``) on its final database:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Figure
   * - functional hold repair, with the inputs' margin of 0.15 ns
     - 275 endpoints under their margins at first; with the shift hold
       repair, the final netlist holds 215 more delay cells than the routed
       database before the stage (2,379 against 2,164), against 66 more in
       the trial before (the resizer's summary line reads 8: its table's
       count fell from 196 to 4 between two rows, and was not read further)
   * - routing every net again, extracted
     - setup +0.01 ns, hold +0.02 ns
   * - touch-up, round 1
     - 1 cell resized (``u_conflict.held_need[31]`` path), +0.156 ns
       estimated; 3 nets routed again, 65 violations to 0 in three
       iterations; setup +0.15 ns, hold +0.02 ns after extraction
   * - touch-up, round 2
     - setup 0.150 ns is over the margin: the database stays as routed
   * - ``signoff``: slack, electrical, clocks
     - PASS, PASS, PASS (57, 28 and 24 items); setup +0.150 ns, hold
       +0.015 ns
   * - flat phase spacing (slow, fast)
     - 6.655 ns, 7.327 ns: PASS
   * - flat timing, every mode at both corners
     - PASS; worst setup +0.150 ns (func and capture, slow), worst hold
       +0.015 ns (func and capture, fast)

The clean ``make signoff`` of commit 8726527 rebuilt the same database and
read the same figures in its repair stage and at sign-off
(``signoff_run_8726527.rst``).
