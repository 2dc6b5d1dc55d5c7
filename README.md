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

**Status: release 1.1.2 (commit 4dd3300) is signed off.** One `make
signoff` built both levels from an empty `build/` on the sources of commit
2e3ade5 and stopped in the hand-off's scan shift simulation of the top, whose
testbench drew 32 random bits for 33 chains. With that testbench repaired and
the top's figures recorded (commits 16f6b7f and 4dd3300, neither read by a
layout stage), its two remaining steps, `make handoff-views-reports` and `make
signoff-checks`, ran in the same build: SIGNOFF PASS at both levels, every own
check passed beside its failing `-bad` run, and the hand-off views were built.
`signoff/pending` is empty (`runs/release_1_1_2.rst`).

Release 1.1.2 balances the scan chains of the whole block. The top has nine
chains of 626 and 627 flops, the lanes six each of 626 and 627, so the 33
chains at the block's ports lie 0.2% apart. The top's stitching bounds its
chains by the lane's as built, and `make chain-balance` judges all 33 chains
of the final netlists together.

Release 1.1.1 carried two repairs of the top level's RTL that tests found
after release 1.1 (commit be179dd, `runs/mac_empty_rows.rst`): a `MAC` with 24
or more empty rows between two slots of one beat stopped the unit, and the
gather round-trip assertion fired after a core reset of the minimum length.
Power and static IR drop are taken over the workload run's `SCATTER` beats
alone (19,866 to 36,840 ns), the sustained scatter-add that the IR limit
names. The top's repair stage times every mode after its last routing, and a
delay cell at the root of `scan_clk[4]` spaces phase 4 from the late phase 3.

**RTL freeze:** the RTL was frozen at commit cf97c0f. The lane's RTL is
unchanged since. The top level's RTL changed at commit be179dd for the two
failing tests above, and at commit 2e3ade5 for the ninth top chain, which
widens `scan_in` and `scan_out` to 33 bits. An RTL change needs a reason from
a report, a review or a failing test.

## Targets and results

The figures come from the whole `signoff` run of each level in the `make
signoff` of release 1.1.2 and from the project's own checks in the same run
(`runs/release_1_1_2.rst`). Power and IR drop cover the workload run's
`SCATTER` beats.

| Target | Specification | Lane partition | Top level |
|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV, 250 ps | 8.47 ns | +0.921 ns | +0.125 ns |
| Hold, every mode and corner | 0 ns | +0.042 ns (fast) | +0.033 ns (fast) |
| Modes closed for setup and hold | func, shift, capture | all three, slow, typical and fast | all three, slow, typical and fast |
| Port skew, capture, slow | 0.5 ns | 0.369 ns | 0.362 ns |
| Port skew, shift, slow | 1.2 ns | 0.068 ns | 0.433 ns |
| Clock-pin slew, typical | at most 150 ps | 129.0 ps | 85.0 ps |
| Slew, capacitance, fanout | the kit's and the SDC's | met | met |
| Random-index `MAC` throughput | 3,200 nonzeros per 1,000 cycles | 3,936 (unit) | |
| Instances (estimate) | 15,000 lane, 12,000 top | 22,014 placed cells | 35,054 placed cells |
| Scan chains | at most 800 flops, within 10% | 6 of 626 or 627 | 9 of 626 or 627; the block's 33 chains 626 to 627, 0.2% apart |
| Phase spacing at the flops, slow | at least 6 ns | 6.538 ns in place | 6.477 ns, 6.426 ns flat |
| Partition utilization | 56% | 56.07% | |
| Partition outline (goal) | at most 1,234,518 um2 | 1,209.60 x 982.80 um, 1,188,795 um2 | 4,979.52 x 1,542.24 um |
| Channels between partitions | at most 30 um | | 20.16 um |
| Power on the `SCATTER` window (estimate) | | 23.90 mW | 171.1 mW with its four lanes |
| Static IR drop, functional | 0.5% lane, 1.1% top | 0.095% (1.14 mV) | 0.878% (10.54 mV) |
| Static IR drop, shift | 0.625% lane, 1.375% top | 0.019% (0.23 mV) | 0.404% (4.84 mV) |
| Hold buffers | under 10% of cell area | 2.81% | 4.34% |
| Flat timing across both levels | no negative slack | | setup +0.125 ns, hold +0.004 ns (shift, fast) |
| DRC and LVS | clean | clean | clean |

The lane's utilization is the outline rule's result for the 18,115 cells that
synthesis gives, with the 13.7% growth that its rebuilt clock tree leaves.

The bank queue depth is 12, not the planned 16 (see the plan's sizing
section). Both levels are over the instance estimates. In the lane, shared tie
cells hold the reset pins of flops that need no reset (the kit has no flop
without one), and repair and the five clock trees add the rest. The top has
about 5,640 flops against an estimate of 4,000, and its count includes the
antenna diodes at the partition boundaries, the repeaters of the scan controls
and the hold buffers.

## Release 1.2 (open)

Release 1.2 is to take the clock-tree power that no report needs out of both
levels and keep every sign-off figure. Release 1.1's per-instance power
(`runs/power_baseline_1_1.rst`) put 30.06 mW of the top's own 50.23 mW and
4.66 mW of each lane's 13.76 mW into the clock trees, over the whole workload
run.

- The lane's rebuilt tree is in release 1.1.1 and passes sign-off: each clock gate
  is split to at most 64 registers, drives a buffer at its side and leaves of
  at most eight flops below it, the tree builder buffers only the phase
  combiners' nets, and a balance step sizes the buffers for equal arrival and
  clock-pin slew (`runs/lane_clock_leaves.rst`). Over the whole workload run
  the lane took 11.55 mW, 2.54 mW of it in its clock tree (sign-off's
  figure).
- The top's trees of `sg13g2_buf_4` and `sg13g2_buf_8` are not in the head.
  They met the top's clock power target at the tree stage, but spread the
  top's register clock arrivals beyond the port skew bound in capture
  (`runs/top_repair_1_2.rst`, run 2 of `runs/repair_layout.rst`), so the top
  builds its trees as in release 1.1. The flow settings that build them are
  those of commit d56e9b1, where they run with `make top-cts`; the balance
  step, `flow/common/clock_balance.tcl`, is the lane's.
- The power targets of the release were set for the whole workload run, and
  power is now taken over its `SCATTER` beats; they are not yet restated for
  that window.

## Release 1.1.2

- Commit: 4dd3300. Both levels built from a clean checkout of commit 2e3ade5
  with `build/` empty by `make signoff JOBS=8` (2 h 32 min, to the hand-off's
  scan shift simulation), then `make handoff-views-reports` and `make
  signoff-checks JOBS=8` in the same build at 4dd3300 (1 h 31 min)
  (`runs/release_1_1_2.rst`).
- Lane partition `iona_lane`: SIGNOFF PASS, 30 checks passed; its netlist
  and views equal release 1.1.1's.
- Top level `iona_spmv`: SIGNOFF PASS, 31 checks passed, `record` among
  them.
- Own checks: all passed, each beside its `-bad` run, which failed as it
  must.
- `signoff/pending` is empty.
- Views handed over, per level, from `make handoff` in `build/handoff/`: the
  final OpenROAD database, GDS (the top merged with the lane), LEF, Verilog
  netlist, Liberty and SPEF for the slow, typical and fast corners, SDC for
  func, shift and capture, timing reports of every mode at the slow and fast
  corners, and IR drop of the functional and shift cases; 50 files in its
  manifest. Excerpts: `runs/handoff_excerpts.rst`, `runs/top_worst_paths.rst`,
  `runs/lane_worst_paths.rst`.
- Figures that rest on the SRAMs' typical-only power tables or on simulated
  activity without cell delays (power, IR drop) are estimates.

## Release 1.1.1

- Commit: 8c21dca. Built by one `make signoff JOBS=8` from a clean checkout
  with `build/` empty, 3 h 54 min on this machine (`runs/release_1_1_1.rst`).
- Lane partition `iona_lane`: SIGNOFF PASS, 30 checks passed.
- Top level `iona_spmv`: SIGNOFF PASS, 31 checks passed, in its run on the
  databases of that `make signoff` after the figures were recorded; in the
  `make signoff` itself, 30 passed and `record` failed (above).
- Own checks: all passed, each beside its `-bad` run, which failed as it
  must.
- `signoff/pending` is empty.
- Views handed over, per level, from `make handoff` in `build/handoff/`: the
  final OpenROAD database, GDS (the top merged with the lane), LEF, Verilog
  netlist, Liberty and SPEF for the slow, typical and fast corners, SDC for
  func, shift and capture, timing reports of every mode at the slow and fast
  corners, and IR drop of the functional and shift cases; 50 files in its
  manifest. The excerpts in `runs/` now come from release 1.1.2.
- Figures that rest on the SRAMs' typical-only power tables or on simulated
  activity without cell delays (power, IR drop) are estimates.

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
  manifest.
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
shows it failing without a reset), shows the chain balance check failing on
release 1.1.1's chain lengths, runs `signoff` on the bench, its coverage
and its mutants at both levels, runs the bench's `empty_rows` case and the
directed core-reset bench (`make bench-directed`), carries the lane through global placement,
holds it to the floorplan and scan targets (and shows that check failing on a
spoiled copy), and runs `signoff run --early` at both levels.

`make signoff` rebuilds both levels from the sources to GDS, with the
routed-database repair stage, writes the hand-off views, and runs `signoff` on
the lane beside the project's own checks, then on the top, which reads the
lane's run (`make signoff-checks` runs that step alone on the built
databases). Release 1.1.1's clean run took 3 h 54 min on this machine (15
cores, 47 GB); the top's DRC decks are most of the last 45 minutes.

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
| `make cases`, `model`, `xprop`, `bench-directed` | bench cases, Murphi models (outside CI), four-state reset check, the bench runs beyond the sign-off's twelve |

The project's own checks, each with a `-bad` target that runs it on a spoiled
input and passes only when the check fails:

| Target | What it checks |
|---|---|
| `scan-sim-lane`, `scan-sim-top` | flush, capture and random fill of every chain of the final netlists, the `scan_en` rule, no memory enabled in shift |
| `chain-balance` | every chain at the block's ports traced through both final netlists: the RTL package's count, at most 800 flops each, the longest at most 1.1 times the shortest; its `-bad` run judges release 1.1.1's traced lengths |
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
