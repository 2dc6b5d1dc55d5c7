#!/usr/bin/env python3
# Chain balance of the whole block
#
# Traces every chain at the block's scan ports through the final netlists of the top and the lane, and judges
# them together: the number of chains that the RTL package gives, at most 800 flops a chain, and the longest
# chain at most a tenth longer than the shortest. With --lengths it judges a chain length file written by an
# earlier trace (this script's --write, or the scan shift simulation's chain_lengths.txt) instead.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402
from run_scan_sim import CHAINS  # noqa: E402

MOST_FLOPS = 800
SPREAD = 1.1


def say(message):
    print(f"chain-balance: {message}", flush=True)


def trace(top_netlist, lane_netlist):
    """Trace the block's chains and return their lengths in port order."""
    modules = {}
    for path in (top_netlist, lane_netlist):
        if not path.is_file():
            raise SystemExit(f"chain-balance: ERROR missing netlist {path}")
        scan_chains.parse_netlist(path, modules)
    for module in modules.values():
        scan_chains.index_module(module, modules)
    traced = {}
    try:
        for name, module in modules.items():
            if name != "iona_spmv":
                traced[name] = scan_chains.trace_module(module, modules, traced)
        chains = scan_chains.trace_module(modules["iona_spmv"], modules, traced)
    except (scan_chains.TraceError, KeyError) as error:
        raise SystemExit(f"chain-balance: ERROR cannot trace the chains: {error}")
    return [chain["length"] for chain in chains]


def read_lengths(path):
    """Read a chain length file: the chain count, then a length and an inversion count for each chain."""
    if not path.is_file():
        raise SystemExit(f"chain-balance: ERROR missing chain length file {path}")
    rows = [line.split() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    try:
        count = int(rows[0][0])
        lengths = [int(row[0]) for row in rows[1:]]
    except (IndexError, ValueError):
        raise SystemExit(f"chain-balance: ERROR unreadable chain length file {path}")
    if len(rows[0]) != 1 or any(len(row) != 2 for row in rows[1:]) or count != len(lengths):
        raise SystemExit(f"chain-balance: ERROR {path} announces {count} chains and lists {len(lengths)}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--lengths", type=Path, help="judge this chain length file instead of tracing")
    parser.add_argument("--write", type=Path, help="write the traced lengths in the chain length format")
    arguments = parser.parse_args()

    if arguments.lengths:
        lengths = read_lengths(arguments.lengths)
        say(f"chain lengths from {arguments.lengths}")
    elif arguments.top_netlist and arguments.lane_netlist:
        lengths = trace(arguments.top_netlist, arguments.lane_netlist)
        say(f"chains traced in {arguments.top_netlist} and {arguments.lane_netlist}")
        if arguments.write:
            arguments.write.parent.mkdir(parents=True, exist_ok=True)
            arguments.write.write_text(f"{len(lengths)}\n" + "".join(f"{length} 0\n" for length in lengths))
    else:
        parser.error("give --lengths, or --top-netlist and --lane-netlist")

    for index, length in enumerate(lengths):
        say(f"chain {index}: {length} flops")
    failures = []
    expected = CHAINS["iona_spmv"]
    if len(lengths) != expected:
        failures.append(f"{len(lengths)} chains, the RTL package gives {expected}")
    if not lengths:
        failures.append("no chain")
    else:
        shortest = min(lengths)
        longest = max(lengths)
        say(f"{len(lengths)} chains of {shortest} to {longest} flops, the longest {100.0 * (longest / shortest - 1):.1f}% "
            f"over the shortest (limit {100.0 * (SPREAD - 1):.0f}%)")
        over = [index for index, length in enumerate(lengths) if length > MOST_FLOPS]
        if over:
            failures.append(f"chains {' '.join(map(str, over))} hold more than {MOST_FLOPS} flops")
        if longest > SPREAD * shortest:
            failures.append(f"the longest chain ({longest}) is more than a tenth over the shortest ({shortest})")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
