#!/usr/bin/env python3
"""Top strip congestion beside its cells"""

import argparse

import klayout.db as db

from picture_units import (INK, PARTITION_GREY, Canvas, Design, check_size, draw_legend, draw_units, fail,
                           report, unit_entries)

# Upper bound of each bin in percent, with its colour
BINS = [
    (50.0, "#4575b4"),
    (70.0, "#91bfdb"),
    (80.0, "#e0f3f8"),
    (90.0, "#fee090"),
    (95.0, "#fc8d59"),
    (100.0, "#e34a33"),
    (None, "#99000d"),
]


def bin_colour(value):
    for limit, colour in BINS:
        if limit is None or value < limit:
            return colour
    return BINS[-1][1]


def bin_labels():
    labels = []
    low = 0.0
    for limit, colour in BINS:
        if limit is None:
            labels.append((colour, "full (100%)"))
        else:
            labels.append((colour, f"{low:.0f} to {limit:.0f}%"))
            low = limit
    return labels


def read_heatmap(path):
    gcells = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read heat map {path}: {error}")
    with handle:
        header = handle.readline()
        if not header.startswith("x0,y0,x1,y1,value"):
            fail(f"{path} is no routing heat map dump (header {header.strip()!r})")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            try:
                x0, y0, x1, y1, value = (float(field) for field in fields)
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()!r}")
            gcells.append((db.DBox(x0, y0, x1, y1), value))
    if not gcells:
        fail(f"{path} holds no gcells")
    return gcells


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def summarize(gcells, strip, blocks):
    """Figures over the gcells of the strip that lie outside every macro"""
    values = sorted(value for box, value in gcells
                    if box.inside(strip) and not any(box.overlaps(block) for block in blocks))
    if not values:
        fail("no gcell of the strip lies outside the macros")
    figures = {
        "gcells": len(values),
        "median": percentile(values, 0.5),
        "p90": percentile(values, 0.9),
        "p99": percentile(values, 0.99),
        "max": values[-1],
        "over90": sum(value >= 90.0 for value in values) / len(values),
        "full": sum(value >= 100.0 for value in values) / len(values),
    }
    report(f"strip outside macros: {figures['gcells']} gcells, median {figures['median']:.1f}%, "
           f"90th percentile {figures['p90']:.1f}%, 99th percentile {figures['p99']:.1f}%, max {figures['max']:.1f}%")
    report(f"strip outside macros: {100 * figures['over90']:.1f}% of gcells at 90% or more, "
           f"{100 * figures['full']:.1f}% full")
    return figures


def draw_heatmap(canvas, design, gcells, frame, shift, pixel):
    # Gcells clipped to the strip
    for box, value in gcells:
        if box.overlaps(frame):
            canvas.box((box & frame).moved(0, -shift), bin_colour(value))

    # Mask the partitions, which block every layer that the top routes on, so the map reads them as full
    for name, _, box in design.partitions():
        visible = box & frame
        if visible.empty():
            continue
        visible = visible.moved(0, -shift)
        canvas.box(visible, PARTITION_GREY, plane=1)
        canvas.outline(visible, "#808080")
        canvas.text(name, visible.center().x, visible.center().y, 12 * pixel, "#505050", centred=True)
    for name, _, box in design.srams():
        if box.overlaps(frame):
            moved = box.moved(0, -shift)
            canvas.outline(moved, INK)
            canvas.plate(f"{name.split('.', 1)[0]} SRAM", moved.center().x, moved.center().y, 16 * pixel)
    canvas.outline(frame.moved(0, -shift), INK)


def main():
    parser = argparse.ArgumentParser(description="Draw the top strip's global-route congestion below its cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master of the DEF")
    parser.add_argument("--heatmap", required=True, help="routing heat map dumped by the OpenROAD GUI")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2000, help="image width in pixels")
    parser.add_argument("--partition", default="iona_lane", help="master of the partitions below the strip")
    parser.add_argument("--margin", type=float, default=30.0, help="partition height shown below the strip, in um")
    parser.add_argument("--routed-title", default="routed top, standard cells by unit", help="title of the upper panel")
    parser.add_argument("--congestion-title", default="global-route congestion", help="title of the lower panel")
    parser.add_argument("--limit", type=int, default=1000000, help="largest PNG size in bytes")
    args = parser.parse_args()

    # Read the placement and the heat map
    report(f"reading {args.def_path}")
    design = Design(args.def_path, args.lef, args.partition)
    frame = design.strip(args.margin)
    report(f"reading {args.heatmap}")
    gcells = read_heatmap(args.heatmap)
    report(f"{len(gcells)} gcells")
    strip = db.DBox(frame.left, frame.bottom + args.margin, frame.right, frame.top)
    figures = summarize(gcells, strip, [box for _, _, box in design.blocks])

    # Routed panel with its legend
    pixel = frame.width() / (args.width - 40)
    canvas = Canvas()
    counts = draw_units(canvas, design, frame, pixel)
    canvas.text(args.routed_title, frame.left, frame.top + 22 * pixel, 20 * pixel)
    bottom = draw_legend(canvas, unit_entries(counts), frame.left, frame.bottom - 12 * pixel, frame.width(), pixel, 4)

    # Congestion panel below, on the same scale
    title_y = bottom - 30 * pixel
    shift = frame.top - (title_y - 22 * pixel)
    canvas.text(args.congestion_title, frame.left, title_y, 20 * pixel)
    draw_heatmap(canvas, design, gcells, frame, shift, pixel)
    entries = bin_labels()
    entries.append((None, "500 um"))
    bottom = draw_legend(canvas, entries, frame.left, frame.bottom - shift - 12 * pixel, frame.width(), pixel, 4)

    # Notes on the map, since blocked tracks raise the figures under macros and straps
    notes = [
        "Each gcell shows the larger of its horizontal and vertical usage over capacity, over all layers. "
        "Tracks under macros and power straps count as used.",
        f"Strip outside the macros: median {figures['median']:.0f}%, 90th percentile {figures['p90']:.0f}%, "
        f"{100 * figures['over90']:.1f}% of gcells at 90% or more, {100 * figures['full']:.1f}% full.",
    ]
    for note in notes:
        canvas.text(note, frame.left, bottom - 10 * pixel, 15 * pixel)
        bottom -= 22 * pixel
    area = db.DBox(frame.left - 20 * pixel, bottom - 12 * pixel, frame.right + 20 * pixel, frame.top + 44 * pixel)

    width, height = canvas.save(args.out, area, args.width)
    report(f"image {width} x {height} pixels")
    check_size(args.out, args.limit)


if __name__ == "__main__":
    main()
