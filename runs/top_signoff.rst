Top sign-off, first whole run
=============================

The top was built on the rebuilt lane's views: synthesis, floorplan and
placement with the scan clock nets buffered, the tree with the housekeeping
delay and the repair after it, routing, and the routed-database repair stage
(``make top-eco``), whose GDS was merged again with the repaired lane's GDS.
Its whole ``signoff`` run with ``--record`` and eight jobs:

::

    OPEN  slack        50 of 57 items passed
          setup/func/slow_1p08V_125C: -0.44132 ns, beat_op[1]_reg/Q to u_conflict.held_need[34]_reg/D; 15 of 13210 endpoints miss
          hold/func/fast_1p32V_m40C: -0.059871 ns, result_data[28]_reg/Q to u_result_queue.u_memory.u_macro/A_DIN[28]; 2 endpoints
          hold/shift/slow_1p08V_125C: -0.32737 ns, ret_lane[14]_reg/Q to ret_tag[27]_reg/SCD; 2 of 9207 endpoints miss
    OPEN  clocks       20 of 24 items passed
          slew/func/typ_1p20V_25C: 313.66 ps (at most 150), u_request_xbar.g_copy[3].slot_present_reg/CLK; 27 of 5483 pins over
          port_skew/capture/slow_1p08V_125C/clk: 0.63211 ns (at most 0.5); 178 of 5387 port registers over
    OPEN  electrical   22 of 28 items passed
          slew/func/slow_1p08V_125C: worst scan_out_gate0/B 2.683 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: worst u_extent_queue.u_memory.u_macro/B_DOUT[28] 68.53 fF (at most 64)
    PASS  drc          3 of 3 items passed, 3256 s
    PASS  structure, crossings, equiv, rtl, routing, antenna, grid, power, ir, bench, coverage, mutants,
          macros, corners, parasitics, sdc, constrained, exceptions, goals
    gatesim, lvs and levels passed every item, and failed only on pending rows that the run made stale
    figures: placed_cells=33571 cell_area_um2=710876 ir_drop_pct=0.526 power_mw=103.79 clock_slew_ps=313.66
      port_skew_ns=0.632 setup_slack_ns=-0.441 hold_slack_ns=-0.327
    SIGNOFF FAIL iona_spmv (not signed off): 24 passed; failed: gatesim, lvs, levels; open: slack, clocks, electrical

With those three rows removed from ``signoff/pending``, every remaining
failure is listed there.

Causes
------

* Setup. The repair stage repaired setup on nominal parasitics and reached
  +0.073 ns there, but sign-off times the slow corner with 12% more
  capacitance, and routing every net again moved the paths once more. The
  misses are conflict-unit paths from the issued beat's operation bits.
* Hold in shift. Chain crossings from ``ret_lane`` into ``ret_tag`` in one
  phase. The repair stage repairs hold in functional mode only, where these
  scan-data paths are timed between the same registers with the functional
  clock's skew.
* Clocks. Every scan flop takes ``scan_en``, so in capture every register is
  a port register, and the top's phase trees spread over 1.0 ns at the slow
  corner. 27 clock pins behind long leaf nets exceed 150 ps at the typical
  corner.
* Electrical. ``scan_mode`` is held constant in every mode, so no repair
  buffers its net, and two memory outputs drive wires just over their 64 fF
  limit at the slow corner's capacitance.

A trial repair stage
--------------------

A second version of the repair stage was run on the same routed database
(flow variant ``eco2``) and judged by ``signoff run --only
slack,electrical,clocks`` on a scratch copy of the configuration. It read
parasitics scaled per corner as sign-off scales them, freed the ``scan_mode``
net for a repair of its own with every other net held, and repaired slew and
capacitance with 10% margins before setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Repair stage in the flow
     - Trial
   * - setup, func, slow
     - -0.441 ns, 15 endpoints
     - -0.145 ns, 6 endpoints (a clock gate enable)
   * - hold, func, fast
     - -0.060 ns, 2 endpoints
     - met
   * - hold, shift, slow / fast
     - -0.327 / -0.209 ns
     - -0.145 / -0.146 ns
   * - slew, ``scan_mode`` net
     - 2.683 ns (limit 2.507)
     - met
   * - capacitance
     - 68.5 fF on a memory output, 305 fF on ``scan_out_gate0``
     - 76.2 fF and 379 fF

The trial improved slack but made the capacitance misses worse, its
clocks result was not read before the run had to be stopped, and there was no
time left for a whole sign-off run and the own checks on it. It is not part of
the flow, and the database that sign-off and the own checks read is the one
above.
