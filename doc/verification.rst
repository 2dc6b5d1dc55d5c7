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
       length, and the first access after each; ``test=both_reset`` ends
       with a scan session
   * - ``test=reg_reset``
     - a core reset in each core cycle of register reads and writes
   * - ``test=random``
     - random operations with errors

The sign-off command runs at most twelve bench runs, so ``make
bench-directed`` builds the same bench with Verilator and runs two more, as
``make check`` does.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``test=empty_rows``
     - ``MAC`` operations with 26, 300 and 700 empty rows between slots of one
       beat, three runs of eight between the four slots of a beat, 120 with a
       slow host port, a ``MAC`` padded with 29 empty rows inside its only
       beat, and random rows of which more than half are empty
   * - ``reset_gather``
     - a directed bench (``tests/directed/iona_reset_gather_tb.sv``) that
       resets the core for exactly four ``clk`` cycles at each of the first 16
       cycles after a ``GATHER``'s first beat, and checks a ``GATHER`` after
       each reset

The concurrent assertions in the RTL run in every bench run, except during
the scan session below. They cover the gather round trip (edges 0 to 5 at the
top, 6 to 7 in the lane), the scatter read-add-write (at most five edges from
queue head to the macro's write, one term a cycle), the scatter term latency
between lane and top, and the queue and count bounds.

Scan session
~~~~~~~~~~~~

The last segment of ``test=both_reset`` checks that shift leaves the memories
alone. With the unit idle, the bench stops ``clk`` and ``hk_clk`` low, raises
``scan_mode`` and ``scan_en``, and pulses the five shift phases for 64 periods
(rising 8 ns apart, 4 ns wide) with random ``scan_in``. Throughout the shift
the host port offers a one-beat ``LOAD_X`` and the stream port offers its
beat, which writes one index on each odd x bank, so the second bank of every
lane is addressed. The bench then leaves scan mode as a tester does: both
resets are asserted between pulses, ``scan_en`` is low for three ``clk``
cycles, three capture pulses go to ``clk`` and then three to ``hk_clk``,
``scan_mode`` falls, and both resets are released at their minimum length
with the clocks running. A ``GATHER`` of the four indices and a full check of
x and z must then return the values from before the session, because the
memories are disabled while ``scan_en`` is high and both resets keep x and z.

In the RTL the shift pulses clock every register with its functional input,
so the offered ``LOAD_X`` reaches the x banks and only the memory enable gate
keeps it out of the macros. In a netlist the scan flops ignore the ports. The
bench turns the design's assertions off from the start of the session until
the resets are released, because in a netlist simulation the shifting flops
give the neighbouring level inputs that no functional transfer makes. The run
passes on the synthesized and final netlists of both levels as the gate
simulation builds them (the top with RTL lanes, and the lane inside the RTL
top), from three random starts and from all ones.

With the gate removed from a copy of ``iona_sram_x`` (``memory_enable =
enable``), the run fails: the ``GATHER`` after the session returns the four
offered values, and the x check fails.

Coverage and mutants
--------------------

``signoff`` measures line and branch coverage and draws mutants from the RTL
as Yosys reads it, 30 over all modules and 20 more in control logic. The
figures below come from these two runs, each with ``-j 4``:

* ``signoff run signoff/iona_spmv.toml --only bench,coverage,mutants --out
  build/verify/top_mut``
* ``signoff run signoff/iona_lane.toml --only bench,coverage,mutants --out
  build/verify/lane_mut``

The rows marked before are the same commands on the testbench without the
scan session (``build/verify/top_before`` and ``build/verify/lane_before``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Level
     - Testbench
     - Lines, branches
     - Mutants, all
     - Mutants, control
   * - ``iona_spmv``
     - before
     - 99.6%, 98.0%
     - 27 of 30
     - 20 of 20
   * - ``iona_spmv``
     - now
     - 99.6%, 98.6%
     - 28 of 30
     - 20 of 20
   * - ``iona_lane``
     - before
     - 100%, 96.4%
     - 28 of 30
     - 20 of 20
   * - ``iona_lane``
     - now
     - 100%, 96.9%
     - 29 of 30
     - 20 of 20

The scan session catches the memory enable gate of ``iona_sram_x`` at both
levels (``u_lane1.g_x[1]`` in the top's draw, ``g_x[1]`` in the lane's), and
its scan mode reaches the reset bypass of the synchronizers, which raises the
branch figures. The branches still missed are the arm of the assertion-enable
counters that clears them after a reset shorter than four edges, and the
carries of the ``DROPPED`` and ``OPS_DONE`` counters.

Three survivors remain. None of them can be shown at the ports.

* ``iona_spmv``: the hold value of ``sreq_addr_q[6]`` stuck at 1 in
  ``u_lane2``. The pin register feeds only the scatter queue's write entries,
  and the queue takes an entry only with its valid bit, which is high only in
  the cycle after a load. A proof at the scatter queue's outputs shows the
  mutant equivalent in functional mode (below); the proof of the whole lane
  is undecided, and scan mode rests on an argument, not on a proof.
* ``iona_spmv``: ``~scan_en`` stuck at 1 in the read enable of
  ``iona_sram_z`` in ``u_lane3``. The write enable keeps its gate, and the
  reset that ends a scan session discards whatever a read during shift
  returned, so only the read current changes, which no bench can measure.
  The memory watch of the scan shift simulation covers this gate on the
  netlist.
* ``iona_lane``: a write way's valid stuck at 1 in the queue of ``g_x[1]``.
  The way then writes a zero entry at its place past the tail in every
  cycle, which reaches a live entry only when the queue holds ten or more
  requests. An x queue takes a request in every cycle in which it holds one,
  and the top's occupancy count also holds the requests on their way to the
  queue and the pops that it has not yet seen, which keeps a 12-entry queue
  at nine or fewer. A monitor in a scratch copy of the bench saw at most nine in any
  x queue over all twelve runs. The mutant leaves the queue's count alone, so
  a check of the fill bound would not catch it either. The bench cannot carry
  a check into the lane, because ``signoff``'s design check rejects a
  ``bind`` in the bench as reaching inside the design, and the RTL is frozen.

Equivalence of the ``sreq_addr_q`` mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof compares ``iona_lane`` with a copy that holds 1 in
``sreq_addr_q[6]`` whenever no scatter request arrives. Both are read with
``read_slang``, flattened and joined in a Yosys miter, and SymbiYosys proves
the miter with ``abc pdr``. The macros are cut out: their inputs are compared
as outputs, and their outputs are inputs shared by both copies. The proof
covers functional mode (``scan_mode`` and ``scan_clk`` low, so that every
register is on ``clk``), with ``scan_en`` free, from a start of zeros. The
SymbiYosys files and logs are in ``build/verify/equiv``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Proof
     - Scope
     - Outcome
   * - whole lane
     - every lane output and macro input
     - undecided, ``abc pdr`` stopped at its limit of 3,300 s of CPU in
       frame 8
   * - lane cut at the scatter queue
     - the queue's ``head_valid``, ``head_entry`` and ``pop``, with its
       ``head_ready`` a free input shared by both copies
     - proved, 21 s of CPU
   * - the cut proof with the loaded value spoiled (bit 6 forced to 1 on
       every load)
     - as above
     - fails, counterexample at step 3

The cut proof is enough, because ``sreq_addr_q`` reaches the rest of the lane
only through the scatter queue's outputs, and the cut design keeps everything
that feeds the queue except ``head_ready``, which comes from the scatter bank.
The mutant is therefore equivalent in functional mode. Scan mode is not
covered by the proof, but there ``sreq_valid_q`` and ``sreq_addr_q`` still
share one phase clock, so the same argument holds.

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

Chain balance
-------------

``make chain-balance`` traces every chain at the block's ports through the
final netlists of both levels, the lane's chains through its four copies, and
judges them together: as many chains as the RTL package gives, at most 800
flops each, and the longest at most 1.1 times the shortest. It writes the
lengths to ``build/scan/chain_balance/chain_lengths.txt``.
``make chain-balance-bad`` judges the lengths traced in release 1.1.1's final
netlists (``tests/cases/scan/chain_lengths_release_1_1_1.txt``), eight top chains
of 704 and 705 flops against the lanes' 626 and 627, and passes only if the
check fails on the balance.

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
from the ``make signoff`` of release 1.1.2 (``runs/release_1_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Rule
     - Result
   * - ``scan-sim-lane``, ``scan-sim-top``
     - every chain shifts and captures as above
     - pass, 6 and 33 chains
   * - ``chain-balance``
     - every chain at the block's ports at most 800 flops, the longest at
       most 1.1 times the shortest
     - pass, 33 chains of 626 to 627 flops (0.2%)
   * - ``shift-ir-lane``, ``shift-ir-top``
     - static drop in shift at most 0.625% (lane) and 1.375% (top), with the
       random-fill activity at the typical corner
     - lane 0.019% (VSS, 0.23 mV) at 12.1 mW, top 0.404% (VSS, 4.84 mV) at
       83.0 mW
   * - ``phase-spacing``
     - from the latest flop of a phase to the earliest of the next, at least
       6 ns, with derates
     - pass: least 6.477 ns in the top, 6.538 ns in a lane in place,
       6.426 ns flat (slow corner, phase 1 to phase 2)
   * - ``hold-buffer-area``
     - hold buffers under 10% of the standard-cell area
     - lane 715 buffers, 2.81%; top 1,966 buffers, 4.34%
   * - ``top-floorplan-check``
     - lanes in a row along the south edge, R0, MY, R0, MY, channels of at
       most 30 um, pins on their edges, lane utilization 56%
     - pass, channels 20.16 um, lane 56.07%
   * - ``top-tm2-check``
     - 5 um between TopMetal2 lines wider than 5 um that run side by side for
       over 50 um
     - pass
   * - ``flat-timing``
     - no negative slack with both levels' netlists and parasitics in one
       session, every mode, slow and fast
     - pass: setup +0.125 ns (func and capture, slow), hold +0.004 ns
       (shift, fast, from ``scan_in[6]``), setup into the lanes +1.163 ns

In the shift IR check at the top, each lane copy draws the power of the
lane's own shift analysis at its supply pins. Where that current is drawn
inside the lane is left to the lane's own analysis, and the two drops add
(0.23 mV and 4.84 mV against the 24 mV budget).
