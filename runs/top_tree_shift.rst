Top clock tree in shift mode and after the tree
===============================================

The first sign-off timing run on the routed top (its tree built on the lane's
views of commit a358620) failed in every mode::

    FAIL  slack  hold/shift/slow_1p08V_125C: -1.5342 ns, u_reg_if.core_ack_synced_reg/Q to extent_full_reg/SCD
          setup/func/slow_1p08V_125C: -0.40736 ns, busy_reg/Q to _27948_/GATE
          hold/func/slow_1p08V_125C: -0.22362 ns, u_row_reduce.g_receive[2].entry[239]_reg/Q to u_reg_if.ops_done[20]_reg/SCD
    FAIL  clocks  port_skew/capture/slow_1p08V_125C/clk: 0.67997 ns (at most 0.5); 178 of 5387 port registers over
          slew/func/typ_1p20V_25C: 273.1 ps (at most 150); 22 of 5483 pins over
    FAIL  electrical  fanout: 5 pins over; worst clkbuf_0__13663_/X 16 (at most 8)

The shift hold miss came from the housekeeping tree. It shares
``scan_clk[0]`` with phase 0's core tree, but in functional mode it belongs to
``hk_clk``, so the tree builder never balanced it against the core trees,
which carry 1.2 ns of delay buffers to meet the lanes' clock latency. The
runs below were judged after the tree with ``make top-stage-modes`` (placement
parasitics, one corner per session).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Change
     - Shift hold, slow / fast
     - Func setup, slow
     - Beyond 0.5 ns of the mean, capture slow
   * - none (tree of the failing run)
     - -2.035 / -1.421
     - -0.029
     - 43
   * - housekeeping delay, matched from the combiners
     - -0.518 / -0.509
     - +0.100
     - 43
   * - matched from the ``scan_clk[0]`` port
     - -0.015 / -0.294
     - +0.052
     - 32
   * - housekeeping flops stitched last in phase 0
     - +0.033 / -0.068
     - +0.056
     - 33

The last row's fast miss is a functional path from a lane into the top within
one phase, which the routed-database repair does not see, because it repairs
in functional mode.

The lane was then rebuilt (its die grew by one row), and the top's floorplan
and placement with it. The tree-stage repair of that placement stopped at
-2.12 ns: setup repair had strung 45 ``rebuffer`` cells behind an
``o21ai_1`` on the stream intake's position logic. Without rebuffering it
stopped at -1.97 ns, on a clock gate enable that ran 630 um behind that gate.
A ``repair_design`` ahead of the timing repair fixed 35 slew faults, that one
among them, and left -0.28 ns on the same enable. The paths from the nine
registers behind that gate had 3.4 ns to spare, so the routed-database repair
may delay the gate's clock (three buffers gave +0.085 ns on the tree-stage
database). In the routed flow report the worst setup was -0.22 ns on a
conflict-unit path and the worst hold -0.07 ns, and the routed-database repair
took setup to +0.073 ns on nominal parasitics with three sized cells and one
pin swap, and added 38 hold buffers.

The scan clock nets, which the functional constraints hold at 0, are now
buffered in a repair of their own with every other net held. A first version
freed them for a whole-design ``repair_design``, which buffered the phase
clock nets behind the combiners as if they were signal nets.
