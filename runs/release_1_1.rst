Release 1.1: make signoff from a clean checkout of 071d956
==========================================================

Release 1.1 is commit 071d956. It was cloned into a new folder, ``build/`` was
linked to an empty folder, and ``make signoff JOBS=8`` ran once, alone on the
machine, under ``/usr/bin/time``. ``make signoff`` first runs ``make
handoff`` (both levels from the sources to GDS, the repair stage with its
touch-up, the views and the hand-off reports), then the lane's ``signoff
run`` beside every own check, then the top's ``signoff run``, which reads the
lane's. The run started at 08:34:54 and ended at 13:01:23 (4:26:28 by
``time``, at most 6.6 GB resident in one process) and exited 0.

Against the clean run of 8726527 (``signoff_run_8726527.rst``) the sources
differ only in the order of the two sign-off runs in ``make signoff``
(commit 440a09e) and in documents. The flow rebuilt the same databases: the
repair stage's logs read the same steps (first touch-up: 3 nets routed
again, +0.150 ns; second: nothing to do), and every figure below that both
runs judged equals that run's. The top's power with the lanes' own runs and
its DRC verdict are this run's alone: the other run read the lanes' power
from their Liberty and gave no DRC verdict.

Sign-off
--------

From the run's output::

    SIGNOFF PASS iona_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3068 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iona_spmv: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's tree, which has
no lock to compare; ``signoff lock`` in the working tree reads LOCK PASS.
The top's DRC ran the kit's main and extra decks (862 rules) with the lane
as a black box that its own run had passed, and every deck reported no
marker; the 2,048 ``metal1_pin_Offgrid`` items of the 8726527 run, which lay
inside the kit's SRAMs in the lanes, did not come back. Figures from
``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - setup, hold (worst of every mode and corner)
     - +0.258, +0.028 ns
     - +0.150, +0.015 ns
   * - port skew (worst item)
     - 0.333 ns (capture, slow)
     - 0.421 ns (shift, ``scan_clk0``); 0.315 ns in capture
   * - clock-pin slew, typical
     - 121.5 ps
     - 89.0 ps
   * - placed cells, cell area
     - 22,713, 436,142 um2
     - 34,511, 730,461 um2
   * - utilization
     - 55.93%
     -
   * - die
     - 1,209.60 x 1,016.82 um
     - 4,979.52 x 1,576.26 um
   * - wire length
     - 1,434,571 um
     - 4,659,663 um
   * - power, IR drop (functional)
     - 13.76 mW, 0.036% (0.43 mV)
     - 105.3 mW, 0.518% (6.22 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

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
     - pass (lanes, orientations R0, MY, R0, MY, channels, pins, lane
       utilization 55.93%)
   * - ``top-tm2-check``
     - pass
   * - ``xprop``
     - pass, 308 checks
   * - ``scan-sim-lane``, ``scan-sim-top``
     - pass, 6 and 32 chains
   * - ``shift-ir-lane``, ``shift-ir-top``
     - pass, 0.025% (0.297 mV) at 14.18 mW and 0.442% (5.301 mV) at
       90.94 mW
   * - ``hold-buffer-area``
     - pass, lane 691 buffers (2.59%), top 2,377 buffers (5.31%)
   * - ``flat-timing``
     - pass in every mode at both corners: setup +0.150 ns, hold
       +0.015 ns; capture into the lanes +0.909 ns (slow)
   * - ``phase-spacing``
     - pass: least 6.655 ns at the slow corner (phase 0 to 1, top and
       flat), 7.327 ns at the fast corner; each lane at least 7.151 ns

Hand-off
--------

``make handoff`` inside the run wrote the 50 files of its manifest
(471 MB): per level the final database, GDS, LEF, netlist, Liberty and SPEF
per corner, SDC per mode, timing reports of every mode at the slow and fast
corners and IR drop of the functional and shift cases. Its excerpts,
regenerated from this run, equal ``handoff_excerpts.rst``, and the worst
paths of its sign-off runs equal ``top_worst_paths.rst`` and
``lane_worst_paths.rst``. Its IR-drop reports read, for the top, 0.524% at
105.06 mW functional and 0.442% at 90.94 mW in shift; for the lane 0.042%
and 0.025%.

What stays as it was
--------------------

The mutant survivors and the items that were not checked are those of the
verification document and the integration note; this run changed none of
them. The top's mutants check passed with the same two survivors as
before (3 and 21 of the draw).
