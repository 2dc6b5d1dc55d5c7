Lane routed at queue depth 12
=============================

The lane taken from synthesis to GDS at queue depth 12, with shared tie cells,
five phase clock trees, routing on Metal2 to Metal5, fill cells and abstract
views for the top.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Synthesis
     - Placement
     - Routed
   * - Instances
     - 18,105
     - 20,484
     - 22,521 standard cells
   * - Utilization
     - 50.0%
     - 52.3%
     - 55.7%

The outline came out at 1,209.6 by 1,016.82 um (2,520 pitches by 269 rows),
from the scan netlist at 56% with 20% growth, since growth measured from the
scan netlist to the routed lane was 19%. The lane has 3,761 flops in six chains
of 626 or 627, and 148 clock gates. Tie cells were 4,121 from the floorplan
step and 523 after sharing within the fanout limit of 8.

Global route had no overflow. Detailed routing ended clean after three rounds
(13,202, 6,502, 3, then 0 violations), with 22 antenna diodes. Hold buffers are
531 cells, 2.0% of cell area.

Routed slack in ns, one corner per session:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow setup / hold
     - Fast setup / hold
     - Worst miss
   * - func
     - +0.553 / -0.001
     - +2.870 / -0.069
     - x queue entry into the x bank SRAM input, hold
   * - shift
     - +21.9 / -0.085
     - +23.1 / -0.077
     - ``scan_in`` into ``part_credit_q``, hold
   * - capture
     - -0.264 / -0.001
     - +2.583 / -0.069
     - ``rst_n`` through the reset bypass mux, setup

The five phase trees have mean latencies within 0.208 ns of each other at the
slow corner and 0.085 ns at the fast corner, and every SRAM clock pin is within
0.14 ns of its phase mean.

Diagnosis
---------

The tree builder's default ``buf_16`` made a 53,000 um2 tree; ``buf_4`` alone
doubled the skew, so the tree uses ``buf_2``, ``buf_4`` and ``buf_8``
(27,550 um2). Detailed routing stuck at two shorts beside a sink pin on a
trunk net that carried the tree's double-spacing rule; the rule is removed
after the tree, and routing then ended clean.

The remaining misses have three causes. Hold was repaired with a 0.03 ns
margin on placement estimates, which extraction then took away. The flow's
constraints drop hold from ``scan_in`` while the shift constraints check it,
so the flow never repaired those paths. Hold repair put a delay cell on
``rst_n`` in functional mode, where the reset bypass mux is not timed, and the
capture bound of 4.2 ns then failed. Eleven input-buffer nets had bracketed
names that did not match the parasitics file.

Fix that followed: a larger hold margin, no hold buffers on ``rst_n``, hold
repair of the ``scan_in`` paths, and buffer names without brackets.
