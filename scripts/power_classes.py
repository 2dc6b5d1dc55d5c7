#!/usr/bin/env python3
"""Power by class at both levels."""

import argparse
import collections
import json
import math
import sys

CLASSES = ["clock tree", "flops", "SRAMs", "data buffers", "logic", "hold cells", "no output", "partitions"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


class InputError(Exception):
    pass


def progress(message):
    print(f"power_classes: {message}", file=sys.stderr)


def read_rows(path, header):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}:1: the header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0]:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        rows.append((number, fields))
    return rows


def read_classes(path):
    classes = {}
    for number, (instance, master, name) in read_rows(path, ["instance", "master", "class"]):
        if name not in CLASSES:
            raise InputError(f"{path}:{number}: unknown class '{name}'")
        if instance in classes:
            raise InputError(f"{path}:{number}: {instance} is listed twice")
        classes[instance] = (master, name)
    return classes


def read_power(path):
    power = {}
    for number, (instance, cell, *values) in read_rows(path, POWER_HEADER):
        try:
            watts = [float(value) for value in values]
        except ValueError:
            raise InputError(f"{path}:{number}: a power figure of {instance} is not a number")
        if not all(map(math.isfinite, watts)):
            raise InputError(f"{path}:{number}: a power figure of {instance} is not finite")
        if instance in power:
            raise InputError(f"{path}:{number}: {instance} is listed twice")
        power[instance] = (cell, watts[-1])
    return power


def join(level, classes_path, power_path):
    """{instance: (master, class, watts)}, after both files are shown to hold the same instances."""
    classes = read_classes(classes_path)
    power = read_power(power_path)
    for missing, present, where in ((power.keys() - classes.keys(), power_path, classes_path),
                                    (classes.keys() - power.keys(), classes_path, power_path)):
        if missing:
            some = ", ".join(sorted(missing)[:5])
            counted = "1 instance of" if len(missing) == 1 else f"{len(missing)} instances of"
            verb = "is" if len(missing) == 1 else "are"
            raise InputError(f"{level}: {counted} {present} {verb} missing from {where} ({some})")
    differ = sorted(name for name in classes if classes[name][0] != power[name][0])
    if differ:
        name = differ[0]
        raise InputError(f"{level}: {len(differ)} instances have another master in the power table, "
                         f"such as {name} ({classes[name][0]} against {power[name][0]})")
    progress(f"{level}: {len(classes)} instances joined")
    return {name: (master, kind, power[name][1]) for name, (master, kind) in classes.items()}


def summarize(instances):
    count = collections.Counter()
    watts = collections.defaultdict(float)
    for master, kind, value in instances.values():
        count[kind] += 1
        watts[kind] += value
        if master in TIE_CELLS:
            count["tie cells"] += 1
            watts["tie cells"] += value
    return count, watts


def level_rows(level, count, watts, partitions=None):
    own = sum(watts[kind] for kind in CLASSES if kind != "partitions")
    own_count = sum(count[kind] for kind in CLASSES if kind != "partitions")
    rows = []

    def add(label, number, value):
        rows.append([level, label, f"{number:,}", f"{1e3 * value:.2f}", f"{100 * value / own:.1f}%"])

    for kind in ("clock tree", "flops", "SRAMs", "data buffers"):
        add(kind, count[kind], watts[kind])
    add("logic and hold cells", count["logic"] + count["hold cells"], watts["logic"] + watts["hold cells"])
    add("hold cells, within logic", count["hold cells"], watts["hold cells"])
    add("tie cells, within logic", count["tie cells"], watts["tie cells"])
    add("no output", count["no output"], watts["no output"])
    add("total (own)", own_count, own)
    if partitions:
        number, each = partitions
        rows.append([level, "partitions (lane power from the lane's run)", f"{number:,}", f"{1e3 * number * each:.2f}", ""])
        rows.append([level, "own and partitions", f"{own_count + number:,}", f"{1e3 * (own + number * each):.2f}", ""])
    return rows, own


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", nargs=2, required=True, metavar=("CLASSES", "INSTANCES"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("CLASSES", "INSTANCES"))
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    options = parser.parse_args()

    try:
        lane = join("iona_lane", *options.lane)
        top = join("iona_spmv", *options.top)
        with open(options.report) as stream:
            block_mw = float(json.load(stream)["figures"]["power_mw"])
    except InputError as error:
        print(f"FAIL power_classes: {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL power_classes: cannot read the power figure of {options.report}: {error}", file=sys.stderr)
        return 1

    lane_count, lane_watts = summarize(lane)
    top_count, top_watts = summarize(top)
    if top_count["partitions"] != 4:
        print(f"FAIL power_classes: the top holds {top_count['partitions']} partitions, not 4", file=sys.stderr)
        return 1
    lane_rows, lane_own = level_rows("lane", lane_count, lane_watts)
    top_rows, top_own = level_rows("top", top_count, top_watts, (top_count["partitions"], lane_own))
    progress(f"lane {1e3 * lane_own:.2f} mW, top (own) {1e3 * top_own:.2f} mW, block {block_mw:.2f} mW")

    # Power by class
    print(table(["Level", "Class", "Instances", "Power (mW)", "Share"], lane_rows + top_rows))
    print()
    print(f"Block total (the top's sign-off power_mw): {block_mw:.2f} mW")
    print()

    # Clock tree cells by master
    masters = collections.defaultdict(lambda: [0, 0])
    for column, instances in enumerate((lane, top)):
        for master, kind, _ in instances.values():
            if kind == "clock tree":
                masters[master][column] += 1
    rows = [[master, f"{lane_number:,}", f"{top_number:,}"]
            for master, (lane_number, top_number) in sorted(masters.items(), key=lambda item: (-sum(item[1]), item[0]))]
    rows.append(["total", f"{lane_count['clock tree']:,}", f"{top_count['clock tree']:,}"])
    print(table(["Clock tree master", "Lane", "Top"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
