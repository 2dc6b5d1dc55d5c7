# Iona-SPMV

Iona-SPMV is the sparse matrix-vector and scatter-add unit of an industrial
control accelerator. A host issues `LOAD_X`, `GATHER`, `MAC`, `SCATTER` and
`DRAIN_Z` operations on a 64-bit port, nonzeros stream in on a 128-bit
AXI4-Stream, four per cycle, and results leave on a 64-bit AXI4-Stream. The
unit holds a 4,096-entry x vector in eight SRAM banks and a 2,048-entry scatter
accumulator in four. It is built in IHP SG13G2 at 118 MHz as four hardened lane
partitions (`iona_lane`, placed R0, MY, R0, MY) under a top level
(`iona_spmv`), with 14 SRAMs and staggered five-phase scan.

![Top level routed, with the four lane partitions as abstracts](runs/iona_spmv_routed.png)

**Status: both levels are signed off.** One `make signoff` from a clean
checkout of commit 071d956 (release 1.1, `runs/release_1_1.rst`) rebuilt
both levels from the sources and gave SIGNOFF PASS for the lane partition
(29 checks) and for the top (30 checks, DRC and LVS included), and every
own check passed, flat timing and flat phase spacing included.
`signoff/pending` is empty. Release 1.0 (commit 39c3c73,
`runs/release_1_0.rst`) had left the top's clocks item and flat phase
spacing open. The flow after it balances the phase trees, tunes the clocks
again on the routed wires, gives the top's core-side inputs a hold margin and
ends the repair stage with a touch-up on the routed database
(`runs/top_phase_balance.rst`, `runs/top_touchup.rst`). A first clean run of
that flow (commit 8726527, `runs/signoff_run_8726527.rst`) started the two
levels' sign-off runs together, so that the top's run found no run of the
lane's; `make signoff` now starts the top's run after the lane's.

**Release 1.2, in progress at the head.** The clock trees of both levels are
rebuilt for power, the lane's outline follows from the growth that the new
tree leaves, and an own antenna check covers the nets across the lanes' edges.
The head is not signed off: its lane passes sign-off, and its top, built
with the flow of commit ded5aee, failed the `clocks` check and the own
phase-spacing check. The cause is found and the flow changed at the tree
stage, where the late registers are gone, but the top has not been routed
and signed off with that change (see the release 1.2 section below). The
figures there come from builds of the flow, each named there.

**RTL freeze:** the RTL is frozen at commit cf97c0f. From there on an RTL
change needs a reason from a report, a review or a failing test. Both levels
are now built from the frozen RTL.

## Targets and results

The figures come from the release 1.1 run, the clean `make signoff` of
commit 071d956 (`runs/release_1_1.rst`): both levels' whole `signoff` runs
and the project's own checks.

| Target | Specification | Lane partition | Top level |
|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV, 250 ps | 8.47 ns | +0.258 ns | +0.150 ns |
| Hold, every mode and corner | 0 ns | +0.028 ns (fast) | +0.015 ns (fast) |
| Modes closed for setup and hold | func, shift, capture | all three, slow, typical and fast | all three, slow, typical and fast |
| Port skew, capture, slow | 0.5 ns | met | 0.315 ns |
| Port skew, shift, slow | 1.2 ns | met | 0.421 ns |
| Clock-pin slew, typical | at most 150 ps | met | 89.0 ps |
| Slew, capacitance, fanout | the kit's and the SDC's | met | met |
| Random-index `MAC` throughput | 3,200 nonzeros per 1,000 cycles | 3,936 (unit) | |
| Instances (estimate) | 15,000 lane, 12,000 top | 22,713 placed cells | 34,511 placed cells |
| Scan chains | at most 800 flops, within 10% | 6 of 626 or 627 | 8 of 685 or 686 |
| Phase spacing at the flops, slow | at least 6 ns | at least 7.151 ns | 6.655 ns, 6.655 ns flat |
| Partition utilization | 56% | 55.9% | |
| Partition outline (goal) | at most 1,234,518 um2 | 1,209.60 x 1,016.82 um, 1,229,945 um2 | 4,979.52 x 1,576.26 um |
| Channels between partitions | at most 30 um | | 20.16 um |
| Static IR drop, functional | 0.5% lane, 1.1% top | 0.036% (0.43 mV) | 0.518% (6.22 mV) at 105.3 mW |
| Static IR drop, shift | 0.625% lane, 1.375% top | 0.025% (0.30 mV) | 0.442% (5.30 mV) |
| Hold buffers | under 10% of cell area | 2.59% | 5.31% |
| Flat timing across both levels | no negative slack | | met: setup +0.150 ns, hold +0.015 ns |
| DRC and LVS | clean | clean | clean |

The lane's utilization is one row under the 56% target, since synthesis of the
frozen RTL gave 18,115 cells against the 18,237 from which the outline had been
sized, and the outline is rounded to whole rows.

The bank queue depth is 12, not the planned 16 (see the plan's sizing
section). Both levels are over the instance estimates. In the lane, shared tie
cells hold the reset pins of flops that need no reset (the kit has no flop
without one), and repair and the five clock trees add the rest. The top has
about 5,480 flops against an estimate of 4,000, and its count includes the antenna
diodes at the partition boundaries, the repeaters of the scan controls and the
hold buffers.

## Release 1.2 (in progress)

Release 1.2 takes the clock-tree power that no report needs out of both
levels and keeps every sign-off figure. Release 1.1's per-instance power
(`runs/power_baseline_1_1.rst`) put 30.06 mW of the top's own 50.23 mW and
4.66 mW of each lane's 13.76 mW into the clock trees.

| Target | Release 1.1 | Head | Run |
|---|---|---|---|
| Lane power | 13.76 mW | 11.55 mW (at most 12.8) | lane's whole sign-off run, `runs/lane_clock_leaves.rst` |
| Lane clock power (sign-off's figure) | 4.70 mW | 2.54 mW (at most 3.7) | same |
| Lane clock-tree cells | 1,317 buf_8, 148 gates | 108 buf_8, 351 buf_4, 296 buf_2, 18 buf_1, 153 gates | same |
| Lane mean `clk` arrival, slow, midway between early and late | 2.310 ns | 1.759 ns | same, `make clock-report` |
| Lane utilization and outline | 55.93%, 1,209.60 x 1,016.82 um | 56.07%, 1,209.60 x 982.80 um | same |
| Lane setup, hold | +0.258, +0.028 ns | +0.921, +0.042 ns | same |
| Top die area | 7,849,018 um2 | 7,679,617 um2 (4,979.52 x 1,542.24 um) | top floorplan on the rebuilt lane |
| Top clock tree (by class) | 30.06 mW | 14.83 mW (at most 15) | run 3 of `runs/top_repair_1_2.rst` |
| Top own power, block power | 50.23 mW, 105.3 mW | 34.76 mW (at most 36), 80.98 mW (at most 87.2) | same |
| Top mean `clk` arrival, slow, late | 5.11 ns | 4.289 ns (at most 4.44) | same |
| Top setup, hold | +0.150, +0.015 ns | +0.108, +0.024 ns | same |
| Top clock-pin slew, typical | 89.0 ps | 171.8 ps on 4 pins (at most 150) | same |
| Top port skew, capture, slow | 0.315 ns | 1.209 ns on 265 registers (at most 0.5) | same |
| Phase spacing, slow | 6.655 ns | 5.937 ns, phase 3 to 4 (at least 6.0) | same |

The lane builds the three stages next to its registers itself: each clock
gate is split to at most 64 registers, drives a buffer at its side, and leaves
of at most eight flops below it, and the tree builder buffers only the phase
combiners' nets. A balance step then sizes the buffers for equal arrival and
for clock-pin slew. The top keeps the tree builder's trees, built from
`sg13g2_buf_4` and `sg13g2_buf_8` only, with a repeater every 300 um and leaf
clusters up to 100 um across (`runs/top_clock_trials.rst`). The lane's
outline rule now takes the 13.7% growth measured on the first lane routed with
the new tree, and the lane is 34 um shorter.

Where the head stands (`runs/top_repair_1_2.rst`):

- The lane passes sign-off whole (29 checks) with the new tree, and a clean
  `make signoff` of commit fecddb2 rebuilt it byte for byte.
- The top is not signed off. On the top built with the flow of commit
  ded5aee (run 3),
  sign-off passed 29 checks, DRC and LVS among them, and failed `clocks`:
  clock-pin slew 171.8 ps at the typical corner on 4 pins, and port skew in
  capture 1.209 ns at the slow corner on 265 registers. The own
  `phase-spacing` check fails with 5.937 ns from phase 3 to 4. Every other own
  check passed, `antenna-check` (no lane input over 200) and flat timing
  among them. The cause is found: the tree stage's step that feeds late leaf
  buffers from an earlier point of their tree (`flow/iona_spmv/clock_leaves.tcl`)
  hung 33 of its 59 moves on a clock gate's output, and one
  `sg13g2_slgcp_1` that drives eight buffers across 300 um takes 1.17 ns,
  which makes its registers late. The flow now keeps those moves off the
  gates: at the tree stage no register is then over 0.5 ns after the mean,
  against 271 before, and the top built again with it routes with no
  overflow and no router violation; its repair stage and sign-off have not
  run yet.
- Run 3 is not what `make` builds: its routing session read parasitics that
  an earlier pass had left in the repair stage's folder. The top that
  `make top-eco` builds at ded5aee (run 4) fails `clocks` the same way (port
  skew 1.374 ns in capture) and passes slack (setup +0.076, hold +0.016 ns).
- No clean `make signoff` of the head has passed. The clean run of fecddb2
  stopped in the hand-off IR analysis on supply taps placed for release
  1.1's die (fixed in ded5aee), and that commit's top failed sign-off on the
  output ports' hold, which the touch-up now repairs (9022f02).
- `runs/signoff.csv` keeps release 1.1's top figures, so the top's `record`
  check compares with those until a top is signed off again.
- The planned `clk` trunk from the pin to the lanes and combiners was tried
  and left out: with it the tree builder no longer balanced the phase trees
  (spread up to 1.67 ns, `runs/top_clock_trials.rst`).
- The lane's `scan_clk1` arrives 1.742 ns late at the slow corner, 0.115 ns
  later than in release 1.1; the other clocks arrive earlier.

## Release 1.1

- Commit: 071d956. Built by one `make signoff JOBS=8` from a clean checkout
  with `build/` empty, 4 h 26 min on this machine (`runs/release_1_1.rst`).
- Lane partition `iona_lane`: SIGNOFF PASS, 29 checks passed.
- Top level `iona_spmv`: SIGNOFF PASS, 30 checks passed.
- Own checks: all passed, each beside its `-bad` run, which failed as it
  must.
- `signoff/pending` at 071d956 is empty.
- Views handed over, per level, from `make handoff` in `build/handoff/`: the
  final OpenROAD database, GDS (the top merged with the lane), LEF, Verilog
  netlist, Liberty and SPEF for the slow, typical and fast corners, SDC for
  func, shift and capture, timing reports of every mode at the slow and fast
  corners, and IR drop of the functional and shift cases; 50 files in its
  manifest. Excerpts: `runs/handoff_excerpts.rst`, `runs/top_worst_paths.rst`,
  `runs/lane_worst_paths.rst`.
- Figures that rest on the SRAMs' typical-only power tables or on simulated
  activity without cell delays (power, IR drop) are estimates.

## Release 1.0

- Commit: 39c3c73. Built by one `make signoff JOBS=8` from a clean checkout
  with `build/` empty, 3 h 58 min on this machine (`runs/release_1_0.rst`).
- Lane partition `iona_lane`: SIGNOFF PASS, 29 checks passed.
- Top level `iona_spmv`: SIGNOFF OPEN, 29 checks passed, clocks open. Not
  signed off; released from its routed and repaired database.
- Pending rows of the release (`signoff/pending` at 39c3c73):
  - `iona_spmv:clocks`: port skew in capture 0.611 ns on 176 of 5,387
    registers (limit 0.5 ns), and in shift on `scan_clk0` 1.459 ns on
    `ret_data[123]` (limit 1.2 ns). The causes, read after the release, are
    in `runs/top_phase_balance.rst`: the phase trees lay 0.65 ns apart at the
    slow corner, and a cloned phase 0 combiner left 48 registers 1.45 ns early
    in shift.
  - `phase_spacing`: 5.879 ns from phase 0 to 1 across both levels at the
    slow corner (at least 6.0 ns).
- Views handed over, per level, from `make handoff` in `build/handoff/`: the
  final OpenROAD database, GDS (the top merged with the lane), LEF, Verilog
  netlist, Liberty and SPEF for the slow, typical and fast corners, SDC for
  func, shift and capture, timing reports of every mode at the slow and fast
  corners, and IR drop of the functional and shift cases; 48 files in its
  manifest. The excerpts in `runs/` now come from release 1.1.

## Using the repository

The repository needs the machine's EDA tools on `PATH`: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, the IHP
SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. `make model` also needs Rumur (Debian package `rumur`), and the tests
need pytest (Debian package `python3-pytest`).

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests, checks that the committed bench cases
equal what `tests/gen_cases.py` writes, runs the four-state reset check (and
shows it failing without a reset), runs `signoff` on the bench, its coverage
and its mutants at both levels, carries the lane through global placement,
holds it to the floorplan and scan targets (and shows that check failing on a
spoiled copy), and runs `signoff run --early` at both levels.

`make signoff` rebuilds both levels from the sources to GDS, with the
routed-database repair stage, writes the hand-off views, and runs `signoff` on
the lane beside the project's own checks, then on the top, which reads the
lane's run (`make signoff-checks` runs that step alone on the built
databases). Release 1.1 took 4 h 26 min on this machine (15 cores, 47 GB),
alone; the top's DRC decks are most of the last 50 minutes.

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff` at both levels, and every own check |
| `make signoff-checks` | `signoff` at both levels and every own check, on the databases already built |
| `make handoff` | per level: the final database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, timing reports of every mode at the slow and fast corners, IR drop of the functional and shift cases, and a manifest, in `build/handoff/` |
| `make top-picture-units`, `top-picture-congestion`, `path-excerpts` | the top's strip by unit and its congestion map, and the worst paths of a sign-off run |
| `make lane-build`, `top-build` | one level from its sources to its repaired database and views |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-gds`, `lane-eco`, `lane-views` | the lane stage by stage, each from the database of the stage before |
| `make top-lane-views`, `top-place`, `top-cts`, `top-route-global`, `top-route`, `top-gds`, `top-eco`, `top-views` | the top stage by stage, on the lane's views |
| `make top-stage-modes` | slack and clock spread of a saved top stage in every mode |
| `make cases`, `model`, `xprop` | bench cases, Murphi models (outside CI), four-state reset check |

The project's own checks, each with a `-bad` target that runs it on a spoiled
input and passes only when the check fails:

| Target | What it checks |
|---|---|
| `scan-sim-lane`, `scan-sim-top` | flush, capture and random fill of every chain of the final netlists, the `scan_en` rule, no memory enabled in shift |
| `shift-ir-lane`, `shift-ir-top` | static IR drop in shift from the random-fill activity |
| `flat-timing` | both levels' netlists and parasitics in one timer session, every mode, slow and fast |
| `phase-spacing` | spacing of the five shift phases at the flops |
| `hold-buffer-area` | hold buffers against cell area at both levels |
| `top-floorplan-check`, `lane-check` | partition row, orientations, channels, pin sides, utilization, chains |
| `top-tm2-check` | TopMetal2 spacing of wide parallel lines |
| `antenna-check` | antenna ratios in the top's merged GDS by the kit's deck with the stricter diode rule, over 200 listed, over 220 failed |

`signoff` cannot see antenna ratios on nets that cross a lane's edge, because
the lane's abstract carries no antenna values, and the kit's own deck passes
most such nets. `antenna-check` stands in for that part of the antenna check.

`make power-classes` splits sign-off's per-instance power of both levels into
clock tree, flops, SRAMs, data buffers and logic, and `make clock-report`
lists each clock's latency and clock-pin slew per mode and corner. Both read a
sign-off run (`SIGNOFF_DIR`) and run at the end of `make signoff`.

Make `build/` a link to a folder outside the checkout before long runs.

## Documents

- `doc/interface.rst`: the ports, host words, operations, errors, registers,
  resets and scan, as you verify them.
- `doc/plan.rst`: how the unit is built, its floorplan, clocking and sizing.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `doc/models.rst`: the protocol models and what they decided.
- `doc/verification.rst`: bench runs, coverage, mutants and the scan
  simulation.
- `doc/integration.rst`: what the chip needs around the block.
- `runs/index.rst`: the table of implementation runs and their records.
