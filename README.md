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

**Status: not signed off.** Both levels are routed to GDS. The lane partition
passes `signoff`'s timing (all three modes, slow, typical and fast corners),
equivalence, structure, placement, routing, antennas, power, IR drop, DRC and
LVS groups, with one clock buffer over the fanout limit still open. The top
level is routed to GDS with 0 router violations and 30 ps of setup still
missing in the flow's report, and it has had no `signoff` run beyond
`--early`. Every open item is listed in
`signoff/pending`. A `make signoff` target that rebuilds both levels and runs
the command with the project's own scripts, and targets that collect the
hand-off views, are not written yet; the stage targets below build everything
that exists. The lane's figures come from the sign-off run in
`runs/lane_signoff_first.rst` (sources of commit 75f7e80, before its clock
split), the top's from `runs/top_route_first.rst` (commit 4e746e5), and the
bench figures from CI on the latest commit.

## Targets and results

| Target | Specification | Lane partition | Top level | Source |
|---|---|---|---|---|
| Core clock, setup, slow corner, 5% OCV, 250 ps | 8.47 ns | +0.859 ns | -0.03 ns (routed, open) | lane: `signoff` timing; top: flow report |
| Hold, fast corner, every mode | 0 ns | +0.040 ns | not read out (open) | as above |
| Modes closed | func, shift, capture | all three, both corners | not run | `signoff` timing |
| Random-index `MAC` throughput | 3,200 nonzeros per 1,000 cycles | 3,936 (unit) | | bench `test=random_mac` |
| Instances (estimate) | 15,000 lane, 12,000 top | 22,669 placed cells | 32,455 placed cells | `signoff` placement; top flow |
| Scan chains | at most 800 flops, within 10% | 6 of 626 or 627 | 8 of 685 or 686 | stitch reports |
| Partition utilization | 56% | 55.9% | | `signoff` placement |
| Channels between partitions | at most 30 um | | 20.16 um | top floorplan |
| Static IR drop, functional | 0.5% lane, 1.1% top | 0.044% (0.53 mV) | not run | `signoff` ir |
| Static IR drop, shift | 0.625% lane, 1.375% top | not run | not run | |
| Hold buffers | under 10% of cell area | 2.69% | not measured | lane flow report |
| DRC and LVS | clean | clean | not run | `signoff` drc, lvs |
| Gather round trip | at most 8 cycles | 7 edges, asserted | | RTL assertions in every bench run |
| Scatter read-add-write | at most 6 cycles | 5 edges, asserted | | RTL assertions in every bench run |

The bank queue depth is 12, not the planned 16 (see the plan's sizing
section). Both levels are over the instance estimates. In the lane, 523 shared
tie cells hold the reset pins of flops that need no reset (the kit has no flop
without one), and repair and the five clock trees add the rest. The top has
about 5,480 flops against an estimate of 4,000, and its routed count includes
2,748 antenna diodes at the partition boundaries and 1,079 hold delay cells.

## Using the repository

The repository needs the machine's EDA tools on `PATH`: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`make model` also needs Rumur (Debian package `rumur`), and the tests need
pytest (Debian package `python3-pytest`).

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests, checks that the committed bench cases
equal what `tests/gen_cases.py` writes, runs the four-state reset check (and
shows it failing without a reset), runs `signoff` on the bench, its coverage
and its mutants at both levels, carries the lane through global placement, holds it to
the floorplan and scan targets (and shows that check failing on a spoiled
copy), and runs `signoff run --early` at both levels.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (outside CI) |
| `make xprop` | four-state reset check in Icarus |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-gds`, `lane-views` | the lane partition stage by stage, each from the database of the stage before |
| `make top-lane-views`, `top-place`, `top-cts`, `top-route-global`, `top-route`, `top-gds` | the top level stage by stage, on the lane's views |

Make `build/` a link to a folder outside the checkout before long runs.

## Documents

- `doc/interface.rst`: the ports, host words, operations, errors, registers and
  resets, as you verify them.
- `doc/plan.rst`: how the unit is built, its floorplan, clocking and sizing.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `doc/models.rst`: the protocol models and what they decided.
- `doc/verification.rst`: bench runs, coverage and mutants.
- `doc/integration.rst`: what the chip needs around the block.
- `runs/index.rst`: the table of implementation runs and their records.
