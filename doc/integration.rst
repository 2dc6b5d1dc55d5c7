Integration notes
=================

Iona-SPMV is delivered as one hard block, ``iona_spmv``, about 4.98 by
1.58 mm, that contains four copies of the hardened lane partition
``iona_lane``. This document says what the chip needs to provide around it.
The port behaviour is in the interface document, and the build in the plan.

Views
-----

``make handoff`` builds the hand-off views of both levels from their final
(repaired) databases into ``build/handoff/iona_lane`` and
``build/handoff/iona_spmv``. None of them is committed, because every one of
them is generated.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Source
   * - GDS
     - the flow's final stream of each level, the top merged with the lane
   * - LEF
     - ``write_abstract_lef`` on the routed database
   * - Liberty
     - one file per corner (slow, typical, fast), each written in its own
       session with only that corner loaded, from the routed database and its
       extracted parasitics
   * - Netlist
     - the final netlist with scan, clock trees and repair buffers
   * - SPEF
     - per corner, from the routed database
   * - SDC
     - one file per mode, written back by the timer from ``flow/sdc/`` on the
       final layout, so that the port budgets hold the built tree's arrivals

Placement and pins
------------------

The signal ports are on the block's edges by interface: the nonzero stream on
the west edge, the result stream on the east edge, and the host port, register
port, scan ports, clocks and resets at the middle of the north edge. Pins lie
on the 0.48 um grid of Metal2 and Metal4. Signals inside the block use Metal1
to TopMetal1, so you must keep chip routing on those layers out of the block's
outline.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. TopMetal2 straps run north and
south over the whole block and end in TopMetal2 rails along the north and south
edges. Connect each rail at its six taps, three on the north edge and three on
the south edge, at x = 829.92, 2,489.76 and 4,149.60 um. Sign-off feeds the
block there. Keep 5 um between your TopMetal2 lines and the block's rails
where either is wider than 5 um and they run side by side for over 50 um.

The static drop limit of 24 mV is shared between the levels: 7.5 mV to the
lane partition and 16.5 mV to the top, each at 1.25 times the power of the
sustained scatter-add run. The chip's own grid comes on top of these.

Clocks and resets
-----------------

``clk`` (118 MHz) and ``hk_clk`` (25 MHz) are asynchronous to each other, and
the block needs both running while either reset is held. Each reset has a
minimum low time, given in the interface document. ``rst_n`` is sampled on
``clk``, so its first effect comes three ``clk`` edges after it falls.

Test
----

Hold ``scan_mode``, ``scan_en`` and every ``scan_clk`` low in functional use.
The block then works as specified, and every ``scan_out`` is low. In scan mode
the five ``scan_clk`` phases must rise 8 ns apart (at least 6 ns at the flops)
in a 40 ns period, phase 0 first, with ``clk`` and ``hk_clk`` held low during
shift. Capture runs on ``clk`` with the scan clocks held low, and ``scan_en``
must be steady for three ``clk`` cycles before each capture pulse. There are 32
chains: chains 0 to 7 in the top level and six in each lane.
