#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path

# Modes, and corner folder prefixes with whether each must be present
MODES = ["func", "shift", "capture"]
CORNERS = [("slow", True), ("typ", False), ("fast", True)]
CHECKS = [("setup", "setup.rpt"), ("hold", "hold.rpt")]

# Lines of report_checks in its full_clock_expanded format
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+\((.*)\))?\s*$")
CONTINUATION = re.compile(r"^\s+\((.*)\)\s*$")
GROUP = re.compile(r"^Path Group: (.+?)\s*$")
PIN_ROW = re.compile(r"^[\s\d.\-]*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)(?:\s+\((.+)\))?\s*$")
OTHER_ROW = re.compile(r"^\s*(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(?:[\^v]\s+)?([A-Za-z].*?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def progress(message):
    print(f"path_excerpts: {message}", file=sys.stderr, flush=True)


class TimingPath:
    """One path of a report_checks listing"""

    def __init__(self, line_number):
        self.line_number = line_number
        self.start = None
        self.start_note = ""
        self.end = None
        self.end_note = ""
        self.group = ""
        self.arrival = []
        self.required = []
        self.slack = None
        self.status = ""
        self.slack_line = ""

    def excerpt(self):
        """Launch and capture lines, the endpoint pins and the totals, with the rest folded"""
        # Keep every line that is no pin, the startpoint's pins and the last pin of each half
        kept = []
        last_pin = max((index for index, (_, pin) in enumerate(self.arrival) if pin), default=None)
        for index, (line, pin) in enumerate(self.arrival):
            keep = pin is None or index == last_pin or pin == self.start or pin.startswith(self.start + "/")
            kept.append((line, keep))
        last_pin = max((index for index, (_, pin) in enumerate(self.required) if pin), default=None)
        kept.append(("", True))
        for index, (line, pin) in enumerate(self.required):
            kept.append((line, pin is None or index == last_pin))

        # Fold each run of dropped lines into one
        lines = []
        folded = 0
        for line, keep in kept:
            if not keep:
                folded += 1
                continue
            if folded:
                lines.append(f"    ... {folded} more {'line' if folded == 1 else 'lines'}")
                folded = 0
            lines.append(line)
        lines.append(self.slack_line)
        return lines


def parse_report(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if "No paths found" in text:
        raise ReportError(f"{path} reports no paths")

    paths = []
    current = None
    section = None
    pending = None
    for number, line in enumerate(text.splitlines(), start=1):
        # Start and end points, whose notes can wrap onto the next line
        header = HEADER.match(line)
        if header:
            if header.group(1) == "Startpoint":
                if current is not None and current.slack is None:
                    raise ReportError(f"{path}:{current.line_number}: path has no slack line")
                current = TimingPath(number)
                paths.append(current)
                section = None
                current.start = header.group(2)
                current.start_note = header.group(3) or ""
                pending = "start" if header.group(3) is None else None
            elif current is not None:
                current.end = header.group(2)
                current.end_note = header.group(3) or ""
                pending = "end" if header.group(3) is None else None
            continue
        if current is None:
            continue

        continuation = CONTINUATION.match(line)
        if pending and continuation:
            if pending == "start":
                current.start_note = continuation.group(1)
            else:
                current.end_note = continuation.group(1)
            pending = None
            continue
        pending = None

        # Path group, then the arrival and required halves of the table
        group = GROUP.match(line)
        if group:
            current.group = group.group(1)
            continue
        if line.startswith("Fanout") or line.startswith("Delay") or line.startswith("Time"):
            section = "header"
            continue
        if line.startswith("-----"):
            if section == "header":
                section = "arrival"
            continue
        if not line.strip():
            if section == "arrival" and current.arrival and current.arrival[-1][1] is None \
                    and "data arrival time" in current.arrival[-1][0]:
                section = "required"
            continue

        slack = SLACK.match(line)
        if slack:
            current.slack = float(slack.group(1))
            current.status = slack.group(2)
            current.slack_line = line.rstrip()
            section = None
            continue
        if section not in ("arrival", "required"):
            continue

        pin_row = PIN_ROW.match(line)
        other_row = OTHER_ROW.match(line)
        if pin_row:
            entry = (line.rstrip(), pin_row.group(3))
        elif other_row:
            entry = (line.rstrip(), None)
        else:
            raise ReportError(f"{path}:{number}: cannot read the path line {line.strip()!r}")
        rows = current.arrival if section == "arrival" else current.required
        rows.append(entry)
        if section == "required" and entry[1] is None and "data required time" in line:
            section = "summary"

    # Check that every path is whole
    if not paths:
        raise ReportError(f"{path} holds no path")
    for item in paths:
        where = f"{path}:{item.line_number}"
        if item.end is None:
            raise ReportError(f"{where}: path has no endpoint")
        if item.slack is None:
            raise ReportError(f"{where}: path has no slack line")
        if not any("data arrival time" in line for line, _ in item.arrival):
            raise ReportError(f"{where}: path has no data arrival time")
        if not any("data required time" in line for line, _ in item.required):
            raise ReportError(f"{where}: path has no data required time")
    return paths


def corner_folders(mode_folder):
    """Corner name and folder of each corner of one mode"""
    if not mode_folder.is_dir():
        raise ReportError(f"missing mode folder {mode_folder}")
    found = []
    for corner, required in CORNERS:
        matches = sorted(item for item in mode_folder.iterdir() if item.is_dir() and item.name.startswith(corner + "_"))
        if len(matches) > 1:
            raise ReportError(f"{mode_folder} has more than one {corner} corner: {', '.join(m.name for m in matches)}")
        if not matches:
            if required:
                raise ReportError(f"missing {corner} corner in {mode_folder}")
            progress(f"{mode_folder.name} has no {corner} corner, which is optional")
            continue
        found.append((corner, matches[0]))
    return found


def worst_paths(run):
    timing = run / "timing"
    if not timing.is_dir():
        raise ReportError(f"missing timing folder {timing}")
    rows = []
    for mode in MODES:
        for corner, folder in corner_folders(timing / mode):
            for check, name in CHECKS:
                report = folder / name
                if not report.is_file():
                    raise ReportError(f"missing report {report}")
                paths = parse_report(report)
                worst = min(paths, key=lambda item: item.slack)
                progress(f"{report.relative_to(run)}: {len(paths)} paths, worst slack {worst.slack:.4f} ns")
                rows.append((mode, corner, folder.name, check, worst))
    return rows


def underline(title, mark):
    return [title, mark * len(title)]


def simple_table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(run, rows):
    lines = underline(f"Worst paths of {run.name}", "=")
    lines.append("")
    lines.append(f"The worst setup and hold path of every mode and corner in ``{run}``, with slack in ns.")
    lines.append("")
    body = [(mode, corner, check, f"{worst.slack:.4f}", f"``{worst.start}``", f"``{worst.end}``")
            for mode, corner, _, check, worst in rows]
    lines += simple_table(("Mode", "Corner", "Check", "Slack", "Start point", "End point"), body)

    for mode in MODES:
        lines.append("")
        lines += underline(mode, "-")
        for row_mode, corner, folder, check, worst in rows:
            if row_mode != mode:
                continue
            lines.append("")
            lines += underline(f"{mode} {check} at {folder}", "~")
            lines.append("")
            lines.append(f"Start point ``{worst.start}`` ({worst.start_note}).")
            lines.append(f"End point ``{worst.end}`` ({worst.end_note}).")
            lines.append(f"Path group {worst.group}, slack {worst.slack:.4f} ns ({worst.status}).")
            lines.append("")
            lines.append("::")
            lines.append("")
            lines += [f"   {line}".rstrip() for line in worst.excerpt()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold path of each mode and corner.")
    parser.add_argument("run", type=Path, help="output folder of a sign-off run, with timing/MODE/CORNER reports")
    args = parser.parse_args()

    progress(f"reading {args.run}")
    try:
        rows = worst_paths(args.run)
    except ReportError as error:
        print(f"path_excerpts: error: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(render(args.run, rows))
    progress(f"{len(rows)} paths excerpted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
