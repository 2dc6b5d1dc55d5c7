Integration notes
=================

Iona-SPMV is delivered as one hard block, ``iona_spmv``, 4,979.52 by
1,542.24 um, that contains four copies of the hardened lane partition
``iona_lane`` and two SRAMs of its own. The block has no pads. This document
gives what your chip must provide around it. The behaviour at the ports is
specified in the interface document.

This note describes release 1.1.2 (commit 4dd3300), built by ``make
signoff`` from an empty ``build/`` as ``runs/release_1_1_2.rst`` records. Both
levels pass their whole ``signoff`` run on its databases (SIGNOFF PASS), and
every own check passes. The outline,
the rails and taps, the IR drop, the clock latency and skew, the port slacks
and the closing figures come from that run's sign-off runs, own checks and
hand-off. What was not checked is listed at the end.

Outline and pins
----------------

The block is built and checked in orientation R0 only. Its LEF is of class
``BLOCK``, with the origin at the lower left corner. Every routing layer from
Metal1 to TopMetal2 is obstructed over the whole outline, because the block's
signals use Metal1 to TopMetal1 and its power grid uses TopMetal2. You must
keep all chip routing out of the outline, TopMetal2 included.

Signal pins lie on the block's own routing tracks, which run at 0.48 um in x
and 0.42 um in y from its origin on Metal1 to Metal5 (the kit's default pitch
for Metal2 and Metal4 is 0.42 um). Place the block so that its origin falls on
your tracks of the same pitch.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 30 24

   * - Interface
     - Edge
     - Layer
     - Span
     - Pins
   * - nonzero stream (``nz_*``)
     - west
     - Metal3
     - y = 1,176.84 to 1,286.04 um
     - 131, 0.84 um apart
   * - result stream (``res_*``)
     - east
     - Metal3
     - y = 1,200.36 to 1,262.52 um
     - 75, 0.84 um apart
   * - host, clocks, resets, register port, scan
     - north
     - Metal2 and Metal4, alternating
     - x = 2,386.08 to 2,592.48 um
     - 216, 0.96 um apart

The west and east pins are 0.8 by 0.2 um and the north pins 0.2 by 0.8 um,
each at the outline's edge. West to east along the north edge the groups are
``host_data``, ``host_ready``, ``host_valid``, ``clk``, ``hk_clk``,
``hk_rst_n``, ``rst_n``, the register port, ``scan_clk``, ``scan_en``,
``scan_in``, ``scan_mode`` and ``scan_out``. The exact positions are in the
LEF.

The south edge has no pins, so a neighbour can abut it. The other three edges
need a routing channel in front of their pin spans. The block's TopMetal2
supply rails run along the north and south edges and come within 1 um of
them. They are 10 um wide, so the kit's rule TM2.bR applies to any TopMetal2
line of yours wider than 5 um that runs beside them for over 50 um. Keep such
a line at least 4 um outside the north and south edges. Along the west and
east edges only the ends of the rails face out, 12.32 um inside the outline.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` at 1.2 V. TopMetal2 straps 4 um
wide run north and south over the four lanes, 64 for ``VDD`` and 60 for
``VSS``, from the south rails to the north rails. At each end they join TopMetal2 rails
10 um wide and 6 um apart, ``VSS`` next to the core and ``VDD`` outside it.
Connect each rail at its three taps on each edge, at x = 829.92, 2,489.76 and
4,149.60 um (a sixth, a half and five sixths of the width). Sign-off feeds
the block at these six points of each rail.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Rail
     - Edge
     - y
     - x
   * - ``VDD``
     - south
     - 1.00 to 11.00 um
     - 12.32 to 4,967.20 um
   * - ``VSS``
     - south
     - 17.00 to 27.00 um
     - 12.32 to 4,967.20 um
   * - ``VSS``
     - north
     - 1,515.24 to 1,525.24 um
     - 12.32 to 4,967.20 um
   * - ``VDD``
     - north
     - 1,531.24 to 1,541.24 um
     - 12.32 to 4,967.20 um

The rail positions follow from the taps that ``flow/iona_spmv/rails.tcl``
printed for the top's floorplan (centres at y = 6.00, 22.00, 1,520.24 and
1,536.24 um). In the LEF the supply pins are the straps only. The rails and
their taps lie under the TopMetal2 obstruction, so you connect to them by the
coordinates above.

The static drop limit of 24 mV per rail counts from the taps, and your own
grid's drop up to the taps comes on top of it. The limit is shared between the
levels, 7.5 mV to each lane and 16.5 mV to the top, because their drops add.
The functional case is at 1.25 times the power of the sustained scatter-add
run (``test=workload``), and sign-off checks it at the run's own power against
1/1.25 of each share.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Level
     - Share
     - Functional, measured at 1.0 times
     - Shift, measured
   * - lane
     - 7.5 mV
     - 1.14 mV at 23.90 mW
     - 0.23 mV (``VSS``) at 12.10 mW
   * - top
     - 16.5 mV
     - 10.54 mV (``VSS``) at 171.1 mW
     - 4.84 mV (``VSS``) at 83.05 mW

The functional figures are from the sign-off runs of both levels, with power
taken over the workload run's ``SCATTER`` beats (19,866 to 36,840 ns), and the
shift figures from ``make shift-ir-lane`` and ``shift-ir-top``. Scaled to 1.25
times the power, the functional drops are 1.43 mV and 13.17 mV, so the block
uses 14.60 mV of the 24 mV in the functional case and 5.07 mV in shift. The
171.1 mW of the top includes its four lanes, about 143 mA from each rail. These
power and drop figures are estimates. They come from a simulation without
cell delays at the typical corner, so glitch power is left out, the SRAMs'
power comes from their typical Liberty tables, and the SRAMs' current is
drawn at the pins of their abstracts.

Clocks
------

Every clock enters on the north edge. The budgets of the ports count from the
mean arrival of their clock at the block's registers, so your tree must be
balanced against that mean.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - Clock
     - Pin
     - Period
     - Held low in
   * - ``clk``
     - x = 2,449.44 um, Metal2
     - 8.47 ns (118 MHz)
     - shift
   * - ``hk_clk``
     - x = 2,450.40 um, Metal4
     - 40 ns (25 MHz), asynchronous to ``clk``
     - shift
   * - ``scan_clk[4:0]``
     - x = 2,525.28 to 2,529.12 um, phase 0 on Metal4, then alternating
     - 40 ns, phase k rising at 8k ns, 20 ns high
     - functional use and capture

``clk`` and ``hk_clk`` are timed in functional and capture mode, and the
trees are the same in both. The figures below cover the top's registers in
its sign-off run (``make clock-report``), which include every register behind
a port.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Registers
     - Mean arrival (earliest, latest), slow
     - Mean arrival (earliest, latest), fast
   * - ``clk``
     - 5,542
     - 4.622 ns (4.242, 4.998)
     - 1.988 ns (1.778, 2.138)
   * - ``hk_clk``
     - 96
     - 4.311 ns (4.271, 4.346)
     - 1.903 ns (1.880, 1.922)

The lanes' registers are balanced against the top's through the lanes'
timing views. In functional mode every register on a ``clk`` port path lies
within 0.257 ns of the mean at the slow corner (the specification's limit is
0.5 ns). In capture every scan flop takes ``scan_en``, so every register is a
port register, and all 5,542 lie within 0.362 ns of the mean. The ``hk_clk``
port registers lie within 0.038 ns. In shift the port registers of
``scan_clk[0]`` lie within 0.433 ns of their mean (limit 1.2 ns), those of the
phase ``scan_clk[4]`` within 0.112 ns; the other phases have no port registers
in shift. Sign-off takes the mean midway between the early and late arrivals,
4.401 ns for ``clk`` at the slow corner.

In shift each phase reaches every register of the block (top and lanes)
within the window below after its own edge at the pin. These figures are from
``make phase-spacing`` on the same databases, in one timer session with both
levels' netlists and parasitics and with the derates applied.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Window at the registers, slow
     - Window at the registers, fast
   * - ``scan_clk[0]``
     - 3.584 to 4.824 ns
     - 1.463 to 2.104 ns
   * - ``scan_clk[1]``
     - 3.543 to 4.615 ns
     - 1.449 to 1.894 ns
   * - ``scan_clk[2]``
     - 3.041 to 3.809 ns
     - 1.227 to 1.602 ns
   * - ``scan_clk[3]``
     - 3.479 to 4.400 ns
     - 1.416 to 1.916 ns
   * - ``scan_clk[4]``
     - 3.683 to 4.764 ns
     - 1.495 to 1.977 ns

``scan_clk[4]`` passes a delay cell between its pin and its tree, about
0.59 ns at the slow corner and 0.25 ns at the fast one, so that it reaches
its registers after the late phase 3 with 6 ns to spare.

The timing views of the block (Liberty) carry the arcs of every mode with the
test controls left free. Set ``scan_mode``, ``scan_en`` and the clocks by case
analysis in your own constraints for each mode.

Resets
------

Both resets are active low. ``rst_n`` is sampled on ``clk`` for assertion
and release alike. ``hk_rst_n`` clears the housekeeping logic asynchronously
and is released through a synchronizer on ``hk_clk``. Keep both clocks running
while either reset is held.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - two synchronizer stages, the retiming register of each level and one
       cycle of margin
   * - ``hk_rst_n``
     - 3 ``hk_clk`` cycles
     - two synchronizer stages and one cycle of margin

``rst_n`` takes effect three ``clk`` edges after it falls. The interface
document gives what each reset clears and when each port accepts a transfer
again. The resets have no input budget. Inside the block their spread from the
pin is bounded to one ``clk`` cycle. In scan mode the synchronizers are
bypassed, so both resets act directly on the flops.

Port budgets
------------

A budget is the time that your side may take outside the block, counted from
the mean arrival of the port's clock at the block's registers (the tables
above), with a minimum of zero. Every budget assumes a ``sg13g2_buf_4``
driver on each input and a 20 fF load on each output. The block meets setup
with the rest of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 44 8 16 16 16

   * - Ports
     - Dir
     - Clock
     - Budget
     - Modes
   * - ``nz_tvalid``, ``nz_tdata``, ``nz_tlast``
     - in
     - ``clk``
     - 3.4 ns
     - func, capture
   * - ``nz_tready``
     - out
     - ``clk``
     - 3.4 ns
     - func, capture
   * - ``res_tready``
     - in
     - ``clk``
     - 3.8 ns
     - func, capture
   * - ``res_tvalid``, ``res_tdata``, ``res_tkeep``, ``res_tlast``
     - out
     - ``clk``
     - 3.8 ns
     - func, capture
   * - ``host_valid``, ``host_data``
     - in
     - ``clk``
     - 4.2 ns
     - func, capture
   * - ``host_ready``
     - out
     - ``clk``
     - 4.2 ns
     - func, capture
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``hk_clk``
     - 16.0 ns
     - func, capture
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``hk_clk``
     - 16.0 ns
     - func, capture
   * - ``scan_in``
     - in
     - ``scan_clk[4]``
     - 16.0 ns
     - shift
   * - ``scan_out``
     - out
     - ``scan_clk[0]``
     - 16.0 ns
     - shift
   * - ``scan_en``
     - in
     - ``clk``
     - 16.0 ns, with three cycles for setup
     - capture

In the sign-off runs every port path meets its budget in every mode at every
corner. The table gives the least slack of the paths from an input
to a register and from a register to an output, in ns, with the port that has
it. The lane's rows count against the lane's own budgets, which the
implementation plan gives under Lane port budgets. In shift some of the top's
worst paths run into or out of a lane copy, and those end or start at the
lane's pin as its timing view gives it. The typical corner lies between the
slow and fast figures in every column.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 19 19 18 18

   * - Level
     - Mode
     - Corner
     - Setup, input to register
     - Setup, register to output
     - Hold, input to register
     - Hold, register to output
   * - top
     - func
     - slow
     - +0.310 (``nz_tvalid``)
     - +3.026 (``host_ready``)
     - +0.522 (``reg_wdata[7]``)
     - +0.421 (``res_tdata[62]``)
   * - top
     - func
     - fast
     - +2.818 (``host_valid``)
     - +3.598 (``host_ready``)
     - +0.178 (``reg_wdata[7]``)
     - +0.121 (``res_tdata[59]``)
   * - top
     - capture
     - slow
     - +0.310 (``nz_tvalid``)
     - +3.026 (``host_ready``)
     - +0.522 (``reg_wdata[7]``)
     - +0.421 (``res_tdata[62]``)
   * - top
     - capture
     - fast
     - +2.818 (``host_valid``)
     - +3.598 (``host_ready``)
     - +0.178 (``reg_wdata[7]``)
     - +0.121 (``res_tdata[59]``)
   * - top
     - shift
     - slow
     - +19.274 (``scan_in[9]``)
     - +20.187 (``scan_out[9]``)
     - +0.229 (``scan_in[6]``)
     - +1.008 (``scan_out[5]``)
   * - top
     - shift
     - fast
     - +22.043 (``scan_in[9]``)
     - +22.533 (``scan_out[9]``)
     - +0.059 (``scan_in[6]``)
     - +0.414 (``scan_out[5]``)
   * - lane
     - func
     - slow
     - +1.483 (``sreq_valid[2]``)
     - +2.325 (``sq_pop``)
     - +0.161 (``ret_lane[13]``)
     - +0.594 (``xret_tag[8]``)
   * - lane
     - func
     - fast
     - +3.062 (``sreq_valid[2]``)
     - +3.433 (``sq_pop``)
     - +0.042 (``slot_op[1]``)
     - +0.191 (``xret_tag[8]``)
   * - lane
     - capture
     - slow
     - +1.038 (``scan_en``)
     - +2.219 (``scan_out[0]``)
     - +0.161 (``ret_lane[13]``)
     - +0.594 (``xret_tag[8]``)
   * - lane
     - capture
     - fast
     - +3.062 (``sreq_valid[2]``)
     - +3.433 (``sq_pop``)
     - +0.042 (``slot_op[1]``)
     - +0.191 (``xret_tag[8]``)
   * - lane
     - shift
     - slow
     - +22.325 (``scan_in[5]``)
     - +21.839 (``scan_out[0]``)
     - +0.633 (``scan_in[1]``)
     - +1.247 (``scan_out[5]``)
   * - lane
     - shift
     - fast
     - +23.177 (``scan_in[5]``)
     - +23.070 (``scan_out[0]``)
     - +0.244 (``scan_in[2]``)
     - +0.418 (``scan_out[5]``)

The resets are left out, because they have no budget. In capture,
``scan_en`` reaches the top's flops with at least +0.573 ns of setup at the
slow corner and +0.302 ns of hold at the fast corner. Its path on into the
lanes is timed flat, as described under Capture below. Over all paths, port
paths included, the least margins of the runs are +0.125 ns of setup and
+0.033 ns of hold at the top, and +0.921 ns and +0.042 ns in the lane.

Test
----

Functional use
~~~~~~~~~~~~~~

Hold ``scan_mode``, ``scan_en`` and every ``scan_clk`` low, and tie every
``scan_in`` to a constant. The block then works as specified and every
``scan_out`` is low, because each chain's output is gated by ``scan_mode``.

Chains
~~~~~~

There are 33 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Each chain
shifts its phase 4 flops first and its phase 0 flops last. The scan shift
simulation of the final netlists (``make scan-sim-top``) traced these lengths
and passed every chain, and ``make chain-balance`` traced the same lengths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Level
     - Flops each
   * - 0 to 3
     - top
     - 627
   * - 4 to 8
     - top
     - 626
   * - 9 to 13, 15 to 19, 21 to 25, 27 to 31
     - lanes 0 to 3, six chains each
     - 627
   * - 14, 20, 26, 32
     - last chain of lanes 0 to 3
     - 626

A full load or unload therefore takes 627 shift cycles, 25.08 us at 25 MHz.

Shift
~~~~~

Hold ``scan_mode`` and ``scan_en`` high and ``clk`` and ``hk_clk`` low.
Drive the five ``scan_clk`` phases in a 40 ns period, phase 0 first, each
rising 8 ns after the one before it. The specification asks for at least 6 ns
between phases at the flops. With edges exactly 8 ns apart at the pins, the
block leaves at least 6.426 ns between phases at the slow corner, from phase 1
to phase 2, and 7.333 ns at the fast corner (``make phase-spacing``), so the
spacing of your edges may fall short of 8 ns by up to 0.426 ns.
While shifting, the memories are disabled and the functional outputs follow
the chain contents.

Capture
~~~~~~~

1. After the last shift pulse, drop ``scan_en``, with every ``scan_clk``
   low.
2. Hold ``scan_en`` low and steady for at least three ``clk`` cycles
   (25.41 ns) before the capture edge. The block is timed for ``scan_en``
   reaching its pin up to 16.0 ns after the ``clk`` edge three cycles before
   the capture edge, counted from that edge's mean arrival at the block's
   registers. Your path from the tester to the pin takes its time out of those
   16.0 ns.
3. Pulse ``clk`` or ``hk_clk``, never both in one capture cycle, because
   registers cross between the two domains.
4. Raise ``scan_en`` again before shifting resumes. No timing check covers
   the time from that rise to the first shift edge. The scan simulation
   raises ``scan_en`` one ``clk`` cycle after the capture edge and shifts
   again three ``clk`` cycles later, so allow at least that.

Hold ``rst_n`` and ``hk_rst_n`` steady while you pulse any clock in scan
mode.

Inside the block, the 25.41 ns window less your 16.0 ns leaves 9.41 ns for
``scan_en`` to reach every scan flop and clock gate. The top's own flops have
all of it. The top takes 2.5 ns of it to bring ``scan_en`` from its pin to
each lane's ``scan_en`` pin, counted against the lane's mean clock arrival,
and each lane keeps 6.91 ns for its own distribution. The split was made
because flat timing across both levels, with each level given the whole
window, missed capture setup by 0.467 ns at the slow corner from ``scan_en``
into the lanes' clock gates. With the split, flat timing reads +1.163 ns of
capture setup into the lanes at the slow corner.

Views
-----

``make handoff`` builds both levels from their sources and copies the views of
their final (repaired) databases into ``build/handoff/iona_lane`` and
``build/handoff/iona_spmv``. None of them is committed, because every one of
them is generated. Each file name starts with the level's name.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Source
   * - GDS
     - ``.gds``
     - the level's final stream, the top merged with the lane's GDS and the
       SRAMs'
   * - LEF
     - ``.lef``
     - ``write_abstract_lef`` on the repaired database
   * - Liberty
     - ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, each corner in its own session with only that
       corner loaded, on that corner's parasitics
   * - SPEF
     - ``_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extraction of the repaired database, with capacitance scaled by 1.12,
       1.0 and 0.88
   * - Netlist
     - ``.v``
     - the final netlist with scan, clock trees and repair buffers
   * - SDC
     - ``_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - each mode's constraints from ``flow/sdc/``, written back by the timer on
       the final layout, so that the port budgets hold the built tree's
       arrivals

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit's fast SRAM views are characterised at -55 C, and
the fast corner uses them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it rebuilds
   * - ``make handoff``
     - ``lane-build``, then ``top-build``, then the copy into
       ``build/handoff/``
   * - ``make lane-build``
     - the lane from its sources to its repaired database and views
   * - ``make top-build``
     - ``lane-build``, then the top on the lane's views to its repaired
       database and views
   * - ``make lane-views``, ``top-views``
     - the views alone, from the level's existing repaired database
   * - ``make top-lane-views``, ``top-place``, ``top-cts``,
       ``top-route-global``, ``top-route``, ``top-gds``, ``top-eco``
     - the top stage by stage on the lane's current views, without
       rebuilding the lane
   * - ``make signoff``
     - ``handoff``, then ``signoff`` at both levels and every own check

A rebuild from the sources took 3 h 54 min for release 1.1.1
(``runs/release_1_1_1.rst``), and 4 h 3 min in two steps for release 1.1.2
(``runs/release_1_1_2.rst``).

Open items and what was not checked
-----------------------------------

``signoff/pending`` is empty: nothing is open at release 1.1.2. The figures
of this note come from that release's ``make signoff`` and its hand-off.

These were not checked:

* the block abutted to anything, in any orientation but R0, or with your
  TopMetal2 beside its rails (``make top-tm2-check`` covers the block alone),
* a connection to the taps through the LEF, which shows the rails only as
  obstruction,
* antenna rules on your wires to the block's pins, because neither LEF
  carries antenna values,
* the top's Liberty views against its own sign-off timing,
* dynamic drop and current density (electromigration), since only static drop
  is analysed,
* test patterns and fault coverage, since no ATPG was run. The scan
  simulation shows that every chain shifts and captures, and does not compare
  the captured values with a model.
