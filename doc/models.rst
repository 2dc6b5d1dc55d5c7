Protocol models
===============

Two Murphi models check the lane protocol before the RTL of
``iona_bank_queue``, ``iona_reorder`` and ``iona_scatter_bank`` is written.
``model/iona_messages.m`` holds the request and return messages between the
top and the lanes. ``model/iona_scatter_pipe.m`` holds the scatter
read-add-write pipeline cycle by cycle. Both are checked with Rumur.

You run them with ``model/run_models.sh`` (``make model``). The script
generates C with ``rumur``, compiles it with ``cc -O2 -mcx16``, and runs each
verifier on two threads with a limit of five minutes. It also plants one
error in each model through its seed constant and fails unless the verifier
catches it, so a model that can no longer fail is noticed. Logs and
verifiers are placed in ``build/model/``.

Message model
-------------

The top issues beats and the lanes answer them. Each issue picks a bank for
every slot and a row pattern, and the model then runs every order of the
following messages.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What the model does
   * - beat issue
     - The conflict unit issues beat k with tag k mod ``TAGS`` only when every
       lane has retired beat k - ``TAGS`` as counted from its retire pulses,
       every target queue has room for the beat's requests by its occupancy
       count, and the row descriptor queue has room for the rows that the
       beat ends. The occupancy count rises by the beat's requests. Each
       slot's reorder buffer entry is marked waiting.
   * - queue write
     - Each request is written at the queue's tail plus its rank, and the
       tail moves by the beat's request count. A write into a valid entry is
       an error.
   * - bank read
     - One entry is popped per step. Its return is written into the
       requesting lane's reorder buffer by tag, and a pop credit is sent to
       the top. A return to a tag that is not waiting, or with the beat
       number of another beat, is an error.
   * - pop credit
     - Arrives at the top any number of steps later and lowers the count.
   * - retire
     - Each lane retires its oldest tag once it is filled, and sends a retire
       pulse that arrives later. A slot that ends the lane's part of a row
       pushes a partial sum, and retire stalls while the lane's partial FIFO
       is full.
   * - partial sum
     - A lane sends a partial sum when it holds a credit. A partial sum into a
       full receive FIFO is an error.
   * - row reduce
     - The top pops one partial sum from each lane in the oldest row's mask
       and returns one credit per lane, which arrives later. A partial sum of
       another row at the head is an error.

The properties are these.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - ownership
     - A slot never arrives at a tag that is still in flight, and every busy
       entry holds a beat within ``TAGS`` of the lane's retire point.
   * - data
     - Every return carries the beat number of the entry that it fills, so a
       return from an earlier use of the tag is caught.
   * - order
     - Every lane retires beats in stream order, and every row is reduced
       from the partial sums of that row.
   * - counts
     - The top's occupancy count never falls below the queue's entries plus
       the pops in flight, and its outstanding count equals the beats issued
       less the retire pulses received.
   * - deadlock
     - Every rule except issue consumes a message or a slot, so without new
       beats the model always comes to rest. In every reachable state where
       nothing but issue can fire, every beat must be retired, every row
       reduced, every queue count zero and every credit home. Rumur's own
       liveness check was tried first and did not finish its proof pass in
       reasonable time, so this invariant replaces it.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Model
     - Design
   * - lanes and slots per beat
     - 2
     - 4
   * - x banks
     - 1 per lane
     - 2 per lane
   * - tags
     - 2, beat numbers mod 4
     - 32
   * - bank queue depth
     - 2
     - ``REQ_QUEUE_DEPTH``, 16
   * - partial credits
     - 1
     - ``PART_CREDITS``, 8
   * - lane partial FIFO
     - 1
     - not stated
   * - row descriptor queue
     - 2 (1 in the second run)
     - not stated
   * - row numbers
     - mod 2
     -

Two slots to one bank in one beat take ranks 0 and 1 and fill a queue of two,
which is the smallest size at which requests collide. A second configuration
(``messages_dropped`` in the script) lets a slot make no bank request, as a
dropped slot does, and has a row descriptor queue of one to keep it under the
time limit.

The model leaves out the scatter queue and the scatter merge, ``LOAD_X``
writes, the x values themselves, and cycle timing. The constant
``WRITE_BEATS`` adds ``LOAD_X`` beats, but with dropped slots and a row
descriptor queue of one that space did not finish in five minutes. It had
reached 14.3 million states with no error when it was stopped, so writes are
not covered. The request broadcast keeps issue order and has
a fixed latency, so requests are written at issue. The return path also has a
fixed latency, so a return is written when its entry is popped. Pop credits,
retire pulses and partial credits take any delay.

Scatter pipeline model
----------------------

The pipeline model advances every register of the scatter bank by one clock
edge per step, with the stages of the plan.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Register
     - Model contents
   * - 0
     - queue head
     - kind (term or drain), address, term value
   * - 1
     - read
     - the same, with the macro's data for the address as it was before the
       write of this edge
   * - 2
     - data register
     - the same
   * - 3
     - add register
     - address and sum, with the operand from the newest of the add
       register, the write register, the first and the second history
       register, in that order, else the data register
   * - 4
     - write register
     - address and sum, written into the macro at the next edge
   * - 5
     - history registers
     - the pairs that the macro wrote one and two edges ago

Each step takes a new head, which is a term of any value to either address, a
drain of either address, or nothing. A drain returns its operand and writes 0.
The reference is kept at the add stage, which takes terms in arrival order.
The model checks that every drain returns the reference value, that the value
of each address (the add register if it holds the address, else the write
register, else the macro) always equals the reference, and that the macro
equals the reference when the pipeline is empty. A term that is lost or added
twice breaks the second check at the next step.

The model has two addresses and values mod 3, with terms of 1 and 2. It
leaves out saturation, the bank queue in front of the head, and every other
bank. Drains mix freely with terms, which is more than the operation order
allows.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``scatter_pipe``
     - 2,165,079
     - 15,155,553
     - 19 s
     - no error
   * - ``scatter_pipe_seeded``
     - 34,475
     - 38,935
     - 0 s
     - planted error caught
   * - ``messages``
     - 6,223,312
     - 30,842,992
     - 145 s
     - no error
   * - ``messages_dropped``
     - 3,377,568
     - 18,565,120
     - 86 s
     - no error
   * - ``messages_seeded``
     - 1
     - 1
     - 0 s
     - planted error caught

Neither model found a fault in the protocol as specified. Each seeded run
plants one error and fails as follows.

``SEED_NO_SECOND_HISTORY`` in the pipeline model removes the second history
register from the forwarding. The shortest trace sends a term to address 0,
three idle cycles and a second term to address 0, and other traces of the two
threads put unrelated terms between the two. The second term's read meets the
first term's write on the same edge and gets the old value. The second
history register is the only place that still holds the first sum, so
without it the add register takes the stale value, and the value of the
address differs from the reference after the second add.

``SEED_ONE_ENTRY_PER_BANK`` in the message model makes the space check
reserve one entry per targeted bank instead of one per request. The first
beat sends both slots to bank 0, reserves one entry and writes two, and the
count falls below the queue's occupancy. With that invariant removed, the
same beat issued a second time writes into a full queue entry.

Bench tests
-----------

Each seeded trace and each decision below is turned into a directed test at
the ports, checked against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Sequence
   * - scatter distances
     - ``SCATTER`` with weight 1.0 whose beats put index 1 in slot 0, then
       d - 1 beats that touch no index of lane 1, then index 1 again, for d
       from 1 to 6, with other indices of the same bank in between. Then
       ``DRAIN_Z``, which must return the sum of both terms at z[1] and 0 on
       a second drain.
   * - queue ranks
     - ``GATHER`` beats with columns 0, 8, 16 and 24 (all x bank 0), repeated
       40 times, then the same beats mixed with beats that spread over every
       bank. Every result must be in stream order, and the top's occupancy
       count must equal the queue's when idle.
   * - tag window
     - ``GATHER`` of 200 beats all aimed at one bank, so that the window of 32
       beats closes. Results must come in stream order with no lost or
       repeated word.
   * - partial credits
     - ``GATHER`` and ``MAC`` with rows of one slot, rows that end in slot 0
       and rows that span beats, with ``res_tready`` held low until every
       partial credit is used, then released. Every result must arrive.

Decisions
---------

The specification leaves these points open. The models assume the following,
and the RTL does the same except where a point says otherwise.

* A lane retires every slot that it receives with one ``lane_retire`` pulse,
  dropped slots included, and the top counts each lane's slots that are not
  yet retired. A lane gets no slot, and retires nothing, only in an
  operation's last beat, and the next operation starts with every count at
  zero. Counting slots rather than beats keeps such a beat from closing the
  window for good. The message model gives every lane a slot in every beat
  and counts beats, so it never issues a beat without a slot for some lane
  and has no operation boundary. On the beats that it does issue, the two
  rules agree.
* A slot reaches its lane before any return of its beat can, because the
  slot path has two edges and the shortest return six. The model marks the
  entry waiting at issue, so it covers only that order. The RTL's reorder
  buffer keeps each return by its tag and takes either order.
* The row descriptor queue between the front end and the row reduction has
  no stated depth. The model holds issue while it lacks room for the rows
  that a beat ends, and no deadlock results. Every row of the model holds a
  nonzero. The RTL holds issue the same way and sends a ``MAC``'s empty rows
  as one run descriptor, so a beat that is still held never waits on more
  than its own rows and runs.
* A lane stops retiring while its partial FIFO is full. With that rule the
  partial credits never deadlock against the tag window.
* The front end marks a lane's last slot of a row when it issues that slot,
  since the extents are known ahead. The model does so by announcing one beat
  ahead that the next beat ends a row in slot 0.
* The history registers shift every cycle, so they hold the pairs that the
  macro wrote one and two edges ago, with their valid bits. Forwarding from
  an older pair is harmless because the macro then holds the same value.
* A pop credit leaves the lane at the pop, so the top's count also covers
  entries that were popped but whose credit has not yet arrived.
