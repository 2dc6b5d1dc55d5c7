Release 1.0: make signoff from a clean checkout of 39c3c73
==========================================================

Release 1.0 is commit 39c3c73. It was cloned into a new folder, ``build/`` was
linked to an empty folder, and ``make signoff JOBS=8`` ran once, under
``/usr/bin/time``. ``make signoff`` first runs ``make handoff`` (both levels
from the sources to GDS, the repair stage, the views and the hand-off
reports), then ``signoff run`` at both levels and every own check. The run
started at 21:02:59 and ended at 01:00:42 (3:57:42 by ``time``, at most 6.4 GB
resident). It exited 2, because the own check ``phase-spacing`` failed; every
other step passed or, at the top, reported its open items.

Sign-off
--------

The lane, from the run's output::

    SIGNOFF PASS iona_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top::

    OPEN  clocks       22 of 24 items passed, 573 s
            fail port_skew/shift/slow_1p08V_125C/scan_clk0: 1.4585 ns (at most 1.2), ret_data[123]_reg/CLK at 2.41, mean 3.868; 1 of 8 port registers over [open: ...]
            fail port_skew/capture/slow_1p08V_125C/clk: 0.61122 ns (at most 0.5), u_scatter_merge.term[11]_reg/CLK at 4.163, mean 4.774; 176 of 5387 port registers over [open: ...]
    SIGNOFF OPEN iona_spmv (not signed off): 29 passed; open: clocks; not applicable: lock, frozen, rebuilt, faults

Every figure of both reports equals the one of the stage-by-stage runs of
``lane_frozen_rtl.rst`` and ``top_closure.rst``: the clean run rebuilt the same
two databases. Figures from ``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - setup, hold (worst of every mode and corner)
     - +0.258, +0.028 ns
     - +0.208, +0.011 ns
   * - port skew (worst item)
     - 0.333 ns
     - 1.458 ns (shift, open)
   * - clock-pin slew, typical
     - 121.5 ps
     - 141.3 ps
   * - placed cells, cell area
     - 22,713, 436,142 um2
     - 34,092, 723,389 um2
   * - utilization
     - 55.93%
     -
   * - die
     - 1,209.60 x 1,016.82 um
     - 4,979.52 x 1,576.26 um
   * - power, IR drop (functional)
     - 13.76 mW, 0.036% (0.43 mV)
     - 104.48 mW, 0.508% (6.10 mV)

Own checks
----------

All ran after the sign-off runs, each beside its ``-bad`` run, which failed on
its spoiled input as it must:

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
     - pass, 0.025% (0.30 mV) and 0.438% (5.26 mV)
   * - ``hold-buffer-area``
     - pass, 2.59% and 4.63% of the cell area
   * - ``flat-timing``
     - pass: setup +0.211 ns, hold +0.011 ns, capture into the lanes
       +0.580 ns (slow)
   * - ``phase-spacing``
     - **fail**: 5.879 ns from phase 0 to 1 across both levels at the slow
       corner (at least 6.0 ns); the top alone 6.107 ns, each lane at least
       6.999 ns

Hand-off
--------

``make handoff`` inside the run wrote the 48 files of the manifest
(469.5 MB): per level the final database, GDS, LEF, netlist, Liberty and SPEF
per corner, SDC per mode, timing reports of every mode at the slow and fast
corners and IR drop of the functional and shift cases. Its excerpts,
regenerated from this run, equal ``handoff_excerpts.rst``, and the worst paths
of its sign-off runs equal ``top_worst_paths.rst`` and
``lane_worst_paths.rst``. Its IR-drop reports read, for the top, 0.522% at
104.3 mW functional and 0.438% at 90.7 mW in shift; for the lane 0.042% and
0.025%.

The top is released unsigned, with the clocks item and phase spacing open. The
work that followed the release is in ``top_phase_balance.rst``.
