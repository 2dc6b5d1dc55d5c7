Lane clock tree rebuilt for power
=================================

Release 1.1's lane tree held 1,317 ``sg13g2_buf_8`` for 3,761 flops, 148 clock
gates and three SRAMs, and drew 4.66 mW of the lane's 13.76 mW
(``power_baseline_1_1.rst``). The tree builder gives every clock gate a tree
of its own. With its default sink cluster diameter of 50 um (``CTS-0029``),
leaves held four flops, and branch buffers drove one or two loads. On the
placed lane of release 1.1, the buffers by fanout were:

=======  ====  ===  ==  ===  ===  ===  ==  =
Fanout   1     2    3   4    5    6    7   8
Buffers  113   268  23  460  145  203  96  9
=======  ====  ===  ==  ===  ===  ===  ==  =

Tree stage trials
-----------------

Each trial rebuilt the tree on release 1.1's placed lane (``3_place.odb`` of
the clean ``make signoff`` of 6f67e35) without timing repair. Power is the
timer's clock group at the slow corner with the clocks' own activity, so it
only ranks the trials. Arrivals are slow-corner ``clk`` arrivals at the
registers on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 18 20

   * - Trial
     - Buffers
     - Clock power
     - Registers from, to
     - Result
   * - release 1.1 settings
     - 1,317 buf_8
     - 5.49 mW
     - 1.89 to 2.63 ns
     - reference
   * - cluster diameter 120 or 150 um, cap derate, leaf buffer size
     - 1,305 to 1,326
     - 4.21 to 5.53 mW
     - 1.89 to 3.47 ns
     - the same topology every time, only sizes change
   * - own leaves of eight, the tree builder on the combiners' nets
     - 589
     - 2.29 mW
     - 1.33 to 3.09 ns
     - a clock gate driving its leaves directly took 0.3 to 1.0 ns
   * - and a buffer beside each gate, depth equal for every register
     - 737
     - 2.43 mW
     - 1.33 to 2.67 ns
     - gates over 64 flops needed a second level, and were late
   * - and gates over 64 flops split, clusters of ungated registers
     - 779
     - 2.91 mW
     - 1.57 to 2.37 ns
     - kept, with the balance below

The kept tree (``flow/common/clock_leaves.tcl``, before the tree builder)
splits each clock gate whose registers number more than 64 into copies of the
gate, and puts a buffer beside each gate and leaves of at most eight flops
below it (``sg13g2_buf_2``). Registers on a phase combiner's own net are
clustered in the same way, each cluster behind a buffer that stands in for a
gate, and each SRAM clock pin gets a chain of three buffers. Every register
then sits three stages below a load of the combiner's net, and the tree
builder buffers only those nets (``-clk_nets``). The first buffer on a
combiner's net must not be a master of the tree builder's list: otherwise the
builder reports ``CTS-0105`` (the net already has a clock buffer) and leaves
the net unbuffered.

``flow/common/clock_balance.tcl`` then sizes the buffers. A buffer whose
registers arrive, on average, more than 50 ps after those of the buffer above
it takes the next size up, and one more than 50 ps before takes the next size
down, in rounds at the slow corner. Splitting gates by span as well as count
doubled the lane's gates to 290 and left the spread as it was, so gates are
split by count alone.

First routed lane
-----------------

The lane was routed and repaired with the kept tree on release 1.1's outline,
and sign-off ran on it with ``--only equiv,structure,slack,clocks,electrical,power``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Own leaves
   * - Clock tree cells
     - 1,317 buf_8, 148 gates, 5 combiners
     - 137 buf_8, 119 buf_4, 501 buf_2, 22 buf_1, 153 gates, 5 combiners
   * - Power (sign-off)
     - 13.76 mW
     - 11.87 mW
   * - Clock power (sign-off)
     - 4.70 mW
     - 2.85 mW
   * - Mean ``clk`` latency, slow
     - 2.310 ns
     - 1.978 ns
   * - Port skew
     - 0.333 ns
     - 0.391 ns
   * - Setup, hold
     - +0.258, +0.028 ns
     - +0.317, +0.053 ns
   * - Clock-pin slew, typical
     - 121.5 ps
     - 200.3 ps on 665 of 3,761 pins (limit 150)
   * - Standard cells
     - 436,142 um2
     - 413,442 um2

Equivalence and structure passed with the split gates. The run failed the
clock-pin slew: leaves of ``sg13g2_buf_2``, some sized down to
``sg13g2_buf_1`` by the balance, were too weak for eight flops spread over a
cluster. The balance now ends with rounds that size up every buffer whose
clock pins see more than 0.18 ns at the slow corner (about 135 ps at the
typical one). In the next build this sized up 250 buffers in its first round.

Outline
-------

The tree, repair and hold cells grew the routed lane's standard cells by
13.7% over the scan netlist's 363,726 um2 (413,442 um2), against 19.9% in
release 1.1. The floorplan rule (``flow/iona_lane/floorplan.py``) and the
lane's floorplan check now take 13.7%. With 56% utilization the rule gives
258 core rows in place of 267: the lane is 1,209.60 by 982.80 um
(1,188,795 um2, was 1,229,945 um2).

Rebuilt lane
------------

The lane was built again on the new outline from the floorplan on, and its
sign-off ran whole with ``--record`` (the figures moved from release 1.1's,
so ``runs/signoff.csv`` now holds these). The first build on the new outline
failed the clock-pin slew on one pin (154.0 ps at the typical corner): a leaf
of the ungated cluster of phase 3 reached from 113 um east to 522 um west of
its buffer. Leaves that span more than 400 um are now halved, and the second
build passed:

::

    PASS  clocks       18 of 18 items passed, 638 s
    SIGNOFF PASS iona_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Rebuilt lane
   * - Outline
     - 1,209.60 x 1,016.82 um
     - 1,209.60 x 982.80 um
   * - Utilization
     - 55.93%
     - 56.07%
   * - Placed cells
     - 22,713
     - 22,014
   * - Clock tree cells
     - 1,317 buf_8, 148 gates, 5 combiners
     - 108 buf_8, 351 buf_4, 296 buf_2, 18 buf_1, 153 gates, 5 combiners
   * - Power (sign-off)
     - 13.76 mW
     - 11.55 mW
   * - Clock power (sign-off)
     - 4.70 mW
     - 2.54 mW
   * - Mean ``clk`` latency, slow (sign-off)
     - 2.310 ns
     - 1.905 ns
   * - Port skew
     - 0.333 ns
     - 0.369 ns
   * - Clock-pin slew, typical
     - 121.5 ps
     - 129.0 ps
   * - Setup, hold
     - +0.258, +0.028 ns
     - +0.921, +0.042 ns
   * - IR drop, functional
     - 0.036%
     - 0.037%

The scan shift simulation of the lane's six chains and its shift IR drop
passed on the rebuilt lane. The mean late arrivals that the lane's views carry
for the top are 1.859 ns for ``clk`` and 1.856, 1.742, 1.606, 2.011 and
1.956 ns for ``scan_clk[0]`` to ``[4]``, against 2.433, 2.000, 1.627, 1.656,
2.305 and 2.317 ns in release 1.1: ``scan_clk[1]`` arrives 0.115 ns later than
before, the others earlier.
