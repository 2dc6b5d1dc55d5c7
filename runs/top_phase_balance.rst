Top phase balance: the phase trees at the slow corner and a clock tune on the routed wires
=========================================================================================

The whole sign-off run of ``top_closure.rst`` left the top with three clock
misses: port skew in capture (0.611 ns on 176 registers, limit 0.5 ns), port
skew in shift on ``scan_clk0`` (1.459 ns on ``ret_data[123]``, limit 1.2 ns)
and flat phase spacing (5.879 ns from phase 0 to 1, at least 6.0 ns). This
record reads their causes from that run's database and gives the fixes and
their runs.

Causes
------

The sign-off run's sink arrivals (``timing/*/slow_1p08V_125C/sta.tsv``) were
grouped by the phase combiner that each register's clock passes, walking up
through buffers and clock gates in the routed database.

Capture, slow corner, mean and range of each combiner's registers::

    clone_1_g_phase[0]  822  min 4.418 mean 4.848 max 4.998
    g_phase[0]           48  min 4.821 mean 4.837 max 4.843
    g_phase[1]         1216  min 4.531 mean 5.051 max 5.241
    g_phase[2]         1017  min 4.478 mean 4.997 max 5.173
    g_phase[3]         1055  min 4.163 mean 4.399 max 4.753
    g_phase[4]         1229  min 4.188 mean 4.587 max 4.916

The phase trees were not balanced against each other at the slow corner:
phase 3's registers arrived 0.65 ns before phase 1's on average. The tree
stage's own report (``clock_tree_phases.txt``) had shown the same, 0.47 ns
between the phase means at the slow corner against 0.12 ns at the fast one.
With every register a port register in capture, the spread of the phase means
alone used most of the 0.5 ns allowance, and the registers that the
early-register delay had left 0.4 ns before the mean fell outside it.

Shift, slow corner: 48 registers of phase 0 (lane 3's return registers
``ret_data[96..127]``, ``ret_lane[12..15]``, ``ret_tag[30..39]`` and two
``present`` flags) arrived at 2.39 to 2.42 ns against a mean of 3.87 ns. Their
clock paths, read from the same database::

    scan_clk_0_chain_3_3/X (sg13g2_buf_8)         1.051
    g_phase[0].u_clock.u_cell/X (sg13g2_a21o_2)    1.627   two tree levels, one clock gate
    ret_data[123]_reg/CLK                          2.533

    scan_clk_0_chain_3_3/X (sg13g2_buf_8)         1.051
    clone_1_g_phase[0].u_clock.u_cell/X           1.778   five tree levels, five delay buffers
    ret_data[37]_reg/CLK                           4.064

Placement's timing repair had cloned phase 0's combiner. The original kept
48 registers and a short tree, and in functional and capture mode the clk side
made up the difference, so those registers arrived with the rest (4.84 ns). In
shift both combiners take the scan clock from the same repeater, and nothing
made it up. The earlier reading in ``signoff/pending``, that the two
combiners' repeater chains differed in length, was wrong.

Flat phase spacing, slow corner: phase 0's latest register was the
housekeeping register ``reg_rdata[12]`` at 4.513 ns and phase 1's earliest
was in lane 2 at 2.392 ns, so 8 + 2.392 - 4.513 = 5.879 ns. Lanes 1 and 2 took
every scan clock 0.43 ns before lanes 0 and 3, and the housekeeping registers
arrived 0.33 ns after the core's phase 0 registers, although the tree stage had
balanced them to 0.04 ns on placement parasitics.

Fixes
-----

``phase_balance.tcl``, at the tree stage, on placement parasitics:

1. clk side: buffers at the clk input (``B1``) of each core combiner whose
   registers arrive, on average, more than 0.07 ns before the latest
   combiner's. That input carries only ``clk``.
2. scan side: a delay cell and buffers at the scan clock input (``A1``) of
   each core combiner whose registers take their phase's shift clock more than
   0.1 ns before the latest combiner's. That input carries only the scan clock.
   The shift arrivals are read through a probe clock on the ``scan_clk`` port
   with ``scan_mode`` held at 1 and ``clk`` and ``hk_clk`` at 0.
3. lanes: buffers at each lane's ``scan_clk`` pin that its phase reaches more
   than 0.08 ns before the latest lane's.

``clock_leaves.tcl`` now also feeds each leaf buffer whose registers arrive
over 0.3 ns after the mean from an earlier buffer of its tree. After step 1
had moved phase 4 later, the result queue's memory output registers, in a row
of their own under the memory, arrived 0.62 ns after the mean, behind a wire
buffer and a leaf that drives the whole row; four leaves were fed from
``delaybuf_75_clk``. ``hk_tree_delay.tcl`` reads both sides as shift arrivals
at the registers, and ``early_registers.tcl`` delays registers from 0.3 ns
before the mean (was 0.4 ns), in up to twelve rounds.

Tree stage, slow corner, placement parasitics (``make top-stage-modes``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree
     - Capture: earliest, latest register, mean
     - Setup WNS
   * - before (``top_closure.rst``)
     - 4.39, 5.23 ns
     - -0.40 ns
   * - phase balance, late leaves not yet fed earlier
     - 4.49, 5.60 ns, mean 4.98 ns
     - -0.68 ns
   * - this flow
     - 4.69, 5.24 ns, mean 4.97 ns
     - -0.68 ns

The setup cost at the tree stage was recovered by the repairs at global
route: the routed database read -0.074 ns in the flow, against -0.179 ns
before.

The placement parasitics misjudge long wires against cells, so the repair
stage's functional session runs the three steps again on the extracted
parasitics, before any repair (``clock_tune.tcl``, hooked in by
``ECO_CLOCK_TCL``), and then the early-register delay. It only adds cells, and
aligns each group up to the latest one. Clock-gate skew in the same session
now keeps the gated registers within 0.35 ns of the mean.

Two faults of the repair stage came out on the way, both making it time
parts of the design on other parasitics than sign-off's:

- The repeater chains of the scan controls and clock leaves gave each new net
  its buffer's name. The timer found no parasitics for those nets in the
  extracted SPEF, so the stage timed 483 nets without wire: the chain of five
  repeaters to ``u_stream_in.skid_next[1]`` read 5.50 ns in the stage and
  6.15 ns at sign-off, and the scan clock chains made phase 0's core registers
  read 1.2 ns before the housekeeping ones where 0.5 ns was true. The stage now
  renames those nets (``_net`` suffix, as ``eco_names.tcl`` did only for the
  netlist) before it extracts.
- The shift hold session and the last setup session read no parasitics, so
  every net was estimated from placement (a probe register's clock read
  5.70 ns against 4.50 ns extracted). Both now read the first session's
  extraction before the estimate, which then fills in only the nets without
  it.

On the routed database of this flow, extracted, with the names fixed, the
tune read (slow corner, late arrivals):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Reading before the tune
   * - phase means, ``clk``
     - 5.044 (phase 3) to 5.373 ns (phase 0's small combiner)
   * - phase 0 in shift
     - core 4.089 and 4.143 ns, housekeeping 4.648 ns
   * - lane ``scan_clk`` pins
     - within 0.08 to 0.15 ns of each other per phase

Trial runs
----------

Each trial took the top's placed database of the stage-by-stage build (the
release run rebuilt the same database, figure for figure) through the new tree
stage, routing and the repair stage, then ran ``signoff run --only slack,clocks,electrical`` on a copy of
``signoff/iona_spmv.toml`` that points at the trial's database, and
``make phase-spacing flat-timing`` with ``FLAT_TOP_DB`` set to it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Trial
     - Setup, hold (sign-off)
     - Port skew capture, shift ``scan_clk0``
     - Phase spacing (flat, slow)
     - Flat timing
   * - release 1.0
     - +0.208, +0.011 ns
     - 0.611, 1.459 ns (fail)
     - 5.879 ns (fail)
     - pass
   * - phase balance and tune, chain nets unnamed in the SPEF, later sessions
       on placement estimates (first routed trial, with the earlier
       housekeeping model at the tree stage)
     - -0.173, -0.167 ns (output hold in shift)
     - 0.761 (late, behind clock-gate skew), 1.400 ns
     - not run
     - not run
   * - names and parasitics fixed; housekeeping tree aimed at
     - -0.035 (1 endpoint), +0.000 ns
     - 0.336, 0.133 ns
     - 5.918 ns (fail)
     - not run
   * - housekeeping left late, lanes' scan clocks lined up with the top's
     - +0.038, +0.004 ns
     - 0.318, 0.431 ns
     - 6.630 ns
     - fail: input hold -0.194 ns (slow), -0.138 ns (fast)
   * - lanes' clk pins lined up as well
     - -0.202 (1 endpoint), +0.000 ns
     - 0.364, 0.429 ns
     - 6.626 ns
     - fail: setup -0.202 ns (the same endpoint), input hold -0.036 ns
       (fast)
   * - inputs' hold margin and the touch-up on the routed database
       (``top_touchup.rst``)
     - +0.150, +0.015 ns
     - 0.315, 0.421 ns
     - 6.655 ns
     - pass

In the last trial ``signoff`` passed slack (57 items), clocks (24 items, clock
slew 85.5 ps at typical) and electrical (28 items). Flat timing failed on hold
from the top's inputs, such as ``nz_tdata[107]`` into
``u_stream_in.skid_index[95]``: across both levels the port budgets count from
the mean clock arrival of all registers, lanes included, 4.527 ns, while the
top's registers, moved later by the phase balance, took the clock at 5.1 to
5.5 ns. The lanes' ``clk`` pins had been balanced by the tree builder against
the top's registers before the balance. The repair stage now also delays each
lane's ``clk`` pin until the lane's registers take ``clk`` with the top's core
registers, from the lane's own latency (``iona_lane_latency_func.txt``).

That trial's tune read the lanes' ``clk`` pins at 2.299, 2.702, 2.864 and
2.557 ns against an aim of 2.935 ns (core registers 5.368 ns less the lane's
2.433 ns), and added 70 cells in all. Flat timing's input hold at the slow
corner then passed; at the fast corner 7 inputs missed by up to 0.036 ns,
since the alignment is made at the slow corner. Setup missed by 0.202 ns on
one endpoint, ``u_result_queue.ends_reserved[2]`` to
``u_row_reduce.g_receive[0].head[24]``, a path across the strip from
phase 4, which the balance moved 0.5 ns later, into phase 1. The same
endpoint read -0.035 ns and +0.038 ns in the two trials before, so the last
setup repair's margin of 0.3 ns does not cover what the final routing costs
on it: the last setup repair read +0.305 ns before the final routing, and
sign-off read -0.202 ns after it. The cause, found afterwards, is the
routing of every net again, which moves single nets' capacitance by up to half
either way; the repair stage now ends with a touch-up on the routed database,
which closed the path in the next trial (``top_touchup.rst``).

Attempts that failed on the way
-------------------------------

- A delay cell (``sg13g2_dlygate4sd3_1``) put in front of a combiner in the
  repair stage read 1.4 to 1.7 ns where the tree stage had read 0.6 ns: a net
  that an insertion touches loses its extracted parasitics and is estimated
  from placement, and a long scan clock net reads far slower so. Even one
  ``sg13g2_buf_4`` there read as 1.2 ns. The repair stage now measures once
  and fills each gap with buffers of a nominal 0.13 ns, as measured at the
  tree stage.
- Aiming each round at the latest group of that round let each buffer's
  overshoot raise the aim: on a trial the phase means crept from 5.24 to
  5.45 ns. The aim is now fixed at the first reading.
- The first tune missed phase 0's 48-register combiner, since the search for
  combiners from the scan clock ports stopped at the delay cell in front of
  it.
