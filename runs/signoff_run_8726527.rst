Clean make signoff of 8726527
=============================

Commit 8726527 (the phase balance, the clock tune, the inputs' hold margin
and the touch-up in the top's repair stage) was cloned into a new folder,
``build/`` was linked to an empty folder, and ``make signoff JOBS=8`` ran
once, under ``/usr/bin/time``, from 03:49:56. A second clean run of the same
flow, from c04d9a7, had started an hour earlier; its clone was fast-forwarded
to 8726527 (which changes only ``signoff/pending`` and documents) before it
reached its sign-off step. The two runs shared the machine, and their
databases gave the same figures in every check that both ran.

Outcome
-------

The lane partition passes its whole run::

    SIGNOFF PASS iona_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top passed 26 checks, among them slack, clocks, electrical, routing,
antenna, power, ir, sdc, constrained and exceptions, and failed four, none of
them on the design's timing or clocks. From the earlier run's output::

    FAIL  levels       fail iona_lane: no run of its own has judged this GDS
    FAIL  record       fail excepted_endpoints: 26758, recorded as 26720 (within 0.02)
                       fail power_mw: 50.23, recorded as 104.48 (within 2.09)
    ERROR lvs          error inside/iona_lane: nothing shows that this macro is clean
    ERROR drc          error run: klayout exited with -9: no output (extra4.log)
    SIGNOFF FAIL iona_spmv (not signed off): 26 passed; failed: drc, lvs, levels, record

Causes:

* ``levels``, ``lvs`` and the power figure: ``make signoff`` started the two
  levels' sign-off runs together, and the top's run reads the lane's run
  (the lane's GDS must have passed a run of its own, and the lanes' power is
  that run's). The lane's run had not ended when the top's read it, so the
  power check counted the lanes at what their Liberty states (50.23 mW
  against 105.28 mW with the lanes' own runs, as in the trial). ``make
  signoff`` now starts the top's run after the lane's run (commit 440a09e).
* ``excepted_endpoints``: the endpoints that exceptions cover rose by 38 and
  the timed endpoints by 19. Every new endpoint is the pin of an antenna
  diode (``sg13g2_antennanp``) that the router's antenna repair placed; the
  sets of other endpoints are the same in count in every mode (14,011 in
  func, 13,916 in shift and 19,616 in capture at the slow corner, in this run
  and in release 1.0), and the diodes differ because the repair stage routes
  the block again. The figure was recorded anew (below).
* ``drc``: in the earlier run, one of the kit's extra decks was killed
  (exit -9) while both runs' DRC decks ran at once; the decks take 5 to 8 GB
  each. In this run the session ended while one deck (``extra3``) still ran,
  so the top's run gave no verdict. Of the decks that had ended, ``front``,
  ``wells`` and extras 1, 2, 4 and 5 reported no item; ``back`` reported
  2,048 items, all ``metal1_pin_Offgrid``. Read afterwards, from the run's
  ``drc/back.lyrdb`` and ``drc/checked.gds``: every item is a corner of a
  Metal1 pin shape (``VDD!``, 0.6 um wide) in the cell
  ``RM_IHPSG13_1P_BLDRV`` of the kit's ``RM_IHPSG13_1P_512x16_c2_bm_bist``
  SRAM, two of which sit in each lane. In the SRAM's own frame 64 of its
  16,369 Metal1 pin shapes lie 1 or 4 nm off the 5 nm grid; 8 SRAMs x 64
  shapes x 4 corners = 2,048. They are the kit's drawing, not the flow's.
  They showed up because the lane's run had not ended: with no run of the
  lane to find, ``signoff`` checked the lane's GDS whole at the top, the
  SRAMs inside it included (its ``checked.gds`` holds the cell ``iona_lane``
  with 279,884 instances), whereas in release 1.0, whose lane run had ended,
  the lane was a checked black box and ``checked.gds`` holds no cell
  ``iona_lane`` at all. At the lane level the kit's SRAMs are black boxes
  too (no SRAM cell in the lane's ``checked.gds``). With the top's run after
  the lane's (commit 440a09e), the markers are not expected, and the next
  whole run shows whether that holds.

Figures of the top's run (``report.json``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Top
   * - setup, hold (worst of every mode and corner)
     - +0.150, +0.015 ns
   * - port skew, capture and shift ``scan_clk0`` (slow)
     - 0.315, 0.421 ns
   * - clock-pin slew, typical
     - 89.0 ps
   * - placed cells, cell area
     - 34,511, 730,461 um2
   * - wire length
     - 4,659,663 um
   * - power, IR drop (lanes read from their Liberty, see above)
     - 50.23 mW, 0.308% (3.69 mV); not comparable with release 1.0

The lane's figures equal release 1.0's (its sources and flow did not change):
setup +0.258 ns, hold +0.028 ns, 22,713 cells, 436,142 um2, 13.76 mW.

Own checks
----------

Every own check passed, each beside its ``-bad`` run, which failed on its
spoiled input as it must:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``lane-check``, ``top-floorplan-check``, ``top-tm2-check``
     - pass
   * - ``xprop``
     - pass
   * - ``scan-sim-lane``, ``scan-sim-top``
     - pass, 6 and 32 chains
   * - ``shift-ir-lane``, ``shift-ir-top``
     - pass, 0.025% (0.297 mV) at 14.18 mW, and 0.442% (5.301 mV) at
       90.94 mW
   * - ``hold-buffer-area``
     - pass, lane 691 buffers (2.59%), top 2,377 buffers (38,815 um2 of
       730,461 um2, 5.31%)
   * - ``flat-timing``
     - pass: setup +0.150 ns, hold +0.015 ns; capture into the lanes
       +0.909 ns (slow)
   * - ``phase-spacing``
     - pass: least 6.655 ns at the slow corner (phase 0 to 1, top and flat),
       7.327 ns at the fast corner; each lane at least 7.151 ns

The failed checks again
-----------------------

With the lane's run in place, the top's failed checks ran again on the same
database, from a clone of 440a09e: ``signoff run signoff/iona_spmv.toml
--only lvs,levels,power,exceptions,constrained,record --record``. Its output::

    PASS  power        4 of 4 items passed, 307 s
            note: each iona_lane counts with the 13.76 mW of its own run
    PASS  lvs          11 of 11 items passed, 554 s
            note: black boxes, not checked inside: iona_lane (passed in .../signoff/iona_lane/report.json)
    PASS  exceptions   3 of 3 items passed, 653 s
    PASS  constrained  26 of 26 items passed, 655 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       6 figures were written to runs/signoff.csv, not compared
    figures: power_mw=105.28 timed_endpoints=47667 exceptions=28 excepted_endpoints=26758 max_delays_ns=73.88 multicycles=5

The new figures are committed in ``runs/signoff.csv`` (power 104.482 to
105.278 mW, timed endpoints 47,648 to 47,667, excepted endpoints 26,720 to
26,758). Every other check of the top has passed on this database, in two runs, not
in one; DRC is open (above), and a whole run of the top with the lane's run in
place has not been made.

The top's repair stage
----------------------

From the stage's logs: the functional repair resized 40 cells, swapped pins on
17 and left 4 clock-gate enables under its 0.35 ns margin (-0.035 ns), which
the clock-gate skew then delayed; the functional hold repair, with the
inputs' margin of 0.15 ns, found 275 endpoints under their margins; the last
setup repair read +0.13 ns and resized 2 cells. Routing every net again left
setup at +0.01 ns and hold at +0.02 ns on the stage's own extraction. The
first touch-up resized 1 cell, routed 3 nets again (65 router violations to
0) and read +0.15 ns; the second found nothing to do. These are the figures
of the trial in ``top_touchup.rst``, step for step.
