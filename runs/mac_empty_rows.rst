MAC empty rows inside a beat, and the round-trip check after a core reset
=========================================================================

Two faults of the top level's RTL, found after the top was laid out for
release 1.1, and the tests that show them.

Empty rows between the slots of one beat
----------------------------------------

A ``MAC`` with 24 or more rows of count 0 between two slots of one beat
stopped the unit: every host word and the beat were taken, no result beat
came, and ``STATUS`` stayed busy until a core reset. The row splitter
(``iona_stream_in``) holds a beat until every slot is placed and sets
``beat_valid`` only then. Each empty row took a step of its own that pushed
one descriptor and needed ``desc_room``. The row reduction
(``iona_row_reduce``) keeps 32 descriptors and gives room while it holds at
most 24. Its head was the row that the beat's earlier slots end, whose partial
sum can only come from the beat that was still held, so the empty rows filled
the queue and nothing moved. A deeper queue only moves the limit.

The fix sends the empty rows between two rows with nonzeros as one run
descriptor. The splitter counts the empty rows of a run without pushing
anything, and pushes the run in a step of its own once the next row is known
to hold nonzeros or the rows are used up. The run's row count waits in a
four-entry queue beside the descriptors, and the row reduction keeps the run
at its head until it has given a 0 result for each of its rows. A held beat
then needs at most four row descriptors, one for each slot that ends a row,
and three runs between them, and the queue always drains to that, because every row
ahead of them belongs to a beat that has issued. ``SCATTER`` rows push no
descriptor and are unchanged. The other places that push descriptors
(``GATHER`` and ``DRAIN_Z`` beats, a ``MAC``'s rows after its last beat) do so
only for a beat that issues in the same step or has issued, so none of them
waits on a later step.

The cost is one cycle per run of empty rows, on top of the cycle that each
empty row already took. The random ``MAC`` case has no empty rows and stays at
3,936 nonzeros per 1,000 cycles.

The new bench run ``empty_rows`` (``make bench-directed``) holds ``MAC``
operations with 26, 300 and 700 empty rows inside a beat, three runs of eight
empty rows between the four slots of a beat, 120 empty rows with a slow host
port, the padded case (R = 30, N = 4, one extent sent and then a
``GATHER`` word), and random rows of which more than half are empty, each
followed by a ``GATHER``.

Round-trip check after a core reset
-----------------------------------

``g_round_trip[b]`` in ``iona_spmv`` looks five edges back and was disabled
only while ``rst_core_n`` was low. A core reset of the minimum four ``clk``
cycles keeps ``rst_core_n`` low for four edges, so at the first edge after it
the check reached a request issued before the reset and fired. The check now
waits until five edges have passed since ``rst_core_n`` rose. No other check
in either level looks further back than four edges (``iona_scatter_bank``
looks back four, ``iona_lane`` three).

The sign-off bench holds a core reset for five edges, so a new directed bench
(``tests/directed/iona_reset_gather_tb.sv``) loads x, starts a ``GATHER`` of 24
slots, resets the core for exactly four ``clk`` cycles at each of the first 16
cycles after its first beat is taken, and checks a short ``GATHER`` after each
reset.

Results
-------

``make bench-directed`` on the RTL before the fix (commit c7339bf) and after
it (commit 0ded7b4):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Before
     - After
   * - ``empty_rows``
     - ``BENCH FAIL: stalled for 20000 cycles: host 17/17, beats 1025/1027,
       results 0/6``, at its first ``MAC`` (26 empty rows)
     - passed
   * - ``reset_gather``
     - ``Assertion failed in iona_reset_gather_tb.dut.g_round_trip[0]: gather
       to bank 0 missed its five-edge round trip``
     - passed, 16 resets

The sign-off bench, coverage and mutants of the top after the fix
(``signoff run signoff/iona_spmv.toml --only lock,design,bench,coverage,mutants``):
bench 18 of 18 items, lines 99.6% and branches 98.6%, mutants 28 of 30 and
20 of 20 in control logic, the figures of the verification document, with the
same two survivors (``sreq_addr_q[6]`` in ``u_lane2`` and the read enable gate
of ``iona_sram_z`` in ``u_lane3``).
