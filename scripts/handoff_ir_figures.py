#!/usr/bin/env python3
# IR drop figures of one hand-off case

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(
    r"^(PASS|FAIL) (\S+): VDD ([\d.]+)% \(([\d.]+) mV\), VSS ([\d.]+)% \(([\d.]+) mV\) at ([\d.]+) mW, "
    r"limit ([\d.]+)%(.*)$")
RAIL = re.compile(r"IR [\d:]+: (VDD|VSS) drop [\d.]+% \([\d.]+ mV\) at (\S+) \(([\d.]+), ([\d.]+)\)")
ANNOTATED = re.compile(r"IR [\d:]+: ([\d.]+)% of the (\d+) pins .* annotated")


def fail(message):
    print(f"handoff-ir: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--case", required=True, choices=["func", "shift"])
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--power", required=True, type=Path)
    parser.add_argument("--source", required=True, help="what the activity comes from")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    name = f"{args.level} {args.case}"

    # Read the run's verdict line, which holds both rails and the power
    if not args.log.is_file():
        fail(f"{name}: no log {args.log}")
    lines = args.log.read_text(errors="replace").splitlines()
    verdicts = [match for match in map(VERDICT.match, lines) if match]
    if not verdicts:
        last = next((line for line in reversed(lines) if line.startswith("FAIL")), "no verdict line")
        fail(f"{name}: the analysis gave no figures ({last})")
    verdict, check, vdd_pct, vdd_mv, vss_pct, vss_mv, power_mw, limit_pct, rest = verdicts[-1].groups()
    if verdict == "FAIL" and "over the limit" not in rest:
        fail(f"{name}: the analysis failed other than on the limit ({verdicts[-1].group(0)})")

    # Check the power record beside it
    if not args.power.is_file():
        fail(f"{name}: no power record {args.power}")
    record = dict(line.split(" ", 1) for line in args.power.read_text().splitlines() if " " in line)
    if record.get("estimate") != "0":
        fail(f"{name}: the power is an estimate, not from a simulation")
    if record.get("mode", "shift") != args.case:
        fail(f"{name}: the power record is of the {record.get('mode', 'shift')} case")

    # Worst place of each rail and the annotated share of the pins
    places = {match.group(1): match.groups()[1:] for match in map(RAIL.search, lines) if match}
    annotated = [match.groups() for match in map(ANNOTATED.search, lines) if match]
    if set(places) != {"VDD", "VSS"} or not annotated:
        fail(f"{name}: the log lacks the worst places or the annotated share")

    figures = [
        ("level", args.level),
        ("case", args.case),
        ("verdict", verdict),
        ("activity", record.get("activity", "")),
        ("activity_source", args.source),
        ("annotated_pct", annotated[-1][0]),
        ("database", record.get("database", "")),
        ("power_mw", power_mw),
        ("limit_pct", limit_pct),
        ("vdd_drop_pct", vdd_pct),
        ("vdd_drop_mv", vdd_mv),
        ("vdd_worst_at", "{} ({}, {})".format(*places["VDD"])),
        ("vss_drop_pct", vss_pct),
        ("vss_drop_mv", vss_mv),
        ("vss_worst_at", "{} ({}, {})".format(*places["VSS"])),
        ("worst_drop_pct", max(vdd_pct, vss_pct, key=float)),
        ("worst_drop_mv", max(vdd_mv, vss_mv, key=float)),
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"{key} {value}\n" for key, value in figures))
    print(f"handoff-ir: {name}: {verdict}, worst drop {max(vdd_pct, vss_pct, key=float)}% at {power_mw} mW, "
          f"limit {limit_pct}%, in {args.out}", flush=True)


if __name__ == "__main__":
    main()
