Iona-SPMV interface
===================

Iona-SPMV is driven by a host that writes operation words and row extents on
the host port, streams nonzeros on the nonzero stream, and reads results from
the result stream. A register port on the housekeeping clock gives status,
error flags and a hold control. This document specifies what you see at those
ports. It is written so that you can verify the unit from it alone.

Ports
-----

Every port except the clocks and resets is synchronous to the clock named in
the table. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 118 MHz (8.47 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``hk_clk``
     - in
     - 1
     -
     - housekeeping clock, 25 MHz, asynchronous to ``clk``
   * - ``hk_rst_n``
     - in
     - 1
     -
     - housekeeping reset, active low
   * - ``nz_tvalid``
     - in
     - 1
     - ``clk``
     - nonzero beat valid
   * - ``nz_tready``
     - out
     - 1
     - ``clk``
     - nonzero beat accepted
   * - ``nz_tdata``
     - in
     - 128
     - ``clk``
     - four 32-bit slots
   * - ``nz_tlast``
     - in
     - 1
     - ``clk``
     - last beat of the operation
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - result beat accepted
   * - ``res_tdata``
     - out
     - 64
     - ``clk``
     - two 32-bit results, lower word first
   * - ``res_tkeep``
     - out
     - 8
     - ``clk``
     - byte enables, ``0x0F`` for an odd last word
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - last beat of an operation's results
   * - ``host_valid``
     - in
     - 1
     - ``clk``
     - host word valid
   * - ``host_ready``
     - out
     - 1
     - ``clk``
     - host word accepted
   * - ``host_data``
     - in
     - 64
     - ``clk``
     - operation word or extent pair word
   * - ``reg_req``
     - in
     - 1
     - ``hk_clk``
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``hk_clk``
     - register acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``hk_clk``
     - write when high
   * - ``reg_addr``
     - in
     - 8
     - ``hk_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``hk_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``hk_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, held low in functional use
   * - ``scan_en``
     - in
     - 1
     - ``clk`` in capture
     - selects the scan input of every scan flop
   * - ``scan_clk``
     - in
     - 5
     -
     - shift clock phases 0 to 4
   * - ``scan_in``
     - in
     - 33
     - phase clocks
     - chain inputs
   * - ``scan_out``
     - out
     - 33
     - phase clocks
     - chain outputs, low while ``scan_mode`` is low

Both streams follow AXI4-Stream. A transfer happens on a rising edge of
``clk`` where valid and ready are both high. The host port uses the same rule
with ``host_valid`` and ``host_ready``. Once valid is raised it must stay high,
with its data unchanged, until the transfer. Ready may rise and fall at any
time.

With ``scan_mode``, ``scan_en`` and every ``scan_clk`` held low, the unit is in
functional mode and every ``scan_out`` bit is low.

Host words
----------

Bits 63 and 62 of a host word give its kind.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits 63:62
     - Kind
     - Action
   * - ``01``
     - operation word
     - queued in the eight-entry operation queue
   * - ``10``
     - extent pair word
     - each valid half is queued in the row-extent queue
   * - ``00``, ``11``
     - none
     - dropped, sets ``ERROR.DECODE``

Operation word:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - ``01``
   * - 61:59
     - opcode
     - 0 ``LOAD_X``, 1 ``GATHER``, 2 ``MAC``, 3 ``SCATTER``, 4 ``DRAIN_Z``.
       5 to 7 are invalid (below).
   * - 58:56
     - reserved
     - ignored
   * - 55:40
     - row count R
     - rows of a ``MAC`` or ``SCATTER``; ignored by the others
   * - 39:24
     - reserved
     - ignored
   * - 23:0
     - nonzero count N
     - slots that the operation takes from the stream; ignored by ``DRAIN_Z``

Extent pair word:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - ``10``
   * - 61
     - upper valid
     - the upper half holds an extent
   * - 60
     - lower valid
     - the lower half holds an extent
   * - 59:56
     - reserved
     - ignored
   * - 55:44
     - upper count
     - nonzeros in the row
   * - 43:28
     - upper weight
     - Q1.15 weight w[r], used by ``SCATTER`` only
   * - 27:16
     - lower count
     - nonzeros in the row
   * - 15:0
     - lower weight
     - Q1.15 weight w[r]

The lower half is taken before the upper half. A word with neither half valid
is accepted and does nothing.

Order of host words
~~~~~~~~~~~~~~~~~~~

Each ``MAC`` or ``SCATTER`` word must be followed by exactly its R extents
before the next operation word. An operation starts while its extents are
still arriving, and it pops each extent as its nonzeros reach that row.

The operation queue holds eight words and the row-extent queue 256 extents,
and the port holds one word of its own besides them. While no operation
starts, the port takes nine operation words (``STATUS`` shows 8), or 257
extents (258 in pair words), before ``host_ready`` stays low. The host port
can therefore wait until earlier operations have taken their beats, so the
nonzero stream must never wait on the host port.

The unit enforces the order as follows.

* A word with opcode 5 to 7 is dropped whole, even while extents are owed.
  It sets only ``ERROR.DECODE``, and the extents that follow still go to the
  ``MAC`` or ``SCATTER``.
* An extent that arrives when no ``MAC`` or ``SCATTER`` is owed extents
  (after a ``LOAD_X``, ``GATHER`` or ``DRAIN_Z`` word, or after the R-th
  extent) is dropped and sets ``ERROR.EXTENT``.
* An operation word with opcode 0 to 4 that arrives while the previous
  ``MAC`` or ``SCATTER`` is still owed extents makes the unit append the
  missing extents itself, each with count 0 and weight 0, and sets
  ``ERROR.EXTENT``. The host port stalls for one cycle per appended extent.

Nonzero stream
--------------

Slot i of a beat is ``nz_tdata[32*i+31:32*i]``. Slot 0 holds the first
nonzero of the beat.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - value
     - Q1.15 value (``LOAD_X``, ``MAC``, ``SCATTER``); ignored by ``GATHER``
   * - 15:12
     - reserved
     - must be 0
   * - 11:0
     - index
     - column index 0 to 4,095; for ``SCATTER`` bit 11 is reserved and must be 0

Operation k takes slots 0 to N-1 of its own stream, four per beat. An
operation with N of zero takes no beats. Every other operation that uses the
stream (``LOAD_X``, ``GATHER``, ``MAC``, ``SCATTER``) takes beats up to and
including the next beat with ``nz_tlast`` high. Slots of that last beat beyond
N-1 are ignored.

* If the beat that holds slot N-1 does not have ``nz_tlast`` high, the
  following beats are taken and discarded up to and including the beat with
  ``nz_tlast``, and ``ERROR.COUNT`` is set.
* If ``nz_tlast`` arrives before slot N-1, the operation ends its stream there
  and the missing slots count as dropped slots (below). ``ERROR.COUNT`` is set.
  The missing slots still take time. A ``GATHER`` gives their zero results at
  one a cycle and a ``SCATTER`` drops them at two a cycle, and ``STATUS``
  shows busy until they are done. A ``SCATTER`` with N = 1,000,003 that ends
  on its first beat keeps the unit busy for 500,141 cycles.

``nz_tready`` is low while no operation that uses the stream is active, and
while the unit is in core reset.

Dropped slots
~~~~~~~~~~~~~

A slot with a reserved bit set is dropped and sets ``ERROR.RESERVED``. A
dropped slot makes no memory access and no scatter term. It keeps its place in
its row and in the result order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - A dropped slot
   * - ``LOAD_X``
     - writes nothing
   * - ``GATHER``
     - returns a result of 0
   * - ``MAC``
     - adds 0 to its row, and still ends its row where it is the row's last
       slot
   * - ``SCATTER``
     - adds nothing to z

Every dropped slot, including the missing slots of an early ``nz_tlast`` and
the slots of a row with an extent error, adds one to the ``DROPPED`` register.

Operations
----------

Operations run one at a time, in the order of their operation words. An
operation starts when every slot of the previous operation has been retired in
every lane and every scatter term of the previous operation has been written.
While ``CONTROL.HOLD`` is set, no new operation starts.

The result of each operation is a sequence of 32-bit words, packed two to a
beat, lower word first. ``res_tlast`` marks the beat that holds an operation's
last word. If that word is in the lower half, ``res_tkeep`` is ``0x0F``,
otherwise every ``res_tkeep`` bit is high. An operation with no results sends
no beat. Results of two operations never share a beat.

``LOAD_X``
  Slot s writes x[index] = value. Slots of one beat are applied in slot order,
  so if two slots of a beat name the same index, the higher slot's value is
  kept. A later beat is applied after an earlier one. No results.

``GATHER``
  Each slot gives one result, x[index] sign-extended from 16 to 32 bits, in
  slot order. A ``GATHER`` or ``MAC`` after a ``LOAD_X`` reads the values
  that the ``LOAD_X`` wrote.

``MAC``
  The R extents divide slots 0 to N-1 into rows. Row r takes the next
  count[r] slots. Its result is

  y[r] = sat32((S[r] + 2^14) >> 15)

  where S[r] is the exact sum of value times x[index] over the row's slots that
  are not dropped, each product being the signed 32-bit product of two Q1.15
  numbers, ``>>`` is an arithmetic shift, and sat32 limits to the signed 32-bit
  range. y is Q16.15. A row with count 0 gives 0. There are exactly R
  results.

``SCATTER``
  The rows are formed as for ``MAC``. Each slot that is not dropped gives a
  term

  t = (value times w[r] + 2^14) >> 15

  which lies from -32,768 to 32,768. Within one beat, terms with the same
  index are added first. Each index of the beat then updates
  z[index] = sat32(z[index] + sum of its terms). Beats are applied in order.
  z is 2,048 entries of Q16.15. No results.

``DRAIN_Z``
  Gives z[0] to z[2047] as 2,048 results in index order, and leaves each entry
  0 once it has been read. It reads every term of an earlier ``SCATTER``.

Row extents
~~~~~~~~~~~

An extent with count over 2,044 is an extent error, which sets
``ERROR.EXTENT``. Its row still takes count slots, every one of them dropped,
and its result is 0. Each lane then adds at most 511 products, which the
40-bit lane accumulator holds.

If the counts of an operation's R extents do not add up to N, ``ERROR.EXTENT``
is set and the operation ends as follows.

* Sum below N: slots after the last row are dropped. They give no result.
* Sum above N: the row that holds slot N-1 ends there, and every later row
  gives 0.

Either way a ``MAC`` gives exactly R results, and the next operation starts
with its own first extent.

Latency and throughput
----------------------

The bounds below hold with ``res_tready`` held high, with every operation word
already queued and with ``nz_tvalid`` high whenever a beat is due. Cycles are
``clk`` cycles, counted from the edge of one transfer to the edge of the
other. A rate counts the beats or nonzeros of one operation over the cycles
from its first beat to its last beat, or to its last result beat where the
table says so. A result rate counts the 32-bit results of one operation over
the cycles from its first result beat to its last.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Measure
     - Case
     - Bound
   * - ``GATHER`` latency
     - A ``GATHER`` of one slot, started while no other operation is active,
       from the transfer of its beat to the transfer of its result beat
     - at most 28 cycles
   * - Turnaround
     - Two ``GATHER`` operations of one slot each, one after the other, from
       the result beat of the first to the result beat of the second
     - at most 22 cycles
   * - ``SCATTER`` rate
     - Every beat names four different z banks (index bits 1:0)
     - at least 0.8 beats per cycle
   * - ``SCATTER`` rate on one bank
     - Every beat holds three different indices in one z bank, the same bank
       in every beat, and one index in another bank
     - at least 0.26 beats per cycle
   * - ``MAC`` rate
     - 8,192 nonzeros with indices drawn uniformly from 0 to 4,095 and row
       counts from 1 to 32, to the last result beat
     - at least 3.2 nonzeros per cycle
   * - ``DRAIN_Z`` result rate
     - The 2,048 results of one ``DRAIN_Z``
     - at least 0.8 results per cycle
   * - ``GATHER`` result rate
     - A ``GATHER`` of 2,048 slots with indices drawn uniformly from 0 to 4,095
     - at least 0.8 results per cycle

The unit as built, with bank queues of 12 entries, takes 23 cycles for the
latency and 18 for the turnaround. It runs at 1.0 and 0.29 beats per cycle in
the two ``SCATTER`` cases and at 3.9 nonzeros per cycle in the ``MAC`` case.
``DRAIN_Z`` and ``GATHER`` both send their 1,024 result beats every other
cycle, so the first and last are 2,046 cycles apart. That is the peak of one
result per cycle, which the row reduction and the result queue set. The
latency, turnaround, first ``SCATTER`` bound and both result rates keep about
25% of margin over those figures. The ``MAC`` bound is the throughput target
of the unit. A z bank takes one term per cycle, so three terms a beat in one
bank allow at most 0.33 beats per cycle. The bank queue space limits the unit
to 0.29, and one entry less would cost about 12%, so that bound keeps only 10%
of margin.

The host port takes an operation word every other cycle and an extent pair
word every third cycle. A ``MAC`` whose rows hold one nonzero each is
therefore held by its extents to two nonzeros in three cycles.

Registers
---------

Registers are 32 bits wide, at word addresses. An address that is not a
multiple of 4 is unmapped. Reads of an unmapped address return 0 and writes to
it are ignored, with a normal acknowledge. Bits that no field names read as 0,
and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - ``0x00``
     - ``ID``
     - RO
     - hk
     - ``0x53504D56``
   * - ``0x04``
     - ``SCRATCH``
     - RW
     - hk
     - free for software, reset to 0
   * - ``0x08``
     - ``CONTROL``
     - RW
     - core
     - bit 0 ``HOLD``: no new operation starts while set; reset to 0
   * - ``0x0C``
     - ``STATUS``
     - RO
     - core
     - bit 0 busy (an operation is active); bits 7:4 operation queue level;
       bits 16:8 row-extent queue level
   * - ``0x10``
     - ``ERROR``
     - RW1C
     - core
     - bit 0 ``COUNT``, bit 1 ``EXTENT``, bit 2 ``RESERVED``, bit 3
       ``DECODE``; sticky, cleared by writing 1
   * - ``0x14``
     - ``DROPPED``
     - RO
     - core
     - dropped slots since reset, saturating at ``0xFFFFFFFF``
   * - ``0x18``
     - ``OPS_DONE``
     - RO
     - core
     - operations completed since reset, wrapping
   * - ``0x1C``
     - ``CORE_STATE``
     - RO
     - hk
     - bit 0 core in reset as seen from ``hk_clk``; bits 15:8 accesses ended
       by a core reset since ``hk_rst_n``, wrapping

An access uses a four-phase handshake. You raise ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` steady. The unit raises ``reg_ack``
once the access is done, with ``reg_rdata`` valid for a read. You then lower
``reg_req``, and the unit lowers ``reg_ack``. Raise the next request only after
``reg_ack`` is low. For a write, ``reg_rdata`` is 0 unless the access ends with
the error response.

A core register is reached across the clock domains and answers within eight
``hk_clk`` cycles. A housekeeping register answers within three. Both bounds
count from the first ``hk_clk`` edge that samples ``reg_req`` high to the edge
that raises ``reg_ack``.

Resets
------

Both resets are active low. The unit needs both clocks running while a reset
is held.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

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

``rst_n`` is sampled on ``clk`` and takes effect three ``clk`` edges after it
falls. Memory enables are held off from the same edge at which the registers
that drive the memories are cleared, so that a reset never disturbs stored
entries.

Core reset alone
~~~~~~~~~~~~~~~~

* Every operation, queued word, extent, beat and result is discarded.
  ``nz_tready``, ``host_ready`` and ``res_tvalid`` are low from the edge at
  which the reset takes effect until four ``clk`` edges after ``rst_n`` rises.
  ``host_ready`` is high from that fourth edge, so a waiting host word is taken
  on the fifth ``clk`` edge after ``rst_n`` rises.
* x and z keep their entries, except entries that an operation interrupted by
  the reset was writing, which are undefined.
* ``CONTROL``, ``ERROR``, ``DROPPED`` and ``OPS_DONE`` return to 0.
* The register port goes on working. An access to a core register that is in
  flight when ``rst_n`` falls, or that starts while ``CORE_STATE`` bit 0 is
  set, ends with the error response: ``reg_ack`` with ``reg_rdata`` equal to
  ``0xDEADC0DE``, and a write is not applied. An access that the core
  completed before the reset reached the register port ends normally. Each
  access is acknowledged exactly once. The count in ``CORE_STATE`` bits 15:8
  counts the error responses.

Housekeeping reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

* ``reg_ack`` is low from the ``hk_clk`` edge at which ``hk_rst_n`` falls
  until two ``hk_clk`` edges after it rises. An access in flight is abandoned
  and gets no acknowledge. If it was a write to a core register, it is applied
  once or not at all. Raise ``reg_req`` again only after the reset.
* ``SCRATCH`` and the count in ``CORE_STATE`` return to 0.
* The core goes on with its operations. Core registers keep their values.

Both resets together leave the unit as after power-up, except that x and z
keep the entries described above. After power-up, x and z are undefined until
written.

Scan
----

In scan mode (``scan_mode`` high) every register is clocked by the OR of its
functional clock and one of the five ``scan_clk`` phases. You hold the unused
clock low. The shift phases rise 8 ns apart in a 40 ns period, phase 0 first.
``scan_en`` selects the scan input of every scan flop and enables every clock
gate. Hold ``scan_en`` steady for three ``clk`` cycles before each capture
pulse. A capture pulses ``clk`` or ``hk_clk``, never both in one capture
cycle, because registers cross between the two. While ``scan_en`` is high the
memories are disabled. The reset synchronizers are bypassed in scan mode, so
``rst_n`` and ``hk_rst_n`` act directly, and you hold both steady while you
pulse the clocks.

There are 33 chains. Chains 0 to 8 are in the top level. Chains 9 to 32 are in
the four lanes, six each, lane 0 first. Each chain shifts its phase 4 flops
first and its phase 0 flops last. Every chain holds at most 800 flops, and the
longest at most a tenth more than the shortest.
