# Iona-SPMV

Iona-SPMV is the sparse matrix-vector and scatter-add unit of an industrial
control accelerator. A host issues `LOAD_X`, `GATHER`, `MAC`, `SCATTER` and
`DRAIN_Z` operations on a 64-bit port, nonzeros stream in on a 128-bit
AXI4-Stream, four per cycle, and results leave on a 64-bit AXI4-Stream. The
unit holds a 4,096-entry x vector in eight SRAM banks and a 2,048-entry scatter
accumulator in four. It is built in IHP SG13G2 at 118 MHz as four hardened lane
partitions (`iona_lane`, placed R0, MY, R0, MY) under a top level
(`iona_spmv`), with 14 SRAMs and staggered five-phase scan.

![Lane partition after detailed placement](runs/iona_lane_placed_q16.png)

**Status: not signed off.** Both levels are placed. Clock trees, routing, GDS
and the full `signoff` run are the next work, and every open item is listed in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps | 8.47 ns | see `runs/index.rst` | placement |
| Random-index `MAC` throughput | 3,200 nonzeros per 1,000 cycles | 3,936 | bench `test=random_mac` |
| Lane instances (estimate) | 15,000 | see `runs/index.rst` | synthesis |
| Top instances (estimate) | 12,000 | see `runs/index.rst` | synthesis |
| Scan chains | at most 800 flops, within 10% | lane 6 x 682 | lane placement |
| Partition utilization | 56% | see `runs/index.rst` | placement |
| Gather round trip | at most 8 cycles | 7 edges, asserted | bench assertions |
| Scatter read-add-write | at most 6 cycles | 5 edges, asserted | bench assertions |
| Static IR drop | 24 mV shared | not run yet | |
| Hold buffers | under 10% of cell area | not run yet | |

## Using the repository

The repository needs the machine's EDA tools on `PATH`: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`make model` also needs Rumur (Debian package `rumur`), and the tests need
pytest (Debian package `python3-pytest`).

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests, checks that the committed bench cases
equal what `tests/gen_cases.py` writes, runs `signoff` on the bench and its
mutants at both levels, carries the lane through global placement, holds it to
the floorplan and scan targets (and shows that check failing on a spoiled
copy), and runs `signoff run --early` at both levels.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (outside CI) |
| `make lane-place` | lane from synthesis through detailed placement |
| `make top-place` | top through detailed placement, on the lane's views |

Make `build/` a link to a folder outside the checkout before long runs.

## Documents

- `doc/interface.rst`: the ports, host words, operations, errors, registers and
  resets, as you verify them.
- `doc/plan.rst`: how the unit is built, its floorplan, clocking and sizing.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `doc/models.rst`: the protocol models and what they decided.
- `runs/index.rst`: the table of implementation runs and their records.
