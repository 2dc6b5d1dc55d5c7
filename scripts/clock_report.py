#!/usr/bin/env python3
"""Clock latency and slew of both levels, one timer session per level, mode and corner."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import subprocess
import sys
import time

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
DESIGNS = {"lane": "iona_lane", "top": "iona_spmv"}
COLUMNS = ["level", "mode", "corner", "clock", "group", "pins", "mean_ns", "min_ns", "max_ns", "mid_mean_ns", "worst_slew_ps", "worst_slew_pin"]


def progress(message):
    print(f"clock_report: {message}", file=sys.stderr, flush=True)


def libraries(level, corner, lane_views):
    cells, srams = CORNERS[corner]
    found = [pathlib.Path(os.environ["FLOW_HOME"]) / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib"]
    found += [pathlib.Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_{srams}.lib" for name in SRAMS]
    if level == "top":
        found.append(pathlib.Path(lane_views) / f"iona_lane_{corner}.lib")
    return found


def session(options, level, mode, corner):
    design = DESIGNS[level]
    name = f"{level}_{mode}_{corner}"
    table = options.out / f"{name}.tsv"
    log = options.out / f"{name}.log"
    environment = dict(os.environ,
                       CLOCK_LEVEL=level, CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_TSV=str(table),
                       CLOCK_ODB=str(getattr(options, f"{level}_odb")),
                       CLOCK_SPEF=str(options.signoff / design / "parasitics" / f"{CORNERS[corner][0]}.spef"),
                       CLOCK_SDC=str(options.sdc / f"{design}_{mode}.sdc"),
                       CLOCK_LIBS=" ".join(map(str, libraries(level, corner, options.lane_views))))
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(options.script)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if status != 0 or not table.exists():
        tail = log.read_text().splitlines()[-5:]
        return name, None, seconds, f"exit status {status}, log {log}:\n  " + "\n  ".join(tail)
    with open(table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or list(rows[0]) != COLUMNS:
        return name, None, seconds, f"cannot parse {table}"
    return name, rows, seconds, None


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def latency_rows(rows, modes):
    found = {}
    for row in rows:
        if row["clock"] != "none":
            found.setdefault((row["mode"], row["corner"], row["clock"]), {})[row["group"]] = row
    lines = []
    order = lambda key: (modes.index(key[0]), list(CORNERS).index(key[1]), key[2])
    for key in sorted(found, key=order):
        groups = found[key]
        registers = groups.get("registers", {})
        line = list(key)
        line += [registers.get("pins", "0"), registers.get("mean_ns", "-"), registers.get("min_ns", "-"),
                 registers.get("max_ns", "-"), registers.get("mid_mean_ns", "-")]
        for group in ("SRAMs", "partitions"):
            line += [groups[group]["pins"], groups[group]["mean_ns"]] if group in groups else ["0", "-"]
        lines.append(line)
    return lines


def slew_rows(rows, modes):
    worst = {}
    for row in rows:
        if row["clock"] == "none":
            continue
        group = worst.setdefault((row["mode"], row["corner"]), {})
        group[row["group"]] = max(group.get(row["group"], (0.0, "")), (float(row["worst_slew_ps"]), row["worst_slew_pin"]))
    order = lambda key: (modes.index(key[0]), list(CORNERS).index(key[1]))
    lines = []
    for key in sorted(worst, key=order):
        groups = worst[key]
        line = list(key) + [f"{groups[group][0]:.1f}" if group in groups else "-"
                            for group in ("registers", "SRAMs", "clock gates", "partitions")]
        lines.append(line + [f"``{max(groups.values())[1]}``"])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="folder of the sign-off runs")
    parser.add_argument("--lane-odb", type=pathlib.Path, required=True)
    parser.add_argument("--top-odb", type=pathlib.Path, required=True)
    parser.add_argument("--lane-views", type=pathlib.Path, required=True, help="folder of the lane's Liberty views")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="folder of the mode SDCs")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--levels", nargs="+", default=["lane", "top"], choices=list(DESIGNS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    options.script = pathlib.Path(__file__).resolve().parent / "clock_report.tcl"
    options.out.mkdir(parents=True, exist_ok=True)

    # Run every session, at most jobs at a time
    runs = [(level, mode, corner) for level in options.levels for mode in options.modes for corner in CORNERS]
    results, failed = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, rows, seconds, error in pool.map(lambda run: session(options, *run), runs):
            if error:
                progress(f"{name} failed after {seconds:.0f} s, {error}")
                failed.append(name)
            else:
                progress(f"{name} done in {seconds:.0f} s")
                results[name] = rows
    if failed:
        print(f"FAIL clock_report: {len(failed)} of {len(runs)} sessions failed: {' '.join(failed)}", file=sys.stderr)
        return 1

    # Gather the rows into one table
    everything = [row for level, mode, corner in runs for row in results[f"{level}_{mode}_{corner}"]]
    with open(options.out / "clock_report.tsv", "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in everything:
            stream.write("\t".join(row[column] for column in COLUMNS) + "\n")

    # Print the tables of each level
    for level in options.levels:
        rows = [row for row in everything if row["level"] == level]
        title = f"Clock latency, {DESIGNS[level]}"
        print(f"{title}\n{'~' * len(title)}\n")
        print(table(["Mode", "Corner", "Clock", "Register pins", "Mean (ns)", "Min (ns)", "Max (ns)", "Mid mean (ns)",
                     "SRAM pins", "SRAM mean (ns)", "Lane pins", "Lane mean (ns)"], latency_rows(rows, options.modes)))
        print()
        unclocked = {}
        for row in rows:
            if row["clock"] == "none":
                unclocked.setdefault((row["mode"], row["group"], row["pins"]), []).append(row["corner"])
        for (mode, group, count), corners in unclocked.items():
            where = "at every corner" if len(corners) == len(CORNERS) else "at " + ", ".join(corners)
            print(f"In {mode} mode, {count} clock pins of {group} are reached by no clock {where}.")
        if unclocked:
            print()
        title = f"Clock pin slew, {DESIGNS[level]}"
        print(f"{title}\n{'~' * len(title)}\n")
        print(table(["Mode", "Corner", "Registers (ps)", "SRAMs (ps)", "Clock gates (ps)", "Lanes (ps)", "Worst pin"],
                    slew_rows(rows, options.modes)))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
