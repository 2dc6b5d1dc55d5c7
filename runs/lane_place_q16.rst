Lane placement at queue depth 16
================================

The first placement of ``iona_lane`` on the full RTL, with bank queues of 16
entries, scan flops and inferred clock gates, through detailed placement at the
slow corner with 5% OCV and 250 ps of setup uncertainty.

Result
------

Placed timing met with margin. The worst setup paths were the scatter SRAM
reads into their data registers, one cell each with 6.91 ns clock-to-output
after derate, so the registers already sit at the macro's pins. The worst
logic paths had +1.46 ns (``lane_id_q[1]`` to the partial FIFO's reservation,
19 cells) and +1.52 ns (issue to the first multiplier stage, 28 cells).

::

    worst slack max 0.97
    tns max 0.00
    clk period_min = 7.50 fmax = 133.31

Hold was not repaired at this stage. The SRAM ``B_DIN`` pins missed hold by up
to 0.21 ns at the fast corner, left for repair after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Synthesis
     - Detailed placement
   * - Instances
     - 18,978
     - 25,200
   * - Flops
     - 4,088
     - 4,088
   * - Clock gates
     - 160
     - 160
   * - Tie cells
     - one per tied pin
     - 4,291
   * - Utilization
     - 50.4% (55.9% with 17.5% growth)
     - 52.7%

Decisions
---------

The instance count was 27% over the plan's 15,000 at synthesis and 68% over at
placement. Two causes were found. Every flop without a reset maps to a kit flop
with ``RESET_B``, tied high by its own tie cell, which adds 4,291 instances.
The tie cells are now shared within the kit's fanout limit of 8. The bank
queues were sized at 16, and the depth was then set to 12 (see the plan's
sizing section).

Not checked in this run: clock tree, routing, and any mode other than
functional.
