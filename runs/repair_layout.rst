Both levels laid out again with the repaired top RTL
====================================================

The repairs of ``mac_empty_rows.rst`` change the top level's RTL, and power and
IR drop now cover the window of the workload run's ``SCATTER`` beats. This
record follows the new layout of both levels and their sign-off runs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Run
     - What ran
     - Result
   * - 1
     - ``make lane-build`` from an empty ``build/`` with the lane's sources of
       commit c7339bf (the lane's RTL and flow are the same at every later
       commit here), then ``signoff run signoff/iona_lane.toml --record`` at
       commit 817e62b
     - SIGNOFF PASS, 29 checks; power and IR on the new window
   * - 2
     - The top by the make targets of commit 817e62b on run 1's lane:
       ``make top-lane-views``, the flow's ``finish``
     - Global route with no overflow; stopped in detailed routing once the
       clock arrivals below were read
   * - 3
     - The same with the top's tree settings of release 1.1 (commit
       bbddfa3), in a second checkout on run 1's lane: ``make
       top-lane-views``, ``finish``, ``make top-eco``, ``make top-views``,
       then ``signoff run signoff/iona_spmv.toml --record`` at commit 821da4a
       and the top's own checks
     - Top: SIGNOFF FAIL, 29 checks passed, ``slack`` failed on one hold path
       in shift (-0.010 ns); own checks passed but ``flat-timing`` (the same
       path) and ``phase-spacing`` (5.798 ns)

Run 1: the lane
---------------

The lane's RTL did not change, and its flow and sources are those of the
head before the repairs. Its sign-off figures equal the earlier run of the
same sources (``lane_clock_leaves.rst``) in every timing figure, setup
+0.921 ns and hold +0.042 ns, which shows that the rebuild from an empty
``build/`` reproduced it. Only power and IR drop moved, since they now cover
the window from 19,866 to 36,840 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Whole workload run
     - ``SCATTER`` window
   * - Power
     - 11.55 mW
     - 23.90 mW
   * - Static IR drop, functional
     - not kept
     - 1.14 mV, 0.095% (limit 0.5%)

The own lane checks passed on this lane: ``lane-check`` (and
``lane-check-bad`` failing on its spoiled copy), ``scan-sim-lane``,
``shift-ir-lane`` (``VSS`` 0.226 mV, 0.0188%, at 12.098 mW, limit 0.625%),
``xprop`` and ``xprop-bad``.

Run 2: the top with the release 1.2 trees
-----------------------------------------

The top's trees of ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with a repeater every
300 um, 100 um clusters and the size balance after them, routed globally with
no overflow and setup met after repair. Capture mode takes every scan flop as
a port register, and sign-off holds each within 0.5 ns of the mean of its
clock. ``make top-stage-modes`` on the global-route database, in capture at
the slow corner, read::

  Clock clk: 5550 registers, mean 3.736 ns, earliest 1.324 ns (u_lane0/clk),
  latest 4.790 ns (sreq_value[293]_reg/CLK), 206 beyond 0.5 ns

The late registers (4.0 to 4.8 ns, 366 of them) are the request broadcast
registers above the lanes (``sreq_value``, ``sreq_rank``,
``u_request_xbar.xreq_bank``) at the ends of the long branches. The repair
stage only delays early registers, so it cannot bring these in. The run was
stopped, and the top went back to release 1.1's tree settings.

Run 3: the top with release 1.1's tree settings
-----------------------------------------------

The tree builder's default buffers (``sg13g2_buf_16`` every 100 um, 50 um
clusters) and no size balance at the top gave, at the tree stage, capture
arrivals of 4.36 to 4.96 ns, and on the global-route database::

  Clock clk: 5550 registers, mean 4.651 ns, earliest 2.831 ns (u_lane3/clk),
  latest 5.119 ns (u_stream_in.skid_real[4]_reg/CLK), 64 beyond 0.5 ns

The early registers at 4.1 ns are what the repair stage's clock tune delays
(84 delay buffers).

The repair stage read setup -0.52 ns and hold -0.06 ns on the routed wires
before its repairs, +0.09 and +0.02 ns after its routing, and +0.09 and
+0.03 ns after its second touch-up.

The first sign-off run stopped itself on ``crossings``: scan chain 5 now ends
in ``reg_rdata[28]_reg``, an ``hk_clk`` register, and capture mode times its
path to ``scan_out[5]`` against ``clk``::

  fail unlisted/capture: 1 crossings with no [[crossing]] entry:
  reg_rdata[28]_reg (hk_clk) to scan_out[5] (clk)

The capture-mode entry of the housekeeping registers gives the reason that
holds for it too (a capture pulses ``clk`` or ``hk_clk``, never both), so the
register port's output registers joined that entry (commit 821da4a), and the
whole run was started again. Its result::

  FAIL  slack        56 of 57 items passed
        fail hold/shift/fast_1p32V_m40C: -0.010199 ns (at least 0),
        u_host_if.queue_count[7][21]_reg/Q to reg_rdata[25]_reg/SCD;
        1 of 9459 endpoints miss, by 0.0102 ns in all
  PASS  clocks       24 of 24 items passed
  PASS  drc          3 of 3 items passed, 2734 s
  SIGNOFF FAIL iona_spmv (not signed off): 29 passed; failed: slack

The hold path is a scan path in shift. The repair stage repairs hold under the
shift constraints before its last routing, and its touch-ups after that
routing repair hold under the functional constraints only, so the routed
wires left this path 10 ps short. The run read ``signoff/pending`` before the
row for it was written, so its verdict is FAIL rather than OPEN.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top, run 3
     - Release 1.1's top
   * - Setup, slow
     - +0.092 ns
     - +0.150 ns
   * - Hold, fast
     - +0.027 ns (func), -0.010 ns (shift)
     - +0.015 ns
   * - Port skew, capture, slow
     - 0.416 ns on 5,542 registers
     - 0.315 ns
   * - Port skew, shift, slow
     - 0.547 ns (``scan_clk0``)
     - 0.421 ns
   * - Clock-pin slew, typical
     - 120.4 ps
     - 89.0 ps
   * - Mean ``clk`` arrival, slow
     - 4.852 ns
     - 5.114 ns
   * - Power with the lanes
     - 174.0 mW on the ``SCATTER`` window
     - 105.3 mW over the whole run
   * - Static IR drop, functional
     - 0.881%, 10.57 mV (``VSS``)
     - 0.518%, 6.22 mV
   * - Placed cells, cell area
     - 35,988, 759,769 um2
     - 34,511
   * - Die
     - 4,979.52 x 1,542.24 um
     - 4,979.52 x 1,576.26 um

``make power-classes`` on these runs split the top's own 78.40 mW into 43.90
mW of clock tree (3,146 cells, 2,608 of them ``sg13g2_buf_16``), 20.33 mW of
flops, 11.20 mW of data buffers, 2.56 mW of logic and hold cells and 0.42 mW
of SRAMs, and the lane's 23.90 mW into 9.41 mW of SRAMs, 8.18 mW of flops,
3.20 mW of clock tree, 2.30 mW of logic and 0.82 mW of data buffers.

The top's own checks: ``top-floorplan-check``, ``top-tm2-check``,
``hold-buffer-area`` (5.64% at the top, 2.81% in the lane),
``scan-sim-top`` (32 chains, 8 of 704 or 705 flops at the top),
``shift-ir-top`` (``VSS`` 4.851 mV, 0.404%, at 84.317 mW) and
``antenna-check`` (one input at 200.3, none over 220) passed, each ``-bad``
run failing as it must. ``flat-timing`` failed on the same shift hold path
(-0.010 ns on 2 endpoints) and passed every other mode and corner (setup
+0.037 ns, hold +0.027 ns at least). ``phase-spacing`` failed::

  corner level      0 to 1   1 to 2   2 to 3   3 to 4   4 to 0    least  result
  slow   top         6.792    6.777    8.060    5.863    7.348    5.863  FAIL
  slow   flat        6.792    6.658    8.060    5.798    7.348    5.798  FAIL
  fast   flat        7.393    7.397    7.994    6.976    7.687    6.976  PASS

Phase 3 reaches its flops latest at both levels (4.137 to 5.206 ns after its
edge at the slow corner, against 3.004 to 3.990 ns for phase 4). The same
miss, 5.937 ns from phase 3 to 4, was read on the top built with the release
1.2 trees on the same lane (``top_repair_1_2.rst``), and release 1.1 read
6.655 ns at least. ``make clock-report`` places the lateness in the top's
``scan_clk[3]`` network: at the slow corner in shift its registers arrive at a
mean of 4.930 ns and its four lane clock pins at 2.960 ns, against 3.660 to
4.102 ns and 1.664 to 2.422 ns for the other phases, while the lane's own
``scan_clk3`` tree takes 2.011 ns against 1.606 to 1.956 ns. Why the top's
phase 3 network is slower is not traced yet. A
delay of about 0.3 ns at the root of ``scan_clk[4]`` would lift 3 to 4 above
6 ns and leave 4 to 0 at about 7.0 ns, and has not been tried.

Not run: a clean ``make signoff``, the hand-off (``make handoff``), and the
shift hold repair after the last routing.
