Top closure: scan controls, clock leaves, and repair on sign-off's parasitics
=============================================================================

The top was rebuilt from synthesis on the views of the lane rebuilt from the
frozen RTL (``lane_frozen_rtl.rst``), with the changes below, each aimed at a
class of misses of the earlier whole sign-off run (``top_signoff.rst``).

Causes and fixes
----------------

Memory outputs over 64 fF
    Global placement put the landing registers of the extent queue's SRAM up
    to 280 um east of their pins, beside the rest of the queue.
    ``memory_registers.tcl`` moves every SRAM output register under its pin
    after global placement and removes the buffers that timing-driven
    placement had put on those nets.

``scan_mode`` slew and ``scan_out_gate0`` capacitance
    The functional constraints hold ``scan_mode`` and the scan clocks at 0, so
    no repair buffered them, and ``repair_design`` freed for them still left
    2.8 ns of slew at the far pins. ``scan_distribution.tcl`` chains
    ``sg13g2_buf_8`` repeaters every 400 um from each port buffer to every
    load more than 150 um away, and from each scan output's gate or lane pin
    to its port buffer.

Flat capture setup from ``scan_en`` into the lanes
    The window is now shared (see the plan): the lane keeps 6.91 ns and the top
    2.5 ns. Each lane's ``scan_en`` pin gets its own chain from a
    ``sg13g2_buf_16`` beside the port buffer. Port to lane pin took 2.6 ns
    through seven weak buffers, and takes 1.5 ns at placement.

Clock-pin slew and port skew in capture
    The tree builder left leaf nets with sinks over 1,000 um from their
    buffer, so those pins were slow and late, while the merge phase's tree
    came out 0.4 ns early. ``clock_leaves.tcl`` moves each sink more than
    250 um from its buffer to the nearest buffer of the same tree with room
    under the fanout limit, or chains it from the buffer of its tree whose
    arrival suits the mean. ``early_registers.tcl`` then puts delay buffers in
    front of the registers over 0.4 ns early. At the tree stage, capture mode,
    slow corner, placement parasitics:

    .. list-table::
       :header-rows: 1
       :widths: 40 30 30

       * - Tree
         - Earliest, latest register
         - Setup WNS
       * - far sinks chained from their own leaf, two phase trees delayed
           by 0.3 ns (trial on an earlier placement)
         - 4.46, 5.53 ns
         - -0.72 ns
       * - far sinks moved to nearer leaves, early registers delayed before
           the housekeeping tree's buffers (first rebuild)
         - 3.78, 5.44 ns
         - -0.80 ns
       * - this flow: far sinks chained from the buffer whose arrival suits
           the mean, early registers delayed last
         - 4.39, 5.23 ns
         - -0.40 ns

    Delaying whole phase trees moved every register of the phase and its
    paths, and chains from a sink's own leaf made the far sinks later still.
    The lanes' clock pins (2.4 to 2.6 ns) are not registers of this level and
    are left out.

Setup and hold after the repair stage
    The repair stage had repaired on nominal parasitics, once, in functional
    mode only. It now runs in three sessions: the functional repair on
    extraction as sign-off extracts (the kit's OpenRCX rules, sign-off's via
    resistances, capacitance scaled by 1.12 and 0.88), hold repair under the
    shift constraints alone, and a last setup repair before the routing. On
    the routed database the resizer stopped on a net whose stored route
    reached one of its five pins (RSZ-0074), so the detailed wires now go
    before the repairs, which keep the parasitics extracted from them.

A trial of the stage on the earlier routed database read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup, slow
     - Hold, func
     - Hold, shift
   * - routed database, sign-off's extraction
     - -0.64 ns
     - -0.08 ns
     - -0.38 ns
   * - functional repair, 0.15 ns margin
     - +0.152 ns
     - +0.05 ns
     -
   * - shift hold repair
     - +0.02 ns
     - +0.03 ns
     - +0.05 ns
   * - every net routed again, extracted
     - -0.16 ns
     - +0.04 ns
     -

Routing every net again cost 0.18 ns. A touch-up on the routed database
(sizing only, then routing the changed nets) was tried and dropped: the
detailed router stopped on the short non-orthogonal jogs that it reads back at
the lane and memory pins and at the ports (DRT-1010), and with those nets'
wires removed as well it started from 479,000 violations. The stage's setup
margins went up to 0.35 and 0.3 ns instead.

Result
------

The full repair stage on the rebuilt top (functional repair with 0.35 ns of
setup margin, hold repair under the shift constraints, a last setup repair
with 0.3 ns, routing) read -0.17 ns of setup in the flow after routing, and
the whole ``signoff`` run on that database read the same: one endpoint,
``u_stream_in.skid_head[0]`` to the clock gate ``_28015_/GATE``, -0.174 ns in
func and capture. Its enable had +0.22 ns before the routing. The functional
repair now delays the clock of every gate with under 0.45 ns of enable slack
(two gates, three ``sg13g2_buf_4``), ahead of the shift hold repair. The
stage's log on that run::

    Gate skew: _28015_, 2 buffers at its clock pin, enable slack 0.509 ns, 9 registers with 2.782 ns left
    Gate skew: _28020_, 1 buffers at its clock pin, enable slack 0.532 ns, 47 registers with 0.890 ns left
    worst slack max 0.21
    worst slack min 0.01

Whole ``signoff run signoff/iona_spmv.toml -j 6 --record`` on that database:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - +0.208 / +0.099
     - +2.023 / +0.107
     - +2.918 / +0.011
   * - shift
     - +19.148 / +0.178
     - +21.016 / +0.107
     - +22.029 / +0.019
   * - capture
     - +0.208 / +0.099
     - +2.023 / +0.107
     - +2.918 / +0.011

::

    OPEN  clocks       22 of 24 items passed
          port_skew/shift/slow_1p08V_125C/scan_clk0: 1.4585 ns (at most 1.2), ret_data[123]_reg/CLK at 2.41,
            mean 3.868; 1 of 8 port registers over
          port_skew/capture/slow_1p08V_125C/clk: 0.61122 ns (at most 0.5), u_scatter_merge.term[11]_reg/CLK
            at 4.163, mean 4.774; 176 of 5387 port registers over

Slack, electrical (slew, capacitance, fanout) and clock-pin slew now pass.
The run was started with the pending rows of the earlier database, and failed
their two rows for slack and electrical as stale; they are removed. DRC (2,695
s), LVS, levels, gatesim, equiv, rtl, crossings, structure, ir (0.508%, 6.10 mV
at 104.5 mW) and the rest passed::

    SIGNOFF FAIL iona_spmv (not signed off): 27 passed; failed: slack, electrical; open: clocks

A rerun of three checks with the updated rows
(``signoff run signoff/iona_spmv.toml --only slack,electrical,clocks``)::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    OPEN  clocks       22 of 24 items passed

The project's own checks on the same databases: scan shift simulation of all
32 chains, shift IR drop (lane 0.025%, top 0.438%), hold-buffer area (lane
2.59%, top 4.62%), top floorplan, TopMetal2 spacing and the four-state reset
check pass, each beside its run on a spoiled input. Flat timing passes in
every mode at both corners (setup +0.211 ns, hold +0.011 ns; capture setup
into the lanes +0.580 ns, against -0.467 ns before the ``scan_en`` split).
Phase spacing fails in flat at the slow corner, 5.879 ns from phase 0 to
phase 1 against 6.0 ns (the top alone 6.107 ns, every lane at least 7.0 ns).

Open
----

* Port skew in capture. The tree stage put every register within 4.39 to
  5.23 ns on placement parasitics, but after routing the earliest merge and
  row-reduce registers arrive 0.23 ns earlier. The next step is to run the
  early-register delay in the repair stage as well, on the extracted
  parasitics.
* Port skew in shift and flat phase spacing. Phase 0 spreads over 1.45 ns in
  shift, not in capture. The scan clock reaches phase 0's two combiners (the
  tree builder's clone and the original) through repeater chains of different
  lengths, which is the likely cause and not yet confirmed by a path report.
  The next step is to give each scan clock's chains one delay, or to add delay
  at the earlier combiner's scan clock input.

Pictures
--------

``iona_spmv_units.png`` now shows release 1.1's strip with every cell
attributed to its unit (``top_units_1_1.rst``). In this run's picture only
flops kept their unit's name, and the logic between them was drawn grey.
``iona_spmv_congestion.png`` adds the global-route congestion of the rebuilt
top below it (0 overflow; median usage 73% of the strip's gcells outside the
macros). Both are made by ``make top-picture-units`` and
``top-picture-congestion``.
