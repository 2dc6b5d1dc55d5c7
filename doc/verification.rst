Verification
============

The unit is verified at its ports by one self-checking testbench,
``tb/iona_spmv_tb.sv``, against a bit-exact reference model,
``model/iona_ref.py``. The model generates every case of the bench into
``tests/cases/`` with ``tests/gen_cases.py`` (``make cases``), and each case
file carries the host words, stream beats, register accesses, resets and the
expected result beats of its run. The bench checks every result beat
(``res_tdata``, ``res_tkeep``, ``res_tlast``), the registers after each
segment, the port rules during both resets, and the latency and rate bounds of
the interface document. The lane partition is tested where it stands, as
``dut.u_lane0`` to ``dut.u_lane3`` of the same bench.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``test=workload``
     - 2,000 ``SCATTER`` beats with four different z banks in every beat, then
       ``DRAIN_Z``; the activity for power, and the drain's result rate
   * - ``test=random_mac``
     - ``MAC`` of 8,192 random nonzeros (prints ``random_nz_per_kcycle``),
       isolated and queued single-slot ``GATHER`` latency and turnaround, and
       the result rate of a 2,048-slot ``GATHER``
   * - ``test=ops``
     - every operation directed, result packing, queue ranks, the tag window,
       partial credits, back-pressure and gaps, and rounds of operations whose
       results wait behind ``res_tready``
   * - ``test=extents``
     - row extents against operations, zero and odd rows, extent errors,
       missing and extra extents, 500 extents while the stream flows, rows of
       2,044 and 2,045
   * - ``test=scatter``
     - forwarding at distances 1 to 6, merges, reserved bit 11, the merge
       patterns of the design review, ``SCATTER`` then ``DRAIN_Z``,
       saturation, one-bank rates
   * - ``test=errors``
     - every error flag and its recovery
   * - ``test=registers``
     - register map, reset values, ``HOLD``, ``STATUS``
   * - ``test=core_reset``, ``test=hk_reset``, ``test=both_reset``
     - each reset alone and both together in mid-traffic, at their minimum
       length, and the first access after each
   * - ``test=reg_reset``
     - a core reset in each core cycle of register reads and writes
   * - ``test=random``
     - random operations with errors

The concurrent assertions in the RTL run in every bench run. They cover the
gather round trip (edges 0 to 5 at the top, 6 to 7 in the lane), the scatter
read-add-write (at most five edges from queue head to the macro's write, one
term a cycle), the scatter term latency between lane and top, and the queue
and count bounds.

Coverage and mutants
--------------------

``signoff`` measures line and branch coverage and draws mutants from the RTL
as Yosys reads it. The figures below are from ``signoff run --only
coverage,mutants`` on the commit that added the result-rate bound.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Lines, branches
     - Mutants, all
     - Mutants, control
   * - ``iona_spmv``
     - 99.6%, 98.8%
     - 27 of 30
     - 20 of 20
   * - ``iona_lane``
     - 100%, 99.4%
     - 28 of 30
     - 20 of 20

Each survivor was examined, and none can be shown at the ports.

* The ``sreq_addr`` pin register's hold value stuck at 1 (``iona_lane``): every
  reader is gated by the valid bit, which is high only in the cycle after a
  load, so the mutant is equivalent. The tool's proof did not finish.
* ``~scan_en`` stuck in the memory-enable gate of ``iona_sram_x`` and
  ``iona_sram_z``: it shows only with ``scan_en`` high during traffic, which no
  functional test can drive, because every scan flop of the netlist would then
  shift. The scan shift simulation covers the memory enables in shift.
* A queue way's valid stuck at 1 in ``iona_bank_queue``: the extra write
  reaches a live entry only with ten or more requests in a 12-entry queue. The
  top's occupancy count runs three entries ahead of the queue, because pops
  take three cycles to return, so a queue never holds more than nine.

Scan shift simulation
---------------------

``make scan-sim-lane`` and ``scan-sim-top`` simulate the final netlist of each
level in Icarus (the top with the lane's netlist in its four copies), with
run-time copies of the kit's cell and memory models. Each run traces every
chain in the netlist from ``scan_in`` to ``scan_out``, then:

* flushes every chain with zeros and a marker, and checks that the marker
  arrives after exactly the traced number of flops,
* loads random data, holds ``scan_en`` low for three ``clk`` cycles, pulses
  ``clk`` once and unloads, and checks that no unloaded bit is unknown,
* shifts random data through every chain for twice the longest chain and
  compares every bit that leaves with the bit that entered,
* checks the tester's rules at every edge: ``scan_en`` steady for three
  ``clk`` cycles before a capture pulse, no ``clk`` pulse with ``scan_en``
  high, and no memory port enabled on a clock edge while ``scan_en`` is high.

The captured values are not compared with a model, so the run shows that the
chains shift and capture, not what the logic computes in capture. The cell
models get a 0.1 ns clock-to-output delay, without which flops on short
branches of a tree update before the next flop samples them, and the memories
start at zero, so the unknown check covers the logic and not the memory
contents. The random-fill part is written as a VCD file that the shift IR
check reads. ``make scan-sim-bad`` runs a spoiled lane netlist (a flop
bypassed, a chain cut, a floating data input, a memory held enabled) and a
capture with ``scan_en`` dropped one cycle early, and passes only if each of
them fails on its own fault.

Four-state reset check
----------------------

``make xprop`` elaborates the RTL in Yosys and simulates it in Icarus from an
all-unknown state through both resets, and fails if any control output is
unknown afterwards. ``make xprop-bad`` shows it failing with the resets left
out.

Implementation checks
---------------------

``signoff`` judges each level. The checks below cover the targets that it
does not measure. Each runs on the final (repaired) databases from
``make signoff`` or on its own, and each has a ``-bad`` target that spoils its
input and passes only when the check fails on that spoil. The figures are
from the runs on the databases recorded in ``runs/lane_signoff_pass.rst`` and
``runs/top_signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Rule
     - Result
   * - ``scan-sim-lane``, ``scan-sim-top``
     - every chain shifts and captures as above
     - pass, 6 and 32 chains
   * - ``shift-ir-lane``, ``shift-ir-top``
     - static drop in shift at most 0.625% (lane) and 1.375% (top), with the
       random-fill activity at the typical corner
     - lane 0.051% (VSS, 0.61 mV) at 14.2 mW, top 0.609% (VSS, 7.31 mV) at
       90.0 mW
   * - ``phase-spacing``
     - from the latest flop of a phase to the earliest of the next, at least
       6 ns, with derates
     - least 6.449 ns in the top, 6.807 ns in a lane, 6.238 ns flat (slow
       corner)
   * - ``hold-buffer-area``
     - hold buffers under 10% of the standard-cell area
     - lane 930 buffers, 3.46%; top 1,956 buffers, 4.49%
   * - ``top-floorplan-check``
     - lanes in a row along the south edge, R0, MY, R0, MY, channels of at
       most 30 um, pins on their edges, lane utilization 56%
     - pass, channels 20.16 um, lane 56.00%
   * - ``top-tm2-check``
     - 5 um between TopMetal2 lines wider than 5 um that run side by side for
       over 50 um
     - pass
   * - ``flat-timing``
     - no negative slack with both levels' netlists and parasitics in one
       session, every mode, slow and fast
     - fails: setup -0.427 ns (func, slow), -0.467 ns into the lanes
       (capture, slow), hold -0.060 ns (fast), -0.327 ns in shift (slow)

In the shift IR check at the top, each lane copy draws the power of the
lane's own shift analysis at its supply pins. Where that current is drawn
inside the lane is left to the lane's own analysis, and the two drops add
(0.61 mV and 7.31 mV against the 24 mV budget). Inside a lane, flat hold reads
1 ps worse than the lane alone.
