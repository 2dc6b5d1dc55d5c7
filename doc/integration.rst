Integration notes
=================

Iona-SPMV is delivered as one hard block, ``iona_spmv``, 4,979.52 by
1,576.26 um, that contains four copies of the hardened lane partition
``iona_lane`` and two SRAMs of its own. The block has no pads. This document
gives what your chip must provide around it. The behaviour at the ports is
specified in the interface document.

This note describes release 1.0 (commit 39c3c73). The block is not signed
off: the clocks item (port skew in capture and in shift) and the flat phase
spacing are open (see the README and the end of this note). The outline, the
rails and taps, the IR drop, the scan protocol's budgets, the clock latency
and skew and the closing figures come from the release run, one
``make signoff`` from a clean checkout (``runs/release_1_0.rst``), whose
databases equal those of ``runs/lane_frozen_rtl.rst`` and
``runs/top_closure.rst``. The port slack figures further down were measured on
an earlier database (``runs/top_signoff.rst``) and were not measured again, so
treat them as approximate. What fails or was not checked is listed at the end.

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
     - 1,549.26 to 1,559.26 um
     - 12.32 to 4,967.20 um
   * - ``VDD``
     - north
     - 1,565.26 to 1,575.26 um
     - 12.32 to 4,967.20 um

The rail positions follow from the taps that ``flow/iona_spmv/rails.tcl``
printed for the rebuilt top's floorplan (centres at y = 6.00, 22.00, 1,554.26
and 1,570.26 um). In the LEF the supply pins are the straps only. The rails and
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
     - 0.43 mV at 13.76 mW
     - 0.30 mV (``VSS``) at 14.18 mW
   * - top
     - 16.5 mV
     - 6.10 mV at 104.5 mW
     - 5.26 mV (``VSS``) at 90.75 mW

The functional figures are from the sign-off runs of both levels, and the
shift figures from ``make shift-ir-lane`` and ``shift-ir-top``. Scaled to 1.25
times the power, the functional drops are 0.54 mV and 7.62 mV, so the block
uses 8.16 mV of the 24 mV in the functional case and 5.56 mV in shift. The
104.5 mW of the top includes its four lanes, about 87 mA from each rail. These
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
the release's sign-off run, which include every register behind a port.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Registers
     - Mean arrival (earliest, latest), slow
     - Mean arrival (earliest, latest), fast
   * - ``clk``
     - 5,387
     - 4.774 ns (4.163, 5.240)
     - 2.061 ns (1.803, 2.241)
   * - ``hk_clk``
     - 96
     - 3.795 ns (3.733, 3.854)
     - 1.675 ns (1.645, 1.697)

The lanes' registers are balanced against the top's through the lanes'
timing views. In functional mode every register on a ``clk`` port path lies
within 0.348 ns of the mean at the slow corner (the specification's limit is
0.5 ns). In capture every scan flop takes ``scan_en``, so every register is a
port register, and 176 of 5,387 lie up to 0.611 ns from the mean, which is
open. The ``hk_clk`` port registers lie within 0.062 ns. In shift the port
registers of ``scan_clk[0]`` lie up to 1.459 ns from their mean (limit
1.2 ns, open), those of the other phases within 0.09 ns.

In shift each phase reaches every register of the block (top and lanes)
within the window below after its own edge at the pin. These figures are from
``make phase-spacing`` in the release run, in one timer session with both
levels' netlists and parasitics and with the derates applied.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Window at the registers, slow
     - Window at the registers, fast
   * - ``scan_clk[0]``
     - 2.272 to 4.513 ns
     - 0.939 to 1.959 ns
   * - ``scan_clk[1]``
     - 2.392 to 4.095 ns
     - 0.977 to 1.728 ns
   * - ``scan_clk[2]``
     - 2.507 to 4.084 ns
     - 1.010 to 1.712 ns
   * - ``scan_clk[3]``
     - 2.928 to 4.382 ns
     - 1.186 to 1.876 ns
   * - ``scan_clk[4]``
     - 2.960 to 4.165 ns
     - 1.189 to 1.775 ns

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

In the top's sign-off run the port paths meet these budgets in functional and
capture mode. The least setup slack is +0.485 ns from an input
(``nz_tvalid`` into a clock gate) and +2.695 ns to an output (``nz_tready``),
both at the slow corner. The least hold slack is +0.071 ns from an input
(``nz_tdata[83]``) and +0.054 ns to an output (``res_tdata[27]``), both at
the fast corner. In shift, hold from ``scan_in[0]`` to ``scan_in[2]`` into
the first flops of chains 0 to 2 misses by up to 0.040 ns at the fast corner,
which is open.

Test
----

Functional use
~~~~~~~~~~~~~~

Hold ``scan_mode``, ``scan_en`` and every ``scan_clk`` low, and tie every
``scan_in`` to a constant. The block then works as specified and every
``scan_out`` is low, because each chain's output is gated by ``scan_mode``.

Chains
~~~~~~

There are 32 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Each chain
shifts its phase 4 flops first and its phase 0 flops last. The scan shift
simulation of the final netlists (``make scan-sim-top``) traced these lengths
and passed every chain.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Level
     - Flops each
   * - 0 to 2
     - top
     - 686
   * - 3 to 7
     - top
     - 685
   * - 8 to 12, 14 to 18, 20 to 24, 26 to 30
     - lanes 0 to 3, six chains each
     - 627
   * - 13, 19, 25, 31
     - last chain of lanes 0 to 3
     - 626

A full load or unload therefore takes 686 shift cycles, 27.44 us at 25 MHz.

Shift
~~~~~

Hold ``scan_mode`` and ``scan_en`` high and ``clk`` and ``hk_clk`` low.
Drive the five ``scan_clk`` phases in a 40 ns period, phase 0 first, each
rising 8 ns after the one before it. The specification asks for at least 6 ns
between phases at the flops. With edges exactly 8 ns apart at the pins, the
least spacing inside the block is 5.879 ns (phase 0 to phase 1, slow corner,
``make phase-spacing``), under that 6 ns, an open item. The other phase
pairs leave at least 0.107 ns (phase 4 to phase 0 of the next period,
6.107 ns), which your own skew between those phases at the pins may take.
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
into the lanes' clock gates. The release was built with the split, and its
flat timing reads +0.580 ns of capture setup into the lanes at the slow
corner.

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

A rebuild from the sources took 3 h 58 min in the release run.

Open items and what was not checked
-----------------------------------

The lane passes its whole sign-off run. The top passes setup and hold in
every mode and corner, slew, capacitance and fanout, and clock-pin slew, and
misses two clock items, each in the release's ``signoff/pending`` with its
figure:

* port-register skew in capture, 0.611 ns on 176 registers (limit 0.5 ns),
* port-register skew in shift on ``scan_clk[0]``, 1.459 ns on one register
  (limit 1.2 ns).

Flat timing across both levels (``make flat-timing``) passes in every mode at
both corners. Flat phase spacing (``make phase-spacing``) reads 5.879 ns from
phase 0 to phase 1 at the slow corner, under the 6.0 ns that the scan
protocol above assumes, so until it is closed keep your own skew between
``scan_clk[0]`` and ``scan_clk[1]`` at the block's pins at zero, or space
those two phases further apart.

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
