Lane on the frozen RTL, with its share of the scan_en window
=============================================================

The lane was rebuilt from the frozen RTL (commit cf97c0f), so that the routed
lane and a clean ``make signoff`` come from the same sources. Its capture
constraints now give ``scan_en`` an input delay of 18.5 ns against the lane's
mean clock arrival, in place of 16.0 ns. The tester's three-cycle window is
shared between the levels: the top takes 2.5 ns of it to bring the edge to the
lane pins, and the lane keeps 6.91 ns (see the plan's budgets).

Cause
-----

Flat timing across both levels had failed capture setup by 0.467 ns at the
slow corner, from ``scan_en`` into a lane clock gate (``u_lane0/_27711_/SCE``).
The top's fanout tree took 2.6 ns to the lane pin through seven weak buffers,
and the lane's own tree of ``sg13g2_buf_1`` cells took 4.7 ns more. Each level
had been timed against the whole window.

::

    16.000   20.848 ^ input external delay
     0.471   23.330 ^ place24118/X (sg13g2_buf_2)
     0.240   23.800 ^ u_lane0/input4318/X (sg13g2_buf_1)
     0.729   28.534 ^ u_lane0/fanout12931/X (sg13g2_buf_1)
    -0.467   slack (VIOLATED)

Synthesis of the frozen RTL gives 18,115 cells against 18,237, so the lane's
sizing rule gave it one row less: 1,209.60 x 1,016.82 um (1,229,945 um2),
under the outline goal of 1,234,518 um2.

Result
------

Whole ``signoff run signoff/iona_lane.toml -j 6 --record``:

::

    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       18 of 18 items passed
    PASS  drc          3 of 3 items passed, 726 s
    PASS  goals        1 of 1 items passed
    figures: synth_cells=18115 die_area_um2=1.2299e+06 core_area_um2=1.2111e+06 cell_area_um2=4.3614e+05
      power_mw=13.762 period_ns=8.47 setup_slack_ns=0.2577 hold_slack_ns=0.027618
    SIGNOFF PASS iona_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - +0.761 / +0.148
     - +2.300 / +0.080
     - +2.907 / +0.028
   * - shift
     - +21.930 / +0.214
     - +22.672 / +0.120
     - +23.063 / +0.050
   * - capture
     - +0.258 / +0.148
     - +2.208 / +0.080
     - +2.907 / +0.028

The worst capture path is now ``scan_en`` into the same clock gate, with
+0.258 ns against the lane's share. The worst path of every mode and
corner is in ``lane_worst_paths.rst``.
