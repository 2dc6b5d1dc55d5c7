The top on the rebuilt lane through the repair stage and sign-off
================================================================

This record follows the top with the new clock trees (``top_clock_trials.rst``,
tree B) from its routed database through the repair stage to sign-off, and
lists what each run found. None of these runs signs the top off: it fails
``clocks`` and the own phase-spacing check, for a cause found at the end.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - What ran
     - Result
   * - 1
     - ``make signoff JOBS=8`` from a clean checkout of commit fecddb2, with
       ``build/`` empty
     - Stopped after 2 h 58 min in the hand-off IR analysis (``FAIL
       handoff_ir_shift_iona_spmv: the tap TopMetal2 829.92 1570.26 lies on
       no wire of VDD``). No sign-off step ran.
   * - 2
     - The top from its sources, by the make targets of commit fecddb2, in
       this checkout's ``build/``: ``make top-lane-views``, the flow's
       ``finish``, ``make top-eco``, ``make top-views``
     - Routed and repaired; then ``signoff run`` with ``--record`` (stopped
       by hand once slack had failed, before clocks, DRC and record)
   * - 3
     - The repair stage's tail of run 2 again (routing, two touch-ups, net
       names, report, GDS, views) with the touch-up of commit 9022f02
     - ``signoff run`` at commit ded5aee: every check passed but ``clocks``
       (DRC and record below); the own checks: all passed but
       ``phase-spacing``
   * - 4
     - ``make top-eco`` and ``make top-views`` in run 1's checkout, brought to
       commit ded5aee, on run 1's routed top: the top that ``make`` builds at
       that commit
     - ``signoff run`` of the layout and timing checks (no DRC, no bench,
       coverage or mutants): ``clocks`` failed as in run 3, ``lvs`` stopped
       on the lane (below), the other 20 passed

Run 1: the clean run of fecddb2
-------------------------------

The lane came out as in this checkout's ``build/``, where it had been built
stage by stage and signed off whole (``lane_clock_leaves.rst``): the same
abstract and final netlist byte for byte, and the same figures in its repair
stage's log. The top's logs equal run 2's up to the repair stage's routing.
There the diode rounds cleared every antenna violation (36 nets, then 2, then
none; 49 and 3 diodes), so the buffer at a lane pin that commit fecddb2 adds
for the nets that the rounds leave (``flow/common/eco_antennas.tcl``) had
nothing to do; it was run on its own on the routed top, on the one lane pin
that had stopped the earlier build (``u_lane2/ret_lane[12]``), where it
placed the buffer 48 um from the pin, routed both nets with no violation and
left ``check_antennas`` at 0.

The hand-off then stopped: the top's supply taps in ``signoff/iona_spmv.toml``
still stood 6 and 22 um under the north edge of release 1.1's die
(1,570.26 and 1,554.26 um). Commit ded5aee puts them on the rails of the
1,542.24 um die, at 1,536.24 and 1,520.24 um, read from the routed top's
TopMetal2 rails. No sign-off step of run 1 ran.

Run 2: sign-off finds the port references and a stale crossing name
-------------------------------------------------------------------

``signoff run`` on run 2's top (at fecddb2, with ``--record``) failed two
checks before it was stopped:

* ``slack``: hold at the result outputs, -0.010 ns at the fast corner in func
  and capture (``res_tdata[30]``), 10 of 105 endpoints. The port constraints
  take as reference the register whose clock arrives nearest the mean, chosen
  when the constraints are read (``at_mean_arrival``). The repair stage loads
  the SDC that the flow saved, whose references were chosen at the tree
  stage (``issue_value[35]_reg``), while sign-off reads the constraints on the
  final database and chose ``u_row_reduce.pair_valid_reg`` at the fast
  corner. The touch-up read hold +0.04 ns on the same path.
* ``crossings``: the entry for the housekeeping registers listed
  ``reg_rdata[*]_reg``, which matched no crossing. In release 1.1,
  ``reg_rdata[16]_reg`` ended scan chain 6 and so crossed from ``hk_clk``
  into ``scan_out[6]``; in the new placement no chain ends on such a flop.

Every check that ran before them passed: lock, design, size, structure,
bench, antenna, placement, grid, equiv, coverage, routing, parasitics,
electrical, corners and macros. ``make antenna-check`` on run 2's merged GDS
passed: one cell input over 200 (200.4), none over 220.

Commit 9022f02 makes the touch-up read the level's constraints again once the
extracted parasitics are in, and run when hold is under 0.02 ns as well as
when setup is under its margin, and drops the stale name from the crossing
entry. Tried on run 2's final database, the touch-up then read hold
-0.00 ns, inserted 15 hold buffers, routed 36 nets again and read setup
+0.05 and hold +0.02 ns; sign-off's slack check on that database alone
passed (setup +0.076, hold +0.016 ns).

Run 3: the repair stage's tail again
------------------------------------

Run 3 repeated run 2's repair stage from its routing session onwards with the
new touch-up. Its routing session read the extracted parasitics that run 2's
last touch-up had left in the stage's folder, not those of the stage's first
session, so its last setup repair and its diodes (55 and 2) differ from run
1's (49 and 3), and its database is not the one that ``make top-eco`` of
ded5aee builds. Its touch-up found setup +0.108 and hold +0.022 ns and left
the database as routed.

Run 4: the top that make builds
-------------------------------

Run 1's checkout was brought to commit ded5aee, whose flow differs from
fecddb2's only in the touch-up, and ``make top-eco`` and ``make top-views``
ran there on run 1's routed top. The touch-up repaired hold in its first round
(36 nets routed again) and setup in its second (4 nets). ``signoff run
--only`` with the layout and timing checks then gave::

    PASS  slack        57 of 57 items passed, 575 s
    ERROR lvs          11 of 12 items passed, 718 s
        error inside/iona_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  clocks       18 of 24 items passed, 781 s
        fail slew/func/typ_1p20V_25C: 153.81 ps (at most 150), sreq_value[269]_reg/CLK; 4 of 5483 pins over
        fail port_skew/capture/slow_1p08V_125C/clk: 1.3743 ns (at most 0.5), u_scatter_merge.line_index[133]_reg/CLK at 5.459, mean 4.085; 271 of 5387 port registers over
        fail port_skew/capture/typ_1p20V_25C/clk: 0.86221 ns (at most 0.5), u_scatter_merge.line_index[133]_reg/CLK at 3.36, mean 2.498; 191 of 5387 port registers over
        fail port_skew/capture/fast_1p32V_m40C/clk: 0.54599 ns (at most 0.5), u_scatter_merge.line_index[133]_reg/CLK at 2.155, mean 1.609; 7 of 5387 port registers over

with setup +0.076 and hold +0.016 ns. Design, size, placement, structure,
antenna, grid, crossings, equiv, power, macros, routing, ir, parasitics,
electrical, corners, gatesim, exceptions, sdc and constrained passed. The
``lvs`` error comes from how this run was set up: run 1's checkout had no
sign-off run of its lane, so its ``build/signoff/iona_lane`` was linked to
this checkout's, whose report names a lane GDS written by another build, and
the check could not tie it to run 1's lane GDS (the same lane, rebuilt byte
for byte in its abstract and netlist; the GDS files themselves were not
compared). It says nothing of the layout.

Sign-off of run 3
-----------------

``signoff run signoff/iona_spmv.toml -j 6 --record`` at commit ded5aee, on the
lane's sign-off run of the same lane (``lane_clock_leaves.rst``). Every check
passed but ``clocks``::

    FAIL  clocks       19 of 24 items passed, 974 s
        fail slew/func/typ_1p20V_25C: 171.82 ps (at most 150), sreq_value[269]_reg/CLK; 4 of 5483 pins over
        fail port_skew/capture/slow_1p08V_125C/clk: 1.2094 ns (at most 0.5), u_scatter_merge.line_index[207]_reg/CLK at 5.292, mean 4.083; 265 of 5387 port registers over
        fail port_skew/capture/typ_1p20V_25C/clk: 0.75225 ns (at most 0.5), u_scatter_merge.line_index[207]_reg/CLK at 3.251, mean 2.499; 116 of 5387 port registers over

The slew item fails the same way in shift and capture. The own checks on run
3 (each beside its ``-bad`` run, which failed as it must) all passed but
``phase-spacing``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``top-floorplan-check``
     - pass; lane utilization 56.07%, channels 20.16 um
   * - ``top-tm2-check``
     - pass
   * - ``scan-sim-top``
     - pass, 32 chains, 541 s
   * - ``shift-ir-top``
     - pass, VDD 0.2304% (2.765 mV), VSS 0.3675% (4.410 mV) at 75.564 mW
   * - ``hold-buffer-area``
     - pass, lane 715 buffers (2.81%), top 1,994 buffers (4.98%)
   * - ``flat-timing``
     - pass in every mode at both corners: setup +0.108 ns, hold +0.009 ns
   * - ``phase-spacing``
     - **fail**: 5.937 ns from phase 3 to 4 at the slow corner, top and flat
       (at least 6.0 ns)
   * - ``antenna-check``
     - pass, one cell input over 200 (200.9), none over 220

The lane's own checks (``lane-check``, ``xprop``, ``scan-sim-lane``,
``shift-ir-lane`` and their ``-bad`` runs) passed on the same lane in this
checkout.

The cause of the late registers
-------------------------------

The register in the port skew item sits behind clock gate ``_27963_`` in phase
3. Its clock path at the slow corner in capture, from sign-off's parasitics::

    0.282    3.473 ^ clkbuf_leaf_0_g_phase[3].u_clock.clk_out/X (sg13g2_buf_2)
    1.168    4.641 ^ _27963_/GCLK (sg13g2_slgcp_1)
    0.431    5.072 ^ clock_late_27_chain_1_1/X (sg13g2_buf_8)
    0.184    5.256 ^ clock_leaf_62_chain_1_1/X (sg13g2_buf_8)
    0.164    5.420 ^ clock_late_30_chain_1_1/X (sg13g2_buf_8)
    0.131    5.551 ^ clkbuf_3_3__f__13681_/X (sg13g2_buf_8)

The gate, an ``sg13g2_slgcp_1``, the kit's only clock gate with a test
enable, drives eight ``sg13g2_buf_8`` spread over 300 um (from x 777.6 to
1,293.6 um), and its output takes 1.17 ns. Seven of the eight were put there
by the tree stage's ``flow/iona_spmv/clock_leaves.tcl``, which moved seven of
the gate's own leaves onto its output (its log: ``leaf
clkbuf_3_4__f__13681_, registers 0.610 ns after the mean, now fed from
_27963_``), three directly and four through chains: it feeds each leaf
buffer whose registers arrive over 0.3 ns after the mean from the point of its
tree whose arrival, with the chain's delay, comes nearest the mean, and any
point with fewer than eight loads may serve, the gate itself included. In the
tree-stage log, 33 of the 59 leaves that it moved went onto a gate's output.
The step was written on release 1.1's ``sg13g2_buf_16`` trees; how many of
its moves went onto gates there was not read. Each chain added on a gate's
output slows every register of the gate, the step's own goal is lost, and
phase 3's latest registers end 5.937 ns before phase 4's earliest.

The fix, judged at the tree stage
---------------------------------

The flow now keeps the moves off the gates: a late or far sink
behind a gate is fed only from the gate's own buffers, never from its output
(``chain_starts`` in ``flow/iona_spmv/clock_leaves.tcl``). The tree stage ran
again with it on the same placed database (run 2's ``3_place.odb``), and both
tree-stage databases were read the same way: the slow corner's ``clk``
arrival at every register, on placement parasitics, with the level's
constraints read again (a trial script, not part of the flow):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage
     - Before (runs 2 to 4)
     - With ``chain_starts``
   * - Late leaves moved; onto a gate's output
     - 59; 33
     - 27; 0
   * - Register arrival: mean, earliest, latest
     - 4.013, 3.721, 5.291 ns
     - 3.971, 3.675, 4.352 ns
   * - Registers over 0.5 ns after the mean
     - 271
     - 0
   * - Clock gates over 0.5 ns from ``CLK`` to ``GCLK``; the slowest
     - 5; 1.042 ns
     - 0; 0.309 ns
   * - Clock-tree cells, timer's clock power at the slow corner
     - 2,094, 9.41 mW
     - 2,064, 9.35 mW
   * - Setup, hold at the tree stage
     - -0.42, +0.06 ns
     - -0.42, +0.06 ns

At the tree stage, 271 registers over the mean by 0.5 ns matched the 265 to
271 that sign-off later found in capture.

The top was then built again from the tree stage with the fix (commit bd8cf59,
in run 1's checkout, on run 1's placed database). Global routing ended with
no overflow (Metal3 47.0%, Metal5 34.0% of their resources), and its timing
repair left setup +0.011 ns and hold -0.017 ns at ``sreq_addr[39]_reg/SCD``,
against +0.024 and +0.100 ns for the same stage of run 2. Detailed routing
then ended with no violation (53 after its first pass) and 4,558,364 um of
wire. The repair stage and sign-off of that build had not run when this
record was written.

Power and clocks of run 3
-------------------------

``make power-classes`` and ``make clock-report`` on run 3's sign-off run and
final databases, beside release 1.1's figures (``power_baseline_1_1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Run 3
     - Target
   * - Top's clock tree (by class)
     - 30.06 mW, 2,904 cells
     - 14.83 mW, 2,207 cells
     - at most 15 mW
   * - Top's own power
     - 50.23 mW
     - 34.76 mW
     - at most 36 mW
   * - Block (sign-off's ``power_mw``)
     - 105.28 mW
     - 80.98 mW
     - at most 87.2 mW
   * - Lane's clock tree, lane's power
     - 4.66 mW, 13.76 mW
     - 2.53 mW, 11.55 mW
     - at most 3.7 and 12.8 mW
   * - Top's clock-tree cells
     - 2,482 buf_16, 180 buf_8, 123 buf_4, 112 gates, 7 combiners
     - 1,797 buf_8, 249 buf_4, 31 buf_16, 8 buf_2, 3 buf_1, 112 gates,
       7 combiners
     -
   * - Top's mean ``clk`` arrival at its registers, slow, late
     - 5.11 ns
     - 4.289 ns (3.809 to 5.559)
     - 4.44 ns (``doc/plan.rst``)
   * - Top's clock-pin slew at registers, typical
     - 89.0 ps
     - 171.8 ps (``_28054_/CLK``); 372.8 ps at clock gates' clock pins
     - at most 150 ps at registers
   * - Setup, hold (sign-off, worst of every mode and corner)
     - +0.150, +0.015 ns
     - +0.108, +0.024 ns
     - 0 ns

The top's 31 ``sg13g2_buf_16`` are the placement's repeaters on the long
clock nets (``top_clock_trials.rst``). The lane's figures are those of its
whole sign-off run (``lane_clock_leaves.rst``). At the slow corner the lane's
mean ``clk`` arrival is 1.859 ns late (1.759 ns midway between early and
late, against 2.310 in release 1.1), and its scan clocks' midway means lie
from 1.519 to 1.905 ns, under release 1.1's 2.202. One scan clock is later
than its own release 1.1 figure: ``scan_clk1``, 1.742 ns late against
1.627.
