Iona-SPMV implementation plan
=============================

Iona-SPMV streams a sparse matrix in compressed-row order, four nonzeros per
cycle, and either multiplies it by a 4,096-entry x vector held in eight SRAM
banks or adds weighted terms into a 2,048-entry scatter accumulator z. It is
built in IHP SG13G2 at 118 MHz as two levels. The lane partition
``iona_lane`` is hardened once and placed four times. The top ``iona_spmv``
holds the shared logic and the partition instances ``u_lane0`` to
``u_lane3``. What the ports do is specified in the interface document.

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
its slots in tag order and pulses ``lane_retire`` once for each. It retires
every slot that it receives, dropped ones included, and retires nothing for a
beat that has no slot for it, which happens only in an operation's last beat.
The conflict unit counts each lane's slots, adding those that a beat issues
and subtracting the retire pulses, and issues a beat only while every lane's
count is below 32. The next operation starts with every count at zero, so a
tag is never reused while in flight.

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

The front end tells the row reduction which lanes hold a part of each row
with a row descriptor. Up to four descriptors a cycle enter a queue of 32,
which takes a new group only while it holds at most 24. A ``MAC``'s empty rows
between two rows with nonzeros go as one run descriptor, whose row count waits
in a four-entry run queue beside the descriptors, and the row reduction gives
a 0 result per cycle for each of its rows. A beat that the row splitter still
holds therefore needs at most four row descriptors and three runs, and the queue
always drains to room for them, because every row ahead of them belongs to a
beat that has issued.

Scatter terms
~~~~~~~~~~~~~

A lane returns the term of each ``SCATTER`` slot that is not dropped at a
fixed latency: the term leaves the lane's output register on the fourth
``clk`` edge after the edge at which the top's slot register launched the
slot. The conflict unit decides the merge pattern and the scatter ranks at
issue, from the indices alone, and reserves scatter queue space for the merged
terms only. The top carries that decision in a delay line to meet the
returning terms, adds terms that share an index, and broadcasts at most one
request per index on the scatter request broadcast. An index with bit 11 set
never reaches a bank, because its slot is dropped.

Operation boundaries
~~~~~~~~~~~~~~~~~~~~

An operation starts only when every slot of the previous operation has been
retired in every lane and the previous operation's scatter terms have all been
written. A lane retires a ``MAC`` or ``GATHER`` slot after its product or
value has left the accumulator stage, so that its partial sum is in the
partial FIFO before the next operation can push anything there. It retires a
``SCATTER`` slot when the term leaves the lane, and a ``LOAD_X`` or
``DRAIN_Z`` slot on arrival.

After a ``DRAIN_Z``, every scatter queue is also empty. A lane's partial FIFO
takes drained values and partial sums in the order in which their space is
reserved, so a ``GATHER`` or ``MAC`` slot that reached a lane while drains
still waited in its scatter queue would send its sums ahead of the drained
values.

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
     - this lane's last slot of its row, and high on every ``GATHER`` slot
   * - ``slot_drop``
     - in
     - 1
     - the slot is dropped, and gives a value of 0 for a ``GATHER`` or
       ``MAC`` slot and no term (``term_valid`` stays low) for a ``SCATTER``
       slot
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

Besides the tag window, the occupancy counts and the operation boundaries
above, the lane relies on the top's timing only as follows. Any other timing
of its inputs is free.

* The x returns and scatter requests of a beat need no spacing from the
  beat's slot and may reach the lane before it, because the reorder buffer
  keeps each return by its tag.
* A bank queue entry is free from the edge at which the lane raises
  ``xq_pop`` or ``sq_pop``, so the top may count it free on the first edge
  that samples the pulse.
* ``part_credit`` may be high as early as the cycle in which the
  ``part_valid`` that it answers is high.
* The top gives the first beat after a reset tag 0, but the lane takes any
  tag there, because the reset clears its reorder buffer.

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

In the lane the three stages next to the registers are built before the tree
builder runs (``flow/common/clock_leaves.tcl``). A clock gate of more than 64
registers is split into copies, every gate gets a buffer at its side, and
leaves of ``sg13g2_buf_2`` drive at most eight flops each. The registers on a
combiner's own net are clustered in the same way behind a buffer that stands
in for a gate, and each SRAM clock pin gets a chain of three buffers. Every
register and memory pin then sits three stages below a load of its combiner's
net, and the tree builder buffers only the combiners' nets and the ``clk``
pin's net. ``flow/common/clock_balance.tcl`` then sizes each buffer between
``sg13g2_buf_1`` and ``sg13g2_buf_8`` against the one above it, until the
registers below it arrive within 50 ps of their neighbours at the slow corner,
and sizes up every buffer whose clock pins see more than 0.18 ns of slew
there, about 135 ps at the typical corner where sign-off allows 150. The tree
builder's own lane trees, one per gate with leaves of four flops, took 1,317
``sg13g2_buf_8``. The leaves cut that to about 780 smaller buffers and the
lane's clock power from 4.70 to 2.85 mW (``runs/lane_clock_leaves.rst``).

At the top a gate's registers lie along the 5 mm strip, so the tree builder
builds the whole tree with its default buffers, ``sg13g2_buf_16`` every
100 um and leaf clusters of 50 um. Trees of ``sg13g2_buf_4`` and
``sg13g2_buf_8`` with a repeater every 300 um, sized by ``clock_balance.tcl``,
took half the clock power at the tree stage but spread the registers beyond
the port skew bound after routing (``runs/repair_layout.rst``). A planned ``clk`` trunk from the
pin to the lanes and combiners was tried and left out, because with it the
tree builder no longer balanced each combiner's register and memory trees
against each other (``runs/top_clock_trials.rst``).

The top's target for its mean ``clk`` arrival at the slow corner is the lane's
mean ``clk`` latency from its pin plus the arrival of ``clk`` at the latest of
the four lanes' pins, so that the registers on both sides of a crossing take
the same edge together. The top's own tree is the longer one, so the
lanes' pins are delayed until the lanes' registers line up with the top's
(``runs/top_clock_trials.rst``). The top's registers arrive at 4.852 ns at
the slow corner, against the lane's 1.874 ns from its pin.

Each combiner drives a tree of its own, and the tree builder balances the
trees of one clock against each other and, at the top, against the lanes'
clock latency from their timing views. At the slow corner it left the top's
five phase trees 0.47 ns apart, and in shift the scan clocks enter at the
combiners, so the trees that share a scan clock but not a functional clock are
not balanced by it at all. After the tree is built, the top's flow therefore:

- delays the ``clk`` input of each phase combiner until the phases' mean
  arrivals at the slow corner lie within 0.07 ns (this input carries only
  ``clk``);
- delays the scan clock input of each combiner of a phase until its registers
  take the phase's shift clock with the latest combiner's, and each lane's
  ``scan_clk`` pin until it takes the phase with the latest lane (these carry
  only the scan clocks);
- adds buffers at the housekeeping combiner's output until its registers take
  phase 0 with the core's phase 0 registers;
- moves sinks far from their leaf to a nearer leaf or a chain, feeds leaves
  whose registers arrive over 0.3 ns after the mean from an earlier buffer of
  their tree, and delays registers over 0.3 ns before the mean at their leaf.
  Behind a clock gate, only the gate's own buffers may feed a moved sink or
  leaf: fed from the gate's output, an ``sg13g2_slgcp_1`` drove eight
  buffers across 300 um, took 1.17 ns, and made all its registers late
  (``runs/top_repair_1_2.rst``).

Those steps run on placement parasitics, which misjudge long wires against
cells, so the repair stage runs the balance and the early-register delay once
more on the routed wires, extracted as sign-off extracts them, before any
repair (``runs/top_phase_balance.rst``). There the lanes' ``clk`` and
``scan_clk`` pins are delayed until each lane's registers take each clock with
the top's core registers, from the lane's own mean latency per clock, which the
lane's views carry (``iona_lane_latency_func.txt`` and
``iona_lane_latency_shift.txt``, written by ``flow/common/clock_latency.tcl``).
Ahead of those steps the stage puts a delay cell, ``sg13g2_dlygate4sd3_1``,
between the ``scan_clk[4]`` port and its input buffer
(``flow/iona_spmv/clock_tune.tcl``). In shift, phase 3 reaches its flops
latest at both levels and phase 4 earliest, so the spacing from phase 3 to
phase 4 is the least of the five; the cell moves every phase 4 arrival, at
the top and in the lanes, later by about 0.59 ns at the slow corner and
0.25 ns at the fast one, out of the spacing from phase 4 to phase 0. Only
shift sees it, since func and capture hold every ``scan_clk`` low. The housekeeping flops are stitched
last in their phase segment, so the chains cross from the core tree into the
housekeeping tree and never back.

The table below gives the trees as built by the ``make signoff`` of
release 1.1.2, from ``make clock-report`` on that run's sign-off runs
(``runs/release_1_1_2.rst``). Each figure is the mean arrival at the level's
own registers after the level's clock pin, with the spread from the earliest
to the latest register in brackets. For a lane the arrival counts from the
lane's pins. The top's ``scan_clk[4]`` includes its root delay.

.. list-table::
   :header-rows: 1
   :widths: 18 16 33 33

   * - Level
     - Clock
     - Slow corner
     - Fast corner
   * - lane
     - ``clk``
     - 1.859 ns (0.646)
     - 0.759 ns (0.264)
   * - lane
     - ``scan_clk[0]`` to ``[4]``
     - 1.606 to 2.011 ns (at most 0.410)
     - 0.640 to 0.811 ns (at most 0.146)
   * - top
     - ``clk``
     - 4.622 ns (0.756)
     - 1.988 ns (0.360)
   * - top
     - ``hk_clk``
     - 4.311 ns (0.075)
     - 1.903 ns (0.042)
   * - top
     - ``scan_clk[0]`` to ``[4]``
     - 3.615 to 4.401 ns (at most 0.859)
     - 1.529 to 1.868 ns (at most 0.417)

In release 1.0, before the phase balance, the top's ``clk`` tree read
4.774 ns (1.077) and its scan clocks 3.637 to 3.868 ns (at most 1.899) at the
slow corner.

The phases rise 8 ns apart at the pins, and the spacing at the flops is 8 ns
less the difference between the latest clock arrival of one phase and the
earliest of the next. ``make phase-spacing`` measured it in the ``make
signoff`` of release 1.1.2 (``runs/release_1_1_2.rst``), with both levels in
one timer session and the derates applied. The least spacing is 6.477 ns
within the top, 6.538 ns within a lane in place and 6.426 ns across the whole
block at the slow corner (7.345, 7.422 and 7.333 ns at the fast corner),
against the specification's 6 ns. Across the block the least is from phase 1
to phase 2; from phase 3 to phase 4 it is 7.283 ns, and from phase 4 to
phase 0 6.820 ns.

The functional constraints hold the scan clocks and ``scan_mode`` at 0, so no
repair buffers their nets. After placement the top's flow builds a chain of
strong repeaters from each port's buffer to every group of far loads
(``flow/iona_spmv/scan_distribution.tcl``).

Timing repair
~~~~~~~~~~~~~

The flow repairs setup and hold after the tree, with margins of 0.1 ns, from
placement parasitics. Timing is then repaired once more on the routed database
of each level, on parasitics extracted from its wires (``make lane-eco`` and
``top-eco``). A clock gate sits higher in its tree than the registers that it
gates, so its enable path has less time than a register's. Where an enable
still misses setup, that stage delays the gate's clock with buffers at its
clock pin, as far as the paths from its registers allow. It then repairs hold
with a margin of 0.05 ns, routes the block again and repairs antennas. At
the top, touch-ups follow on the routed database
(``flow/common/eco_touchup.tcl``), one session for each mode in turn: the
flow constraints, then shift's and capture's. Each reads the parasitics
extracted from the last wires and its mode's constraints, and, where setup is
under 0.05 ns or hold under 0.01 ns, resizes towards 0.1 ns of setup, puts
a buffer at the clock pin of a clock gate whose enable is still under
0.05 ns (while the gate's registers stay within 0.46 ns of the mean clock
arrival), adds hold buffers towards 0.03 ns and routes the changed nets
again. The resizer cannot add buffers on a routed path, so a long enable path
whose drivers are at their largest is mended on the clock side. The rounds
repeat until a whole round leaves the database as routed, three rounds at
most, so that every mode is timed on the wires of the last routing. The port
constraints take as reference the register whose clock arrives nearest the
mean, chosen when they are read, and sign-off reads them on the final
database, so each session reads its constraints once the extracted parasitics
are in. The last database is the one that sign-off reads.

The antenna repair runs diode rounds first: a diode beside each violating pin,
then the detailed router again, three rounds at most. A lane input's pin lies
on Metal2 at the lane's edge, and the router may join a new diode over Metal3,
so the Metal2 run at the pin can stay over the ratio whatever the number of
rounds. On the top built on the rebuilt lane, one such net stopped the stage
after three and after five rounds. For a lane pin still over the ratio after
the rounds, the stage puts an ``sg13g2_buf_2`` beside the pin, outside the
lane, and routes both nets again (``flow/common/eco_antennas.tcl``). The long
wire then ends on a top gate, which the diode rounds protect as any other, and
the pin keeps a short wire. Any other violation that is left stops the stage.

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

The built levels are larger than the estimates. Every flop without a reset
maps to a kit flop with a reset pin held by a shared tie cell, and the clock
trees, repair buffers and, at the top, the antenna diodes at the partition
boundaries add the rest. The figures are from the sign-off runs of release
1.1.2 (``runs/release_1_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Level
     - Estimate
     - Synthesis
     - Placed cells
     - Flops
   * - lane
     - 15,000
     - 18,115
     - 22,014
     - 3,761
   * - top
     - 12,000
     - 20,547
     - 35,054
     - 5,638
   * - unit, four lanes and the top
     - 72,000
     - 93,007
     - 123,110
     - 20,682

Scan chains
~~~~~~~~~~~

Every chain holds at most 800 flops, and all chains lie within 10% of each
other: the longest at most 1.1 times the shortest, over all 33 chains at the
block's ports. At depth 12 the lane has 3,761 flops in six chains, five of
627 flops and one of 626. The top has 5,638 flops, over the plan's 4,000
because of the four eight-entry receive FIFOs of the row reduction (1,280
flops), the per-lane copies of the request broadcast, and the empty-row run
queues beside the row splitters' descriptor queues. Nine chains hold them at
the lane's length, four of 627 flops and five of 626, so the block's chains
hold 626 to 627 flops (0.2% apart). The top's stitching bounds its chains by
the lane's stitching report, and ``chain-balance`` traces all 33 chains
through the final netlists and judges them together. Each chain runs phase 4
flops first and phase 0 flops last, so every crossing between phase groups
shifts the receiving flop at least 8 ns before the sending one.

Phase groups
~~~~~~~~~~~~

Whole unit instances are assigned to phase groups in ``iona_lane`` and
``iona_spmv``. As built, the lane's phases 0 to 4 hold 845, 737, 650, 780 and
749 of its 3,761 flops (22.5%, 19.6%, 17.3%, 20.7% and 19.9%), and the top's
966, 1,251, 1,017, 1,055 and 1,349 of its 5,638 (17.1%, 22.2%, 18.0%, 18.7%
and 23.9%), each within 5 points of 20%. The counts are the clock sinks of
each phase, from the shift mode of the lane's sign-off run and from the top's
repair stage. The top's phase 0
includes its 96 housekeeping flops.

Floorplan
---------

Lane partition
~~~~~~~~~~~~~~

The lane is 1,209.60 by 982.80 um, 2,520 pitches of 0.48 um by 260 rows of
3.78 um, with a core of 1,200.00 by 975.24 um (1,170,288 um2). The core
keeps 10 pitches (4.80 um) from the east and west edges and one row from the
north and south edges. The width is fixed and the height is derived from the
scan netlist at depth 12. The standard-cell area with the scan flops swapped
in, grown by 13.7% for the clock tree and repair, plus 241,269 um2 of SRAM, is
divided by 56% and by the core width, and rounded up to whole rows. The 13.7%
is the growth that the first lane routed with the clock leaves showed from its
scan netlist of 363,726 um2 (413,442 um2 of routed cells,
``runs/lane_clock_leaves.rst``). Release 1.1's trees grew the lane by 19.9%,
and the rule then took 20% and gave 267 core rows. The rebuilt lane's routed
cells and SRAMs fill 56.0% of the new core (414,376 um2 of cells before the
repair stage).

The three SRAMs stand in a row along the south edge, turned MX so that their
pins face north: x bank 0 at x = 4.80 um, x bank 1 at 262.08 um and the scatter
bank at 518.88 um, about 20 um apart, the scatter bank against the core's east
edge.
Rows are cut within 10.56 um beside each macro and 7.56 um above it, which
clears the gaps between them. The 633 ports are on the north edge, alternating
Metal2 and Metal4, grouped west to east as x requests, x returns, return
broadcast, slot stream, clock, reset and scan, partial sums and terms, and
scatter requests. They are spread evenly over the tracks from x = 14.40 to
1,195.20 um, 20 tracks clear of the core's corners, with one empty slot
between groups.

The supply pins are TopMetal1 straps 4 um wide running north and south, VDD at
37.8 um plus multiples of 75.6 um and VSS at multiples of 75.6 um, symmetric
about the centre line at x = 604.8 um, so that a mirrored copy lands on the
same top grid. Metal5 straps 2 um wide at a 16 um pitch cross the SRAMs and
join their Metal4 supply pins.

Top level
~~~~~~~~~

The die is 4,979.52 by 1,542.24 um (7,679,617 um2), derived from the lane's
outline, and was 1,576.26 um high on release 1.1's taller lane. Its width
is four lanes (4 x 1,209.60 um), three channels of 20.16 um (42 pitches) and
two margins of 40.32 um (84 pitches). Its height is the lane (982.80 um),
the strip of 132 rows (498.96 um) and two margins of 30.24 um (8 rows). The
margins hold the supply rails, and both are whole numbers of pitches and rows,
so that every lane origin lies on both grids. ``flow/iona_spmv/floorplan.py``
writes the outline and the macro placement from the lane's LEF.

The four lane copies sit at y = 30.24 um and x = 40.32, 1,270.08, 2,499.84 and
3,729.60 um, in orientations R0, MY, R0 and MY, so that every copy's pins land
on the top's tracks. The top's logic fills the strip north of them. The
row-extent SRAM stands at the strip's west end at (40.32, 1,409.05) um and
the result SRAM at its east end at (4,236.00, 1,409.05) um, both R0 with their
north edges on the core's north edge and their pins facing south. The 131 pins
of the nonzero stream are on the west edge and the 75 of the result stream on
the east edge, on Metal3 beside the strip, and the 216 host, clock, reset,
register and scan pins at the middle of the north edge.

The top's grid draws TopMetal1 and TopMetal2 straps over each of the lanes'
124 TopMetal1 straps (64 ``VDD``, 60 ``VSS``), found by query on the placed
copies, mirrored ones included. The TopMetal2 straps are 4 um wide and joined
to the lanes' straps by via arrays along their length. Along the north and
south edges run TopMetal2 rails 10 um wide and 6 um apart, ``VSS`` 3.24 um
from the core and ``VDD`` outside it, which keeps the 5 um that the kit's rule
TM2.bR asks between wide lines. ``VSS`` straps run on into their rail on
TopMetal2, and ``VDD`` straps pass under the ``VSS`` rail on TopMetal1 and
join theirs through via arrays. Each rail has three taps on each of those
edges, at a sixth, a half and five sixths of the die width (829.92, 2,489.76
and 4,149.60 um).

East-west routing sets the strip's height. ``floorplan.py`` does not compute
it. It takes a row count, 132 unless you set the make variable ``STRIP_ROWS``,
and derives the die from it. The count was kept after the global route of the
first top run (``runs/top_place_first.rst``). In the strip only Metal3 and
Metal5 run east and west, because Metal1 carries no signals and TopMetal1 runs
north and south. In the global route of release 1.1 (``5_1_grt.log``) these
two layers carry most of the demand, 47.0% and 34.6% of their capacity,
against 22.2% on Metal2, 9.9% on Metal4 and 0.09% on TopMetal1. At the busiest
cut, x = 1,500 um, the nets take 75% of the usable Metal3 and Metal5 tracks
(1,252 crossings on 1,662 tracks, counted by
``flow/iona_spmv/strip_crossings.py`` from the release's route guides), and
Metal3 alone reaches 84% at x = 2,000 um. The congestion map
(``runs/iona_spmv_congestion.png``) reads a median 73% of capacity over the
strip's gcells outside the macros, with 19.1% of them at 90% or more. The heat
lies in the southern half of the strip over lanes 0 to 2, where the buses meet
the lanes' pin rows, while the northern band and the strip over lane 3 stay
mostly below 70%. The map was drawn from the database of
``runs/top_closure.rst``, and the global route of release 1.1 gives the same
median and share. A strip a quarter shorter would leave no spare track at the
busiest cut, so the strip stays at 132 rows.

The other candidates do not bound the height. The standard cells fill 29.9% of
the strip (730,461 of 2,444,345 um2 in the release's sign-off run), and 37.8%
with the two SRAMs. The lanes' pins sit on Metal2 and Metal4, whose tracks are
lightly used, and what they add is the horizontal demand of the buses that
meet them. The TopMetal1 and TopMetal2 straps cross the strip north and south
and take from the horizontal layers only their via stacks down to the Metal1
rails, which show as thin stripes on the map. Metal5 straps lie only over the
two SRAMs. The SRAMs are 136.97 um tall and stand at the ends of the strip,
where the cuts are least used (24% at x = 250 um and 14% at x = 4,750 um).

Budgets
-------

Timing budgets
~~~~~~~~~~~~~~

With 5% derate and 250 ps of uncertainty, a cycle leaves 8.22 ns at the slow
corner. An x bank read takes 6.25 ns and a scatter bank read 6.56 ns, 6.56 and
6.89 ns after derate, which leaves 1.3 to 1.7 ns for the data register's setup
and the clock skew, so every SRAM output goes straight into a register beside
the macro.

The kit's fast SRAM views are characterised at -55 C, while the fast corner
of the standard cells is -40 C. Fast-corner figures at the SRAM pins, such as
the top's hold miss of 0.060 ns at the result memory's data pins, are
estimates for that reason.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every crossing between the levels runs from a register in one level to a
register at the pin of the other. The lane's inputs and registered outputs get
4.2 ns outside the lane, which leaves the lane 4.02 ns. The x bank read data
leaves the data register beside its macro and crosses about 1 mm of the lane,
so it gets 5.22 ns inside the lane and 3.0 ns at the top, where the return
broadcast register sits above the lane. Each budget counts from the lane's
mean clock arrival. The last column is the window less the outside budget and
250 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Lane ports
     - Mode
     - Window
     - Outside the lane
     - Left in the lane
   * - inputs, and outputs other than ``xret_*``
     - func, capture
     - 8.47 ns
     - 4.2 ns
     - 4.02 ns
   * - ``xret_*``
     - func, capture
     - 8.47 ns
     - 3.0 ns
     - 5.22 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - 40.0 ns
     - 16.0 ns
     - 23.75 ns
   * - ``scan_en``
     - capture
     - 25.41 ns
     - 18.5 ns
     - 6.66 ns

Scan enable in capture
~~~~~~~~~~~~~~~~~~~~~~

The tester holds ``scan_en`` steady for three ``clk`` cycles before a capture
pulse, a window of 25.41 ns. The top's capture constraints give the tester
16.0 ns of it, as the input delay of ``scan_en`` against the top's mean clock
arrival, with a setup multicycle of three cycles and a hold multicycle of two.
The remaining 9.41 ns are shared between the levels, because ``scan_en``
reaches a lane's scan flops and clock gates through both of them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stretch
     - Share
     - Counted from
   * - tester to the top's ``scan_en`` pin
     - 16.0 ns
     - the top's mean clock arrival
   * - top's pin to every lane's ``scan_en`` pin
     - 2.5 ns
     - the lane's mean clock arrival
   * - lane's pin to every scan flop and clock gate of the lane
     - 6.91 ns
     - the lane's mean clock arrival
   * - top's pin to every scan flop and clock gate of the top
     - 9.41 ns
     - the top's mean clock arrival

The lane's flow and capture constraints (``flow/iona_lane/iona_lane.sdc`` and
``flow/sdc/iona_lane_capture.sdc``) therefore set the input delay of
``scan_en`` at 18.5 ns against the lane's mean arrival. The top meets
its 2.5 ns with a buffered distribution of its own from its pin to the four
lane pins. Each lane's 6.91 ns must also cover the setup of its clock gates,
250 ps of uncertainty and the earlier clock of a gate, which sits higher in
the tree than the registers that it gates.

Before the split each level was given the whole 9.41 ns. Flat timing across
both levels (``make flat-timing``, on the databases of
``runs/top_signoff.rst`` and ``runs/lane_signoff_pass.rst``) then failed
capture setup by 0.467 ns at the slow corner, from ``scan_en`` into a lane
clock gate. On that path the top's buffers took 2.71 ns from its pin to the
lane's input buffer, the lane took 5.00 ns from there to the gate, and the
gate's clock arrived 1.55 ns before the mean.

Release 1.1 is built with the split. Its flat timing, run by the release's
``make signoff`` (``runs/release_1_1.rst``), meets capture setup into the
lanes with +0.909 ns at the slow corner. The worst path is of the same kind,
from ``scan_en`` to a clock gate of ``u_lane3``. It takes 1.52 ns from the pin
through the top's repeaters and 4.97 ns from the last of them to the gate, and
the gate's clock arrives 1.38 ns before the clock of the register that the
input delay counts from. In the lane's own sign-off run the same gate meets
the lane's share with +0.258 ns, the least setup slack of the lane.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 24 mV limit is shared between them,
7.5 mV to the lane and 16.5 mV to the top. Static drop is linear in current,
so the functional case at 1.25 times the sustained scatter-add power is
checked at that run's own power against 1/1.25 of each share, 0.5% of 1.2 V
for the lane and 1.1% for the top. The shift case is checked at the
random-fill shift run's own power against the full shares, 0.625% and 1.375%.
The lane is fed over its TopMetal1 supply pins, and the top at its six taps per
rail, with each lane copy drawing the power of the lane's own analysis.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Level
     - Case
     - Limit at the run's power
     - Measured (estimate)
   * - lane
     - functional
     - 0.5%, 6.0 mV
     - 0.095%, 1.14 mV at 23.90 mW
   * - lane
     - shift
     - 0.625%, 7.5 mV
     - 0.019%, 0.23 mV at 12.10 mW
   * - top
     - functional
     - 1.1%, 13.2 mV
     - 0.878%, 10.54 mV at 171.1 mW
   * - top
     - shift
     - 1.375%, 16.5 mV
     - 0.404%, 4.84 mV at 83.05 mW

The functional figures are from the sign-off runs of the ``make
signoff`` of release 1.1.2 (``runs/release_1_1_2.rst``), over the workload run's ``SCATTER`` beats (19,866
to 36,840 ns), and the shift figures from ``make shift-ir-lane`` and
``shift-ir-top`` on the same databases. The drops are estimates, because
the power is computed at the typical corner from a simulation without cell
delays, the SRAMs' power comes from their typical Liberty tables, and the
SRAMs' current is drawn at the pins of their abstracts. The top's power
includes the four lanes.
