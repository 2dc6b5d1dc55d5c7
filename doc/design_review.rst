Design review
=============

The plan was reviewed before design work by working concrete cases through it
against the requirements. Every fault below was shown with a failing case. The
table gives the fix and the test or run that covers it. Rows 14 to 17 come
from a second reading of the plan, and rows 18 to 22 from the review of the
plan for release 1.2, which rebuilds the clock trees for power. The
protocol models found no further fault, and the decisions that they forced are
listed in the models document.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two ``MAC`` operations with extents (4, 0) and (0, 4) leave the queue
       holding 4, 0, 0, 4, and the front end cannot tell which zero rows
       belong to which operation. Results and ``res_tlast`` shift.
     - serious
     - The operation word carries its row count, each half of an extent pair
       word has its own valid bit, the front end pops exactly the row count,
       and an extent sum that disagrees with the nonzero count is an extent
       error with a defined outcome.
     - bench ``test=extents``
   * - 2
     - One scatter bank takes addresses 2, 0, 1, 2 on consecutive cycles. The
       first sum reaches the macro after the fourth term's read and has left
       the forwarding stages, so z[8] loses a term.
     - serious
     - Forwarding from the add register, the write register and two history
       registers, newest first, for every sum whose write reaches the macro at
       or after the term's read edge.
     - scatter pipeline model; bench ``test=scatter``
   * - 3
     - Counting every pin register, a conflict-free gather takes nine cycles,
       over the limit of eight.
     - serious
     - The lane's input pin register is the queue's input, an empty queue
       passes straight to the SRAM, and the data register drives the output
       pin. Seven edges, eight when queued.
     - assertions in ``iona_spmv`` and ``iona_lane`` in every bench run;
       message model
   * - 4
     - In shift mode the timer checks functional paths between phase groups,
       which get 8 ns less tree spread. A path closed at 7.5 ns fails.
     - serious
     - The shift constraints cut functional paths between different phase
       clocks through functional data inputs, clock-gate enables and SRAM
       inputs, with the written reason. Same-phase and scan paths stay timed.
     - shift-mode slack in ``signoff run --early`` and the full run, both
       levels
   * - 5
     - In capture, ``scan_en`` with a 16 ns input delay against the 8.47 ns
       clock fails by about 8 ns before its fan-out tree.
     - serious
     - Multicycle path of three cycles for setup and two for hold, from the
       test rule that ``scan_en`` is steady for three core cycles before a
       capture pulse.
     - capture-mode slack at both levels; assertion in the scan shift
       simulation
   * - 6
     - A 1,210 by 860 um partition at 56% leaves 5.3 um2 for each cell that is
       not a scan flop, less than an inverter.
     - serious
     - The partition is sized from the scan-replaced netlist with growth, about
       1,209.6 by 1,000 um, and the die about 4.98 by 1.6 mm.
     - first synthesis with scan and floorplan; CI floorplan check
   * - 7
     - The core raises a read acknowledge, the first housekeeping synchronizer
       stage samples it, and ``rst_n`` then clears the core's data. The
       handshake completes with cleared data.
     - moderate
     - The housekeeping side keeps its own copy of the core's reset state,
       and an access in flight when it asserts ends with the error response.
     - bench ``test=reg_reset``
   * - 8
     - ``SCATTER`` index 2,050 lands on lane 2 at address 512, which the 9-bit
       address truncates to 0, so the term adds into z[2] silently.
     - moderate
     - Bit 11 is reserved for ``SCATTER``, and such a slot is dropped and
       flagged.
     - bench ``test=scatter``
   * - 9
     - Beat (0, 4, 8, 12) ranked with the x-bank mapping puts two pairs on one
       scatter queue entry, and beat (8, 8, 4, 0) leaks a credit, so
       ``SCATTER`` deadlocks after sixteen such beats.
     - moderate
     - The conflict unit uses the scatter mapping, decides the merge pattern
       from the indices, and ranks and reserves only the merged terms.
     - bench ``test=scatter``
   * - 10
     - A ``DRAIN_Z`` right after ``SCATTER`` reads z[0] before the last term
       lands, and the term appears in the next drain.
     - moderate
     - An operation after ``SCATTER`` starts only when every term has been
       written.
     - bench ``test=scatter``
   * - 11
     - A row of 2,048 full-scale products gives one lane 512 of them, which
       overflows the 40-bit accumulator.
     - moderate
     - A row holds at most 2,044 nonzeros, and a longer one is an extent error.
     - bench ``test=extents``
   * - 12
     - With a 20 um channel, the mirrored lanes' pins land 0.32 and 0.16 um off
       the 0.48 um tracks.
     - moderate
     - The partition width is a whole number of 0.48 um pitches and the
       channel is 20.16 um.
     - CI floorplan check; router pin-access warnings at the top
   * - 13
     - A 400 um top strip gives about 1,285 east-west tracks on Metal3 and
       Metal5, 96% used by the buses alone.
     - moderate
     - The strip is planned at about 500 um and sized from global routing.
     - top global-route overflow and congestion map
   * - 14
     - A host that writes all 496 extents of the random ``MAC`` before its
       operation word fills the 256-entry extent queue, and the operation word
       that would drain it waits behind them. Ten queued operation words ahead
       of any extent hang the same way.
     - serious
     - Each ``MAC`` or ``SCATTER`` word is followed by its own extents before
       the next operation word, and the operation starts while its extents are
       still arriving. Missing extents are appended as errors and extra ones
       dropped, so the queues stay aligned.
     - bench ``test=extents`` (an operation of about 500 rows)
   * - 15
     - ``rst_n`` falls just before a clock edge while a memory is busy. The
       registers that drive its address and enables clear at slightly
       different times inside the macro's setup window, and a stored entry
       that no operation addressed changes.
     - serious
     - The core reset is sampled on ``clk`` for assertion as well as release,
       so every effect of it is launched from a clock edge and timed against
       the macros' setup and hold.
     - recovery, removal and SRAM pin checks in sign-off timing; bench
       ``test=core_reset`` checks that x and z keep their entries
   * - 16
     - ``rst_n`` falls just before an ``hk_clk`` edge during a core register
       read. The asynchronously set reset copy changes inside the setup window
       of the housekeeping registers, so one sees the reset and another does
       not, and the access hangs or is acknowledged with cleared data.
     - moderate
     - The copy passes two more ``hk_clk`` registers before any logic reads
       it, and a core response waits until that delayed copy covers the cycle
       in which the response was captured.
     - bench ``test=reg_reset``; crossing check
   * - 17
     - A ``MAC`` row of eight nonzeros starts at slot 0, and slot 7, which
       carries lane 3's end mark, has a reserved bit set. Dropping it loses
       the mark, and every later row takes the wrong partial sum from lane 3.
     - moderate
     - A dropped slot makes no memory access but keeps its tag, lane mask and
       end mark, and adds 0. A dropped ``GATHER`` slot returns 0.
     - bench ``test=errors``
   * - 18
     - The lane's floorplan rule counts no buffer and adds a fixed 20% for
       growth. A tree with half of release 1.1's 1,317 buffers leaves the
       routed lane at about 54.7% on the same 269 rows, under the floorplan
       check's 55.5%, and the top's die does not shrink.
     - serious
     - The growth is measured on the first lane routed with the new trees,
       the rule and the floorplan check take it, and the lane is built again
       on the outline that it gives.
     - floorplan check of the routed lane (55.5% to 56.5%) in
       ``make signoff``; the top's die area against release 1.1's
   * - 19
     - The kit's fanout limit of 8 binds clock trees, so leaves of eight are
       already at the cap, and the lane's floor is about 550 to 700 buffers.
       A slew rule at every corner would be stricter than sign-off's 150 ps
       at the typical corner, which release 1.1 meets at 121.5 ps and misses
       at the slow corner.
     - moderate
     - Sign-off's rule stays. The goals are set on clock-tree power, not on a
       buffer count, and the slow-corner slews are recorded.
     - sign-off's clock-slew item; the clock tables at three corners
       (``make clock-report``, ``runs/power_baseline_1_1.rst``)
   * - 20
     - A target of 4.0 ns for the top's clock arrival needs the lanes' pins
       reached in 1.69 ns, while the lane's own tree, rebuilt in the same job,
       has no latency bound. Any offset comes off the crossings (setup
       +0.150 ns, hold +0.015 ns) and off phase spacing (6.655 ns).
     - serious
     - The lane's ``clk`` and scan clock latencies stay at or under release
       1.1's, its views are frozen before the top's tree is built, and the
       top's target comes from the trunk's plan.
     - the clock tables of both levels (``make clock-report``); flat timing
       and phase spacing in the release run
   * - 21
     - The lane's abstract carries no antenna values, so sign-off's antenna
       check passes whatever the top removes at the lanes' pins, and the
       kit's deck passes most such violations.
     - serious
     - The diodes stay. The top's flow gives each lane input the gate area
       behind it, less the lane's own wire, so that its repair sees the
       pins. A lane pin that the repair stage's diode rounds leave over the
       ratio gets a buffer beside it. The stricter deck runs on the merged
       GDS of release 1.1 and of the new build.
     - ``make antenna-check`` in ``make signoff``, and its reports for
       release 1.1 and release 1.2 (``runs/antenna_release_1_1.rst``)
   * - 22
     - Delay in the clock to save hold cells costs more than it saves. The
       lane's 691 hold cells draw 0.17 mW in all, one clock buffer about
       3.5 uW, and the worst hold paths end at SRAM pins, where the hold time
       is the macro's.
     - moderate
     - Skew is cut by the tree's structure only, and hold cells are not a
       goal.
     - the power tables by class before and after (``make power-classes``)
