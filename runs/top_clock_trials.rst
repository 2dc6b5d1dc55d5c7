Top clock tree trials for power
===============================

Release 1.1's top drew 30.06 mW in its clock trees, 59.8% of its own
50.23 mW (``power_baseline_1_1.rst``). The tree builder ran with its default
buffer list, so it chose ``sg13g2_buf_16`` for the root and the sinks (2,482
of the 2,904 clock-tree cells), with a repeater every 100 um and leaf clusters
of at most 50 um across.

Three trees were built on the top's placed database of the clean ``make
signoff`` of 6f67e35 (release 1.1's sources), each through the whole tree
stage: the tree, ``clock_balance.tcl``, the phase balance, the early-register
delays and the timing repair of ``post_cts.tcl``. Clock power is the timer's
clock group at the slow corner with the clocks' own activity, read the same
way on release 1.1's tree-stage database, so it ranks the trees and is not a
sign-off figure. Slack is the tree stage's own, on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 22 11 19 10 10

   * - Tree
     - Clock-tree cells
     - Clock power
     - Phase spread, slow
     - Setup
     - Hold
   * - release 1.1: ``sg13g2_buf_16``, 100 um, 50 um clusters
     - 2,482 buf_16, 180 buf_8, 78 buf_4, 112 gates
     - 19.1 mW
     - 0.25 to 0.75 ns
     - -0.68
     - +0.10
   * - A: planned trunk, own leaves below each gate (as in the lane)
     - 2,587 buf_4, 1,014 buf_2, 297 buf_8, 147 buf_1, 356 gates
     - 9.3 mW
     - 0.58 to 1.80 ns
     - -1.03
     - -0.26
   * - B: ``sg13g2_buf_4`` and ``buf_8``, 300 um, 100 um clusters
     - 1,766 buf_8, 132 buf_4, 32 buf_16, 112 gates
     - 9.5 mW
     - 0.39 to 0.76 ns
     - -0.70
     - +0.10
   * - C: planned trunk, then B below it
     - 2,015 buf_8, 1,415 buf_4, 27 buf_16, 112 gates
     - not read
     - 0.48 to 1.67 ns
     - -0.60
     - -0.14

B goes into the flow (``flow/iona_spmv/config.mk``). Its 32 ``sg13g2_buf_16``
are the placement's repeaters on the long clock nets before the tree, not the
tree builder's.

The planned trunk (A and C) ran from the ``clk`` pin south to a run 20 um
above the lanes, then west and east to a node between each pair of lanes,
with a ``sg13g2_buf_8`` every 400 um, equal branches from each node to its
two lanes' ``clk`` pins, and a branch from the nearest trunk point to each
phase combiner: 27 buffers. It failed for two reasons.

* With the trunk built, the tree builder must be kept off its nets. Given
  the combiners' nets with ``-clk_nets`` (A), the builder found 3 sinks on
  phase 0's net, copied the combiner (``clone_1_g_phase[0].u_clock.u_cell``),
  moved the other 82 loads to the copy and left its net unbuffered, so 822
  registers of phase 0 came out up to 3 ns late. A second
  ``clock_tree_synthesis`` on the copy's net stops with ``CTS-0065``. Left to
  find its roots itself (C), the builder skips the trunk's nets
  (``CTS-0105``) and builds each combiner's macro and register trees apart.
  It then no longer balances them against each other, which it does only
  below a root of its own, and the phases spread up to 1.67 ns.
* The early-register step then put delay on 375 (C) to 332 (A) leaf nets,
  against 19 in release 1.1, and the setup repair could not close the tree
  stage.

The lane's leaves (A) cut the clock power no further than B at the top,
because the top's gates drive registers spread along the strip: split into
clusters of 300 um, its 112 gates became 356.

No routed database of A or C was built.

Build with B on the rebuilt lane
--------------------------------

The top was then built with B, stage by stage, on the views of the first lane
built on the new outline (``lane_clock_leaves.rst``), with the head's flow at
commit 5c17825. Global and detailed routing ended with no overflow and no
violations. The repair stage stopped in its routing on one antenna violation
at a lane input (``antenna_release_1_1.rst``), so the figures below come from
the routed database before that stage, with the nets renamed as that stage
would (``eco_names.tcl``) so that sign-off's power check could read it. The
repair stage's clock tune, which lines the phases and the lanes up on the
extracted wires, and its timing repair did not run on it.

Sign-off's power on the workload, split by ``make power-classes``:

::

    top    clock tree                                   2,143      15.21       43.3%
    top    flops                                        5,483      11.38       32.4%
    top    SRAMs                                        2          2.78        7.9%
    top    data buffers                                 7,185      4.45        12.7%
    top    logic and hold cells                         15,430     1.28        3.7%
    top    total (own)                                  152,425    35.10       100.0%
    top    partitions (lane power from the lane's run)  4          46.21
    top    own and partitions                           152,429    81.31

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - B, before the repair stage
     - Target
   * - Top's own power
     - 50.23 mW
     - 35.10 mW
     - at most 36 mW
   * - Top's clock tree (by class)
     - 30.06 mW
     - 15.21 mW
     - at most 15 mW
   * - Block (top's sign-off figure)
     - 105.28 mW
     - 81.31 mW
     - at most 87.2 mW
   * - Clock-tree cells
     - 2,482 buf_16, 180 buf_8, 123 buf_4, 112 gates
     - 1,834 buf_8, 146 buf_4, 28 buf_16, 112 gates
     -
   * - Mean ``clk`` arrival, slow (sign-off's figure, midway between early
       and late)
     - 5.114 ns
     - 4.402 ns
     - 4.44 ns of late arrival (``doc/plan.rst``); the repair stage read
       4.74 ns late on extracted wires
   * - Clock-pin slew, typical
     - 89.0 ps
     - 110.8 ps
     - at most 150 ps

The same run failed slack (hold down to -0.737 ns in shift, setup -0.022 ns)
and port skew in capture (0.817 ns at the slow corner on 59 of 5,387
registers), which the repair stage's clock tune and repair address in the
release flow; they were not run here. The top's clock tree misses its target
by 0.21 mW in this first attempt, and the repair stage adds its clock-tune
buffers to it.

Leaf clusters of B
------------------

On the tree-stage database of the top built on the final lane views (the
head's flow at commit fecddb2, ``build/`` of this machine), the timer's clock
group at the slow corner, split by whether a cell drives a register or SRAM
clock pin itself (a leaf) or only other tree cells (upper), reads:

::

    leaf  sg13g2_buf_8    1,181 cells  4.257 mW
    leaf  sg13g2_buf_4       68 cells  0.349 mW
    leaf  sg13g2_buf_2        5 cells  0.027 mW
    upper sg13g2_buf_8      616 cells  4.052 mW
    upper sg13g2_buf_4       68 cells  0.281 mW
    upper sg13g2_slgcp_1    112 cells  0.263 mW
    upper sg13g2_buf_16      31 cells  0.113 mW
    upper others             13 cells  0.069 mW
    total                 2,094 cells  9.411 mW

The 1,254 leaves serve about 5,600 clock pins, 4.5 each against the
fanout limit of 8. A leaf ``sg13g2_buf_4`` draws as much internal power as a
``sg13g2_buf_8`` here (about 2.0 uW each at the slow corner), so smaller
leaves save little, and fewer leaves would save about 1.9 uW for each one
that goes. The same tree stage with leaf clusters of 150 um and 200 um
across (``CTS_CLUSTER_DIAMETER``, each one run of the stage on the same placed
database) gave 1,249 and 1,255 leaves, 9.48 and 9.76 mW, and setup -0.42 and
-0.40 ns against B's figures, so the cluster diameter does not bound the
leaves' fill. Each of the 112 clock gates gets a tree of its own, and the
registers of one gate are spread along the strip, so most gates' last
clusters are part-filled. These two runs did not go into the flow.
