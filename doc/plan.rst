Iona-SPMV implementation plan
=============================

Iona-SPMV streams a sparse matrix in compressed-row order, four nonzeros per
cycle, and either multiplies it by a 4,096-entry x vector held in eight SRAM
banks or adds weighted terms into a 2,048-entry scatter accumulator z. It is
built in IHP SG13G2 at 118 MHz as two levels. The lane partition
``iona_lane`` is hardened once and placed four times. The top ``iona_spmv``
holds the shared logic and the partition instances ``u_lane0`` to
``u_lane3``. What the ports do is specified in the interface document; this
document covers how the unit is built.

Data flow
---------

The host port feeds the operation queue and the row-extent queue. The front
end takes the active operation's beats, splits them into rows by the extents,
and passes each beat to the conflict unit. The conflict unit computes the
bank, rank and merge pattern of every slot and issues the beat when every
queue that it needs has room. An issued beat goes out in one cycle to all four
lanes: slot i to lane i on the slot stream, and the beat's x requests to every
lane on the request broadcast.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Path
   * - ``LOAD_X``
     - request broadcast, x bank queue, x bank write
   * - ``GATHER``, ``MAC``
     - request broadcast, x bank queue, x bank read, return broadcast,
       reorder buffer of the requesting lane, multiplier and accumulator,
       partial FIFO, row reduction, result queue
   * - ``SCATTER``
     - slot stream, lane multiplier, scatter term to the top, merge of
       same-index terms, scatter request broadcast, scatter bank queue,
       read-add-write
   * - ``DRAIN_Z``
     - scatter request broadcast, scatter bank read-clear, partial FIFO,
       row reduction, result queue

Bank mapping
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Memory
     - Bank
     - Address
     - Lane
   * - x
     - index bits 2:0
     - index bits 11:3
     - bank / 2 (banks 2L and 2L+1 in lane L)
   * - z
     - index bits 1:0
     - index bits 10:2
     - bank

Tags and flow control
~~~~~~~~~~~~~~~~~~~~~

Beat number k of the unit carries tag k mod 32 to every lane. A lane retires
its slots in tag order and pulses ``lane_retire`` once for each. The conflict
unit issues beat k only when every lane has retired beat k-32, so a tag is
never reused while in flight.

The top keeps an occupancy count for each of the twelve bank queues (eight x,
four scatter). It adds the requests that a beat reserves when the beat issues
and subtracts one for each pop that a lane reports. A beat issues only when
every queue that it targets has room for all of its requests, counted after
the scatter merge. The count never falls below the queue's own occupancy, so
a queue never overflows.

Each slot of a beat gets a rank: its position among the beat's requests to the
same bank, in slot order. A lane writes a request at its queue's tail plus its
rank, and moves the tail by the number of the beat's requests to that queue.
So every bank queue takes up to four writes and one read per cycle.

A lane sends partial sums to the top with credits. The top's row reduction
holds a receive FIFO of ``PART_CREDITS`` = 8 entries per lane. A lane starts
with 8 credits after reset, spends one per ``part_valid``, and gets one back
for each ``part_credit`` pulse.

Scatter terms
~~~~~~~~~~~~~

A lane returns the term of each ``SCATTER`` slot at a fixed latency: the term
leaves the lane's output register on the fourth ``clk`` edge after the edge
at which the top's slot register launched the slot. The conflict unit decides
the merge pattern and the scatter ranks at issue, from the indices alone, and
reserves scatter queue space for the merged terms only. The top carries that
decision in a delay line to meet the returning terms, adds terms that share an
index, and broadcasts at most one request per index on the scatter request
broadcast. An index with bit 11 set never reaches a bank, because its slot is
dropped.

Operation boundaries
~~~~~~~~~~~~~~~~~~~~

An operation starts only when every slot of the previous operation has been
retired in every lane and the previous operation's scatter terms have all been
written. A lane retires a ``MAC`` or ``GATHER`` slot after its product or value
has left the accumulator stage, so that its partial sum is in the partial FIFO
before the next operation can push anything there. It retires a ``SCATTER``
slot when the term leaves the lane, and a ``LOAD_X`` or ``DRAIN_Z`` slot on
arrival.

Latencies
---------

The gather round trip counts from the edge at which the conflict register
launches a request (edge 0) to the edge at which the x value is written into
the requesting lane's reorder buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - 0
     - conflict register
     - top, west
   * - 1
     - request broadcast register
     - top, above the owning lane
   * - 2
     - lane input pin register, which is the queue's input
     - lane, north edge
   * - 3
     - SRAM address capture (empty queue passes the pin register straight on)
     - lane, at the macro
   * - 4
     - data register, which drives the lane's output pin
     - lane, at the macro
   * - 5
     - return broadcast register
     - top, above the owning lane
   * - 6
     - lane input pin register
     - requesting lane, north edge
   * - 7
     - reorder buffer write
     - requesting lane

A request that waits in its queue takes one edge more for each cycle of
waiting. Without conflicts the round trip is seven edges, within the limit of
eight.

The scatter read-add-write accepts one term per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - queue head presented to the read port
   * - 1
     - read address captured by the macro
   * - 2
     - data register
   * - 3
     - add register, sum of the term and the newest value of its address
   * - 4
     - write register, which drives the write port
   * - 5
     - write captured by the macro

The two-port macro gives stale data when it reads and writes one address on
the same edge. A term read at edge e therefore takes its operand from the
newest in-flight sum of the same address whose write reaches the macro at or
after e. Those are the sums held in the add register, the write register and
two history registers that keep the last two written (address, sum) pairs. A
term d cycles behind an earlier term to the same address takes the add
register for d = 1, the write register for d = 2, the first history register
for d = 3 and the second for d = 4. From d = 5 the macro's own read is
current. A drain is a read-add-write that writes 0 and returns the operand.

Lane partition ports
--------------------

All lane ports are on the north edge. Every input is registered at its pin,
and every output comes from a register, the x bank read data straight from the
data register beside its macro. Bit fields of a per-slot or per-bank bus are
packed with slot or bank 0 in the low bits.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset from the top
   * - ``lane_id``
     - in
     - 2
     - lane number, tied at the top
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_clk``
     - in
     - 5
     - shift phases
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - the lane's chains
   * - ``xreq_valid``
     - in
     - 4
     - x request of slot i present
   * - ``xreq_write``
     - in
     - 1
     - the beat writes x (``LOAD_X``)
   * - ``xreq_tag``
     - in
     - 5
     - the beat's tag
   * - ``xreq_bank``
     - in
     - 12
     - 3 bits per slot
   * - ``xreq_addr``
     - in
     - 36
     - 9 bits per slot
   * - ``xreq_rank``
     - in
     - 8
     - 2 bits per slot
   * - ``xreq_wdata``
     - in
     - 64
     - 16 bits per slot
   * - ``sreq_valid``
     - in
     - 4
     - scatter request i present
   * - ``sreq_drain``
     - in
     - 1
     - the requests are drains
   * - ``sreq_bank``
     - in
     - 8
     - 2 bits per request
   * - ``sreq_addr``
     - in
     - 36
     - 9 bits per request
   * - ``sreq_rank``
     - in
     - 8
     - 2 bits per request
   * - ``sreq_value``
     - in
     - 76
     - merged term, 19 bits per request
   * - ``ret_valid``
     - in
     - 8
     - return of x bank b present
   * - ``ret_data``
     - in
     - 128
     - 16 bits per bank
   * - ``ret_lane``
     - in
     - 16
     - requesting lane, 2 bits per bank
   * - ``ret_tag``
     - in
     - 40
     - 5 bits per bank
   * - ``slot_valid``
     - in
     - 1
     - this lane's slot of the beat
   * - ``slot_op``
     - in
     - 3
     - opcode of the beat
   * - ``slot_tag``
     - in
     - 5
     - the beat's tag
   * - ``slot_value``
     - in
     - 16
     - the slot's value
   * - ``slot_weight``
     - in
     - 16
     - w[r] of the slot's row
   * - ``slot_row_end``
     - in
     - 1
     - this lane's last slot of its row
   * - ``slot_drop``
     - in
     - 1
     - the slot is dropped
   * - ``part_credit``
     - in
     - 1
     - the top freed one receive entry
   * - ``xret_valid``
     - out
     - 2
     - read data of the lane's x bank j present
   * - ``xret_data``
     - out
     - 32
     - 16 bits per bank
   * - ``xret_lane``
     - out
     - 4
     - requesting lane, 2 bits per bank
   * - ``xret_tag``
     - out
     - 10
     - 5 bits per bank
   * - ``xq_pop``
     - out
     - 2
     - x bank queue j popped one entry
   * - ``sq_pop``
     - out
     - 1
     - scatter bank queue popped one entry
   * - ``lane_retire``
     - out
     - 1
     - one slot retired
   * - ``part_valid``
     - out
     - 1
     - partial sum present
   * - ``part_data``
     - out
     - 40
     - partial sum, or a sign-extended gathered or drained value
   * - ``term_valid``
     - out
     - 1
     - scatter term present
   * - ``term_value``
     - out
     - 17
     - rounded term

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 20 20

   * - Memory
     - Macro
     - Count
     - Place
     - Clock to output, slow
   * - x bank
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 8
     - lane, south edge
     - 6.25 ns
   * - scatter bank
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - lane, south edge
     - 6.56 ns
   * - row-extent queue
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - top, west end
     - 5.25 ns
   * - result queue
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - top, east end
     - 5.25 ns

Every SRAM output goes straight into a register beside the macro.
``A_DLY`` and ``B_DLY`` are tied high, the byte masks are all ones and the
BIST inputs are tied off. The memory enables are gated off while ``scan_en``
is high.

Clocks and resets
-----------------

Each level splits its registers into five phase groups of about equal size.
The clock of group k is ``clk OR (scan_clk[k] AND scan_mode)``, built by the
``iona_clock_combine`` wrapper. The housekeeping registers of the top use
``hk_clk`` in place of ``clk``. The selection never depends on ``scan_en``.

``rst_n`` is sampled by a two-stage synchronizer at the top, with no
asynchronous clear. Each level then retimes the synchronized reset once, and
that register clears the level's logic through the asynchronous clear pins.
Assertion and release are therefore both launched from a ``clk`` edge, and the
timer checks the clear-to-output paths into the SRAM pins against the macros'
setup and hold. This is why an SRAM never sees a half-cleared address or
enable. In scan mode the synchronizer and the retiming register are bypassed
by ``rst_n``.

``hk_rst_n`` clears the housekeeping logic asynchronously and is released
through a two-stage synchronizer on ``hk_clk``. The housekeeping side keeps a
copy of the core's reset state, set asynchronously by ``rst_n`` and released
through a two-stage synchronizer. The copy then passes two more ``hk_clk``
registers before any logic reads it, and a core register's response is held
back until that delayed copy covers the cycle in which the response was
captured.

Clock trees
~~~~~~~~~~~

Each combiner drives a tree of its own, and the tree builder balances the
trees of one clock against each other and, at the top, against the lanes'
clock latency from their timing views. In shift mode the scan clocks enter at
the combiners, so the trees that share a scan clock but not a functional
clock are balanced by the flow itself. The top's housekeeping tree shares
phase 0 with the core tree of phase 0, and after the tree is built the flow
adds buffers at the housekeeping combiner's output until its mean latency from
the ``scan_clk[0]`` port matches the core tree's at the slow corner. At the
fast corner the two still differ by up to 0.45 ns, so the chains cross from
the later core tree into the earlier housekeeping tree and never back: the
housekeeping flops are stitched last in their phase segment.

The functional constraints hold the scan clocks at 0, so the flow buffers the
scan clock nets in a repair of their own, with every other net held, and puts
a strong buffer beside each lane's ``scan_clk`` pin.

Timing repair
~~~~~~~~~~~~~

The flow repairs setup and hold after the tree, with margins of 0.1 ns, from
placement parasitics. Timing is then repaired once more on the routed database
of each level, on parasitics extracted from its wires (``make lane-eco`` and
``top-eco``). A clock gate sits higher in its tree than the registers that it
gates, so its enable path has less time than a register's. Where an enable
still misses setup, that stage delays the gate's clock with buffers at its
clock pin, as far as the paths from its registers allow. It then repairs hold
with a margin of 0.05 ns, routes the block again and repairs antennas. Its
database is the one that sign-off reads.

Sizing
------

``REQ_QUEUE_DEPTH`` sets the entries of each bank queue. It takes its default
from ``BANK_QUEUE_DEPTH`` in ``iona_pkg``, which the top also uses for its
occupancy counts, and it must be a multiple of four from 8 to 24, because each
of the queue's four write ways serves a quarter of the entries.

The first synthesis at depth 16 gave the lane 18,978 instances and 4,088
flops, against the plan's 15,000 and 4,500. The depth is set to 12, the
smallest depth at which the sustained scatter-add run keeps every scatter bank
busy every cycle. The bench measured these figures on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Depth
     - ``test=workload``, cycles for 2,000 scatter beats and the 2,048-result drain
     - ``test=random_mac``, nonzeros per 1,000 cycles
   * - 8
     - 5,087
     - 3,912
   * - 12
     - 4,091
     - 3,936
   * - 16
     - 4,091
     - 3,936

Depth 8 would come nearest the instance estimate, but its scatter queues run
dry while the credits travel back to the top, so that the banks idle one cycle
in five. The throughput target of 3.2 nonzeros per cycle, stated at depth 16,
is met at depth 12 with the same figure.

Scan chains
~~~~~~~~~~~

Every chain holds at most 800 flops, and all chains lie within 10% of each
other. At depth 12 the lane has six chains of 626 or 627 flops (3,761 flops).
The top has about 5,480 flops, over the plan's 4,000 because of the four
eight-entry receive FIFOs of the row reduction (1,280 flops) and the per-lane
copies of the request broadcast, so it has eight chains of about 685 flops,
within 10% of the lane's. Each chain runs
phase 4 flops first and phase 0 flops last, so every crossing between phase
groups shifts the receiving flop at least 8 ns before the sending one.

Phase groups
~~~~~~~~~~~~

Whole unit instances are assigned to phase groups in ``iona_lane`` and
``iona_spmv``. The lane's split is 20.7%, 18.0%, 21.0%, 22.0% and 18.3% of its
flops, and the top's 18%, 21%, 19%, 20% and 21%, each within 5 points of 20%.

Floorplan
---------

Lane partition
~~~~~~~~~~~~~~

The lane is 1,209.60 by 1,020.60 um, 2,520 pitches of 0.48 um by 270 rows of
3.78 um, with a core of 1,200.00 by 1,013.04 um. It is sized from the scan
netlist at depth 12: the standard-cell area with 20% growth for the clock tree
and repair, plus 241,269 um2 of SRAM, at 56%. The routed and repaired lane
measured 56.0% (439,440 um2 of standard cells).

The three SRAMs stand in a row along the south edge, turned MX so that their
pins face north: x bank 0 at x = 4.80 um, x bank 1 at 262.08 um and the scatter
bank at 518.88 um, 20 um apart. Rows are cut within 10.56 um beside each macro
and 7.56 um above it. The 633 ports are on the north edge, alternating Metal2
and Metal4, grouped west to east as x requests, x returns, return broadcast,
slot stream, clock, reset and scan, partial sums and terms, and scatter
requests.

The supply pins are TopMetal1 straps 4 um wide running north and south, VDD at
37.8 um plus multiples of 75.6 um and VSS at multiples of 75.6 um, symmetric
about the centre line at x = 604.8 um, so that a mirrored copy lands on the
same top grid. Metal5 straps 2 um wide at a 16 um pitch cross the SRAMs and
join their Metal4 supply pins.

Top level
~~~~~~~~~

The die is 4,979.52 by 1,580.04 um. The four lane copies sit at y = 30.24 um
and x = 40.32, 1,270.08, 2,499.84 and 3,729.60 um, in orientations R0, MY, R0
and MY, with channels of 20.16 um (42 pitches), so that every copy's pins land
on the top's tracks. The top's logic fills a strip of 132 rows (499 um) north
of them. In global routing of the first top run, 1,059 nets crossed the
busiest cut of the strip and used 64% of its Metal3 and Metal5 tracks, so the
strip is not made shorter. The row-extent SRAM stands at the west end of the
strip and the result SRAM at the east end, both with pins facing south.

TopMetal2 straps 4 um wide run over the lanes' TopMetal1 straps across the
whole die with via arrays, and end in TopMetal2 rails 10 um wide and 6 um apart
along the north and south edges. Each rail has three taps on each of those
edges.

Timing budgets
~~~~~~~~~~~~~~

With 5% derate and 250 ps of uncertainty, a cycle leaves 8.22 ns at the slow
corner. An x bank read takes 6.25 ns and a scatter bank read 6.56 ns, 6.56 and
6.89 ns after derate, which leaves 1.3 to 1.7 ns for the data register's setup
and the clock skew, so every SRAM output goes straight into a register beside
the macro.

Every crossing between the levels runs from a register in one level to a
register at the pin of the other. The lane's inputs and registered outputs get
4.2 ns outside the lane, which leaves the lane 4.02 ns. The x bank read data
leaves the data register beside its macro and crosses about 1 mm of the lane,
so it gets 5.22 ns inside the lane and 3.0 ns at the top, where the return
broadcast register sits above the lane.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 24 mV limit is shared: 7.5 mV to the
lane and 16.5 mV to the top. Static drop is linear in current, so the
functional case at 1.25 times the sustained scatter-add power is checked at
that run's own power against 1/1.25 of each share, 0.5% of 1.2 V for the lane
and 1.1% for the top. The shift case is checked at the random-fill shift run's
own power against the full shares, 0.625% and 1.375%.
