Antenna ratios across the lane edge in release 1.1
==================================================

The top places the four lanes (``u_lane0`` to ``u_lane3``) along its south
edge, with their crossbar pins on the north edge, and its logic strip above
them. The lane abstract carries no antenna values, so ``check_antennas`` in
the top's flow and in sign-off sees no gate behind a lane input. The top's
``antenna_cells.tcl`` therefore puts one ``sg13g2_antennanp`` beside each lane
input and beside each top gate that a lane drives. The kit's
``antenna.drc`` accepts every net that has any diffusion on it, so it cannot
show whether those diodes protect the wire where it matters. The stricter
copy of the deck in ``signoff help closing`` (section ihp-sg13g2) counts a
layer's area on a gate unless a diode joins that gate's net through that
layer or a lower one, which is the rule of the kit's ratio of 200. A ratio
up to 220 may stand.

You run it with ``make antenna-check``. It builds the strict deck from the
kit's ``antenna.drc`` at run time, runs it on the top's merged final GDS
(``$(TOP_ECO_RESULTS)/6_final.gds``) with two threads, lists every cell
input over 200 with its ratio, layer, position and the lane copy or top cell
that holds it (``build/checks/antenna/iona_spmv/antenna.tsv``), and fails on
a ratio over 220, a missing or unreadable report, or a report without the
deck's ratio categories. ``make antenna-check-bad`` shows it failing on a
small generated layout.

Run
---

The check ran on the merged top GDS of release 1.1, the clean ``make
signoff`` of commit 071d956 (``release_1_1.rst``), with the lane's and the
top's routed databases of the same run beside it. That run predates the
check, so this is its first verdict on that GDS. ``make antenna-check``, with
``TOP_ECO_RESULTS`` set to that run's ``eco`` results, took
14 minutes 31 seconds, 14.5 of them in the deck, with one core busy although
two threads were allowed, and at most 3.0 GB. A first run of the same deck
outside make took 13.8 minutes.

::

    antenna_check: 88 report items, 16 transistor gates over a ratio limit
    FAIL antenna_check: ratio 247.2 from Metal2 at x 3833.555 y 1029.175 um in u_lane3 (u_lane3/hold13677) is over the allowed 220
    FAIL antenna_check: ratio 225.8 from Metal2 at x 3267.965 y 1040.535 um in u_lane2 (u_lane2/input4357) is over the allowed 220
    FAIL antenna_check: ratio 223.9 from Metal2 at x 3605.485 y 1029.175 um in u_lane2 (u_lane2/hold13677) is over the allowed 220
    antenna_check: 8 cell inputs over their limit, 3 failures, worst ratio 247.2
    ANTENNA FAIL antenna_check

The report items are the n and p transistors of eight cell inputs, each
listed once for its layer and every layer above. A position is the centre
of the lower transistor's gate. No via, poly or contact rule fired.

.. list-table::
   :header-rows: 1
   :widths: 9 10 14 10 30 27

   * - Ratio
     - Layer
     - x, y (um)
     - Level
     - Cell input
     - Net at the top
   * - 247.2
     - Metal2
     - 3,833.6, 1,029.2
     - u_lane3
     - ``hold13677/A`` (dlygate4sd3_1)
     - ``sreq_value[254]`` to pin ``sreq_value[26]``
   * - 225.8
     - Metal2
     - 3,268.0, 1,040.5
     - u_lane2
     - ``input4357/A`` (buf_1)
     - ``slot_weight[36]`` to pin ``slot_weight[4]``
   * - 223.9
     - Metal2
     - 3,605.5, 1,029.2
     - u_lane2
     - ``hold13677/A`` (dlygate4sd3_1)
     - ``sreq_value[178]`` to pin ``sreq_value[26]``
   * - 202.6
     - Metal4
     - 1,146.9, 1,040.3
     - u_lane0
     - ``hold13670/A`` (dlygate4sd3_1)
     - ``sreq_value[25]`` to pin ``sreq_value[25]``
   * - 201.7
     - Metal2
     - 3,450.9, 1,176.6
     - top
     - ``hold25435/A`` (dlygate4sd3_1)
     - ``net23822`` (``place23826`` to row-reduce registers)
   * - 201.1
     - Metal3
     - 2,395.9, 1,490.1
     - top
     - ``hold27784/A`` (dlygate4sd3_1)
     - port ``host_data[34]``
   * - 200.7
     - Metal2
     - 3,953.1, 1,025.2
     - u_lane3
     - ``hold13772/A`` (dlygate4sd3_1)
     - ``net21478`` to pin ``sreq_addr[19]``
   * - 200.0
     - Metal3
     - 2,316.2, 1,535.5
     - top
     - ``hold27772/A`` (dlygate4sd3_1)
     - port ``host_data[13]``

Cause
-----

Each net was read from the routed databases (``eco/6_final.odb`` of both
levels) by decoding the wires of the top's net and the lane's net and
joining them at the pin. For every layer, the partial net that reaches the
gate through that layer and the ones below it was formed, and its area on
that layer was counted unless a diode or a driver's output lies in it. This
model gives 242.0, 224.3 and 218.7 for the three nets over 220, and 195.5
for both lane nets near 200. The deck reads 1 to 4% more, because it also
counts line ends and via landings.

.. list-table::
   :header-rows: 1
   :widths: 17 8 22 20 17 16

   * - Lane input
     - Pin
     - Top route, pin to driver
     - Diode cell, from the pin (x, y)
     - Unprotected wire
     - Lane gate
   * - u_lane3 ``sreq_value[26]``
     - Metal2
     - M2 113.5, M3 11.0, M2 0.4 to ``sreq_value[254]_reg/Q``
     - +6.2, +30.2 um, branch over M3 6.2 um
     - M2 114.8 top + 17.3 lane
     - 0.1092 um2, 17.9 um south of the pin
   * - u_lane2 ``slot_weight[4]``
     - Metal2
     - M2 197.6, M3 93.6, M2 29.8, M3 83.0, M2 1.7 to ``slot_weight[36]_reg/Q``
     - +1.4, +22.7 um, branch over M3 1.9 um
     - M2 197.6 top + 5.0 lane
     - 0.1807 um2, 6.5 um south
   * - u_lane2 ``sreq_value[26]``
     - Metal2
     - M2 102.1, M3 1.4, M2 16.4 to ``sreq_value[178]_reg/Q``
     - +3.4, +30.2 um, branch over M3 3.8 um
     - M2 102.1 top + 17.3 lane
     - 0.1092 um2, 17.9 um south
   * - u_lane0 ``sreq_value[25]``
     - Metal4
     - M4 97.4, M5 1.9, M4 1.3, M3 51.4, M2 0.4 to ``sreq_value[25]_reg/Q``
     - -13.4, +22.7 um, branch over M5 13.0 um
     - M4 97.4 top + 5.5 lane, M3 3.8 lane
     - 0.1092 um2, 6.8 um south
   * - u_lane3 ``sreq_addr[19]``
     - Metal2
     - M2 86.2, M3 240.0, M2 7.1 to ``place21482/X``
     - +1.4, +22.7 um, branch over M3 3.3 um
     - M2 86.1 top + 20.6 lane
     - 0.1092 um2, 21.9 um south

Every flagged pin has its diode (``sg13g2_antennanp``, 2.0154 um2 of
diffusion), but none of them protects the gate. The strip's first row is
22.68 um north of the lanes' edge, since the rows in front of the lanes are
cut to leave a routing channel, so no diode can stand beside a pin. Of the
2,064 lane input nets, 1,083 have their diode on that first row and the
rest up to 60.5 um north of the edge. On the flagged nets the router leaves
the pin on the pin's own layer, runs north along it, and reaches the diode
over a short branch on the layer above. At the pin's layer the gate then sees the whole run of the trunk on
that layer, from the pin to the point where the route first climbs or meets
the driver. The gates behind the lane inputs are small (most are the lane's
hold buffers, ``sg13g2_dlygate4sd3_1``, 0.1092 um2, behind 1,916 of the
2,064 inputs), so 109 um of 0.2 um wire already reaches 200.

The other lane inputs pass because the way from the pin to the diode stays
on the pin's own layer, or because the trunk leaves that layer soon. Of the
1,032 lane input nets with a Metal2 pin, the way to the diode stays on
Metal2 in 559 and climbs higher in 461. The 17 clock and scan-clock inputs
have no diode. Across all 2,064 nets the unprotected ratio by the model is
under 50 in 1,867, between 150 and 200 in 11, and over 200 in the three
above.

The three top gates near 200 have nothing to do with the lanes. The Metal2
partial net of ``hold25435`` holds 107.6 um of wire before its driver joins
on Metal3, and the two host-port nets (``host_data[34]``, and
``host_data[13]`` whose two repair diodes join on Metal4) have no driver
inside the block. The flow's own repair judges against exactly 200, and
``check_antennas`` finds nothing on release 1.1's database, so these nets
end just under the limit by its count (the model gives 197.1, 196.1 and
192.7). The deck adds the line ends. These may stand.

Fix
---

The top's router can repair these nets only if it knows the gate behind the
pin. ``antenna_cells.tcl`` now first sources ``lane_antenna.tcl``, which
reads the lane's routed database and the cell LEF and gives each input of
the ``iona_lane`` master in the top's database an ``ANTENNAGATEAREA``: the
gate area behind the pin, less the lane's own wire area at a ratio of 200,
times 0.9 to cover the line ends. ``check_antennas`` and ``repair_antennas``
in the global and detailed route steps then treat a lane input like any top
gate, and break a long run at the pin with a jumper or add a diode until the
ratio holds on the pin's own layer. Inputs whose lane wire alone takes over
90% of the ratio are left to the lane, since a gate area near zero would ask
for a repair that cannot be sure to succeed. The diodes near the pins stay.

The hook's new part was run on release 1.1's routed top database (not the
flow). It set the gate area on 509 of the 516 lane inputs (smallest
0.0134 um2) and left 7 to the lane. ``check_antennas``, which found no
violation before, then found 10 lane input nets: the three over 220, the two
lane nets near 200, u_lane2 ``xreq_valid[1]`` at 192.6 by the model, which
the factor of 0.9 catches, and four whose lane wire climbs to Metal3 before
its gate. The deck sees no fault on those four, but the top, which cannot
see inside the lane, asks for protection there too.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``check_antennas`` on release 1.1's top database
     - Before
     - With lane gate areas
   * - net violations
     - 0
     - 10
   * - u_lane3 ``sreq_value[26]`` (Metal2)
     - not seen
     - 278.1
   * - u_lane2 ``slot_weight[4]`` (Metal2)
     - not seen
     - 250.2
   * - u_lane2 ``sreq_value[26]`` (Metal2)
     - not seen
     - 247.3
   * - u_lane0 ``sreq_value[25]`` (Metal4)
     - not seen
     - 217.1
   * - u_lane3 ``sreq_addr[19]`` (Metal2)
     - not seen
     - 216.5

These ratios are against the reduced gate area, so they read higher than the
deck's. The values live in the top's database, on the lane master. Whether
sign-off's ``antenna`` check, which judges a macro by what its LEF states,
reads them from there was not tested. If it does, a lane input that the
flow's repair leaves will fail it, and so will the four inputs above if the
repair cannot mend them.

Failing run
-----------

``make antenna-check-bad`` draws three gates of 0.13 um2 with plain layers:
a 195 um Metal2 wire on a bare gate (ratio 300.7), a 136 um wire (209.9,
which may stand) and a 195 um wire with a diffusion joined on Metal1. It
then reads a report that does not exist::

    FAIL antenna_check_bad: ratio 300.7 from Metal2 at x 0.500 y 0.500 um in top (-) is over the allowed 220
    ANTENNA FAIL antenna_check_bad
    FAIL antenna_check_missing: no report at .../bad/missing/none.lyrdb
    antenna-check-bad: the check failed the long wire on its ratio, and the missing report, as it must

Not checked
-----------

The top flow was not run with the fix, so it is not known how many jumpers
and diodes the repair adds, what they cost in timing, or whether the strict
deck then passes. The next ``make signoff`` shows all three, in
``antenna-check`` and in sign-off's ``antenna`` check. The three top nets
near 200 were left as they are. A ratio margin on the flow's own repair
could bring them under 200.

First build with the lane's gate areas
--------------------------------------

The top was built again on the rebuilt lane with ``lane_antenna.tcl`` in its
flow (the head's flow at commit 5c17825, stage by stage). Global routing then
saw the lane inputs: 180 violations, 179 jumpers and 17 diodes in its first
round, 0 left after four. The repair stage's routing stopped, though: after
three rounds of diodes, and again after five in a second try, one net stayed
over on the modelled area (``FLW-0950``):

::

    Net: net21953
      Pin:   u_lane2/ret_lane[12] (iona_lane)
        Layer: Metal2
          Cumulative area ratio:  210.25
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Each round put one more diode on the net, and the router joined it over
Metal3 again, the cause found above. On the modelled gate area, which is 90%
of the lane's, 210.25 is about 189 on the real one. ``make antenna-check`` on
the merged GDS of the routed database before the repair stage passed::

       ratio  layer            x um       y um  level    instance
       217.6  Metal2        367.765   1427.048  top      u_extent_queue.u_memory.u_macro/.../RSC_IHPSG13_DFNQMX2IX1
       210.5  Metal3        402.950    184.377  u_lane0  u_lane0/g_x[1].u_bank.u_sram.u_macro/.../RSC_IHPSG13_DFNQMX2IX1
       200.1  Metal3       2088.740   1252.480  top      place22971 (sg13g2_buf_4, 3)
       200.0  Metal3       3572.655   1104.720  top      sreq_addr[118]_reg (sg13g2_sdfrbpq_2, 2)
    antenna_check: 4 cell inputs over their limit, 0 failures, worst ratio 217.6
    ANTENNA PASS antenna_check

No lane input is over 200 there, against eight in release 1.1. Two of the
four are flops inside the kit's SRAMs, behind the top's and a lane's routes to
the macros' pins. The repair stage's antenna rounds then needed a move that does not depend on
the router's choice of layer for a diode.

The repair stage with the lane-pin buffer
-----------------------------------------

Commit fecddb2 adds that move (``flow/common/eco_antennas.tcl``): a lane pin
that the diode rounds leave over the ratio gets an ``sg13g2_buf_2`` beside
it, outside the lane, and both nets are routed again, so that the long wire
ends on a top gate. Run alone on the routed top on ``u_lane2/ret_lane[12]``,
it placed the buffer 48 um from the pin, routed both nets with no violation
and left ``check_antennas`` at 0. In the builds that followed, on the final
lane views, the diode rounds cleared every violation themselves (36 nets,
then 2, then none), so the buffer was not used (``top_repair_1_2.rst``).

``make antenna-check`` on the merged GDS of those builds passed. On run 2
(commit fecddb2) one cell input was over 200, at 200.4. On run 3 (the head's
touch-up, commit ded5aee)::

       ratio  layer            x um       y um  level    instance (cell, transistors)  layer ratios
       200.9  Metal4       1169.775   1119.840  top      sreq_value[42]_reg (sg13g2_sdfrbpq_2, 2)  Metal1=1.0 Metal2=1.8 Metal3=149.2 Metal4=49.0
    antenna_check: 1 cell inputs over their limit, 0 failures, worst ratio 200.9
    ANTENNA PASS antenna_check

The deck took 17.4 minutes. No lane input is over 200; the one gate over it
is a top register, under the 220 that may stand.
