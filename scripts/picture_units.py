#!/usr/bin/env python3
"""Top strip by unit"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours in data-flow order
UNITS = [
    ("u_host_if", "#17becf"),
    ("u_extent_queue", "#e377c2"),
    ("u_stream_in", "#1f77b4"),
    ("u_conflict", "#ff7f0e"),
    ("u_request_xbar", "#2ca02c"),
    ("u_return_xbar", "#d62728"),
    ("u_scatter_merge", "#9467bd"),
    ("u_row_reduce", "#8c564b"),
    ("u_result_queue", "#bcbd22"),
    ("u_reg_if", "#1a1a6e"),
]

# Classes outside the units
# Top cells that only feed a partition (clock and scan repeaters, antenna diodes at its pins, ties) share one fill.
OTHER_CLASSES = [
    ("clock_and_reset", "#5a5a5a", "clocks and resets"),
    ("partition", "#b0b0b0", "lane feeds"),
    ("unattributed", "#000000", "unattributed"),
]

# Other fills
TOP_GREY = "#c4c4c4"
PARTITION_GREY = "#ececec"
SRAM_FILL = "#fff4cc"
INK = "#101010"
PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP"}
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


def report(message):
    print(f"picture: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Class and size of every macro"""
    macros = {}
    for path in paths:
        name = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_cells(path):
    """Box, class and rule of every standard cell in the attribution table"""
    known = {unit for unit, _ in UNITS} | {name for name, _, _ in OTHER_CLASSES}
    cells = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read cell table {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "x", "y", "w", "h", "unit", "rule"]:
            fail(f"{path} is no cell table (header {header})")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, x, y, width, height, unit, rule = fields
                box = db.DBox(float(x), float(y), float(x) + float(width), float(y) + float(height))
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()!r}")
            group = "partition" if unit.startswith("u_lane") else unit
            if group not in known or not rule:
                fail(f"{path} line {number}: {name} has no known class ({unit!r}, rule {rule!r})")
            cells.append((name, box, group, rule))
    if not cells:
        fail(f"{path} holds no cells")
    return cells


class Design:
    """Die and placed components of one DEF"""

    def __init__(self, def_path, lef_paths, partition_master):
        self.macros = read_lefs(lef_paths)
        self.partition_master = partition_master
        self.name = "design"
        self.die = None
        self.cells = []
        self.blocks = []
        self.read(def_path)

    def read(self, path):
        scale = 1000.0
        statement = []
        in_components = False
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read DEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not in_components:
                    if words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] == "UNITS":
                        scale = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) / scale for word in words if word.lstrip("-").isdigit()]
                        self.die = db.DBox(*numbers[:4])
                    elif words[0] == "COMPONENTS":
                        in_components = True
                    continue
                if words[0] == "END" and words[1:] == ["COMPONENTS"]:
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    self.add_component(statement, scale)
                    statement = []
        if self.die is None or not in_components:
            fail(f"{path} has no DIEAREA or COMPONENTS section")

    def add_component(self, words, scale):
        # Keep placed logic cells and blocks, and drop fillers and antenna diodes
        name = words[1].replace("\\", "")
        master = words[2]
        if "PLACED" in words:
            at = words.index("PLACED")
        elif "FIXED" in words:
            at = words.index("FIXED")
        else:
            return
        x = float(words[at + 2]) / scale
        y = float(words[at + 3]) / scale
        orient = words[at + 5]
        macro = self.macros.get(master)
        if macro is None or macro["size"] is None:
            fail(f"no LEF size for {master} (instance {name})")
        width, height = macro["size"]
        if orient in SWAPPED_ORIENTS:
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if macro["class"].startswith("BLOCK"):
            self.blocks.append((name, master, box))
        elif macro["class"] not in PHYSICAL_CLASSES:
            self.cells.append((name, box))

    def partitions(self):
        return [block for block in self.blocks if block[1] == self.partition_master]

    def srams(self):
        return [block for block in self.blocks if block[1] != self.partition_master]

    def strip(self, margin):
        partitions = self.partitions()
        if not partitions:
            fail(f"no {self.partition_master} instance in the DEF")
        bottom = max(box.top for _, _, box in partitions)
        return db.DBox(self.die.left, bottom - margin, self.die.right, self.die.top)


class Canvas:
    """Coloured boxes and text in one KLayout cell, saved as a PNG"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []

    def layer(self, colour, solid=True, width=1, plane=0):
        """Index of a style, where a higher plane is drawn on top and a plane draws its styles in order"""
        key = (plane, colour, solid, width)
        if key not in self.styles:
            self.styles.append(key)
        return self.styles.index(key)

    def shapes(self, colour, solid=True, width=1, plane=0):
        index = self.layer(colour, solid, width, plane)
        return self.cell.shapes(self.layout.layer(index + 1, 0))

    def box(self, box, colour, plane=0):
        self.shapes(colour, True, 1, plane).insert(box)

    def outline(self, box, colour, width=2):
        self.shapes(colour, False, width, 9).insert(box)

    def text(self, string, x, y, size, colour=INK, centred=False):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.font = 2
        text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        self.shapes(colour, True, 1, 9).insert(text)

    def plate(self, string, x, y, size):
        """Centred text on a white plate, readable over any fill"""
        half_width = 0.45 * size * len(string) + 0.4 * size
        self.box(db.DBox(x - half_width, y - 0.8 * size, x + half_width, y + 0.8 * size), "#ffffff", plane=8)
        self.text(string, x, y, size, centred=True)

    def save(self, path, area, width):
        height = round(width * area.height() / area.width())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        order = sorted(range(len(self.styles)), key=lambda index: (self.styles[index][0], index))
        for index in order:
            _, colour, solid, line_width = self.styles[index]
            properties = lay.LayerProperties()
            properties.source = f"{index + 1}/0@1"
            properties.fill_color = 0xFF000000 | int(colour[1:], 16)
            properties.frame_color = properties.fill_color
            properties.dither_pattern = 0 if solid else 1
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, width, height, 1, 2, 0, area, False)
        return width, height


def unit_of(name, colours):
    first = name.split(".", 1)[0]
    return first if first in colours and "." in name else None


def draw_blocks(canvas, design, frame, pixel):
    """Partitions as outlined boxes with their names, and SRAMs"""
    for name, _, box in design.partitions():
        visible = box & frame
        if visible.empty():
            continue
        canvas.box(visible, PARTITION_GREY)
        canvas.outline(visible, "#808080")
        canvas.text(name, visible.center().x, visible.center().y, 12 * pixel, "#505050", centred=True)
    for name, _, box in design.srams():
        if box.overlaps(frame):
            canvas.box(box, SRAM_FILL)
            canvas.outline(box, INK)
            owner = name.split(".", 1)[0]
            canvas.plate(f"{owner} SRAM", box.center().x, box.center().y, 16 * pixel)


def draw_units(canvas, design, frame, pixel):
    """Draw the strip with its cells by the unit in their names and return the cell count of each unit"""
    colours = dict(UNITS)

    # Register the fills from the bottom up, since later styles are drawn on top
    for colour in (PARTITION_GREY, SRAM_FILL, TOP_GREY, *colours.values()):
        canvas.layer(colour)
    draw_blocks(canvas, design, frame, pixel)

    # Standard cells by unit
    counts = {unit: 0 for unit in colours}
    counts[None] = 0
    others = {}
    for name, box in design.cells:
        if not box.overlaps(frame):
            continue
        unit = unit_of(name, colours)
        counts[unit] += 1
        canvas.box(box, colours.get(unit, TOP_GREY))
        first = name.split(".", 1)[0]
        if unit is None and "." in name and first.startswith("u_"):
            others[first] = others.get(first, 0) + 1
    for first, count in sorted(others.items()):
        report(f"{first} is no coloured unit, so its {count} cells are drawn with the top level")

    canvas.outline(frame, INK)
    return counts


def draw_classes(canvas, design, cells, frame, pixel):
    """Draw the strip with every cell in the colour of its class from the table"""
    colours = dict(UNITS)
    colours.update({name: colour for name, colour, _ in OTHER_CLASSES})

    # Check that the table holds every cell of the DEF, so that none is left undrawn
    names = {name for name, _, _, _ in cells}
    missing = [name for name, _ in design.cells if name not in names]
    if missing:
        fail(f"{len(missing)} cells of the DEF are missing from the cell table, first {missing[:5]}")
    outside = [name for name, box, _, _ in cells if not box.inside(frame)]
    if outside:
        fail(f"{len(outside)} cells lie outside the strip, first {outside[:5]}")

    # Register the fills from the bottom up, then draw the blocks and the cells
    for colour in (PARTITION_GREY, SRAM_FILL, *colours.values()):
        canvas.layer(colour)
    draw_blocks(canvas, design, frame, pixel)
    for _, box, group, _ in cells:
        canvas.box(box, colours[group])
    canvas.outline(frame, INK)


def draw_legend(canvas, entries, left, top, width, pixel, columns):
    """Draw swatches with labels in rows below top and return the bottom of the last row"""
    column_width = width / columns
    row_height = 26 * pixel
    swatch = 16 * pixel
    for index, (colour, label) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = top - (index // columns + 0.5) * row_height
        if colour is None:
            canvas.box(db.DBox(x, y - 2 * pixel, x + 500, y + 2 * pixel), INK)
            canvas.text(label, x + 500 + 8 * pixel, y, 15 * pixel)
            continue
        canvas.box(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2), colour)
        canvas.text(label, x + swatch + 8 * pixel, y, 15 * pixel)
    rows = (len(entries) + columns - 1) // columns
    return top - rows * row_height


def unit_entries(counts):
    entries = [(colour, f"{unit} ({counts[unit]} cells)") for unit, colour in UNITS]
    entries.append((TOP_GREY, f"top-level flops and glue ({counts[None]} cells)"))
    entries.append((None, "500 um"))
    return entries


def class_entries(cells):
    counts = {}
    for _, _, group, _ in cells:
        counts[group] = counts.get(group, 0) + 1
    entries = [(colour, f"{unit} ({counts.get(unit, 0)} cells)") for unit, colour in UNITS]
    entries += [(colour, f"{label} ({counts.get(name, 0)} cells)") for name, colour, label in OTHER_CLASSES]
    entries.append((None, "500 um"))
    return entries


def report_classes(cells):
    """Print the cell count and area of every class, and the share of every rule"""
    areas = {}
    counts = {}
    rules = {}
    for _, box, group, rule in cells:
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + box.area()
        rules[rule] = rules.get(rule, 0) + 1
    for name in [unit for unit, _ in UNITS] + [name for name, _, _ in OTHER_CLASSES]:
        report(f"{name}: {counts.get(name, 0)} cells, {areas.get(name, 0.0):.0f} um2")
    for rule, count in sorted(rules.items(), key=lambda item: -item[1]):
        report(f"rule {rule}: {count} cells, {100.0 * count / len(cells):.1f}%")
    report(f"{counts.get('unattributed', 0)} of {len(cells)} cells unattributed")


def check_size(path, limit):
    with open(path, "rb") as handle:
        size = len(handle.read())
    report(f"wrote {path} ({size / 1024:.0f} kB)")
    if size > limit:
        fail(f"{path} is {size} bytes, over the {limit} byte limit")


def main():
    parser = argparse.ArgumentParser(description="Draw the top strip with its standard cells coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master of the DEF")
    parser.add_argument("--cells", required=True, help="attribution table of every standard cell")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2000, help="image width in pixels")
    parser.add_argument("--partition", default="iona_lane", help="master of the partitions below the strip")
    parser.add_argument("--margin", type=float, default=30.0, help="partition height shown below the strip, in um")
    parser.add_argument("--title", default=None, help="title line")
    parser.add_argument("--limit", type=int, default=1000000, help="largest PNG size in bytes")
    args = parser.parse_args()

    report(f"reading {args.def_path}")
    design = Design(args.def_path, args.lef, args.partition)
    frame = design.strip(args.margin)
    report(f"reading {args.cells}")
    cells = read_cells(args.cells)
    report(f"{len(cells)} standard cells, strip from ({frame.left:.1f}, {frame.bottom:.1f}) "
           f"to ({frame.right:.1f}, {frame.top:.1f}) um")

    # Draw the strip with the title above and the legend below
    pixel = frame.width() / (args.width - 40)
    canvas = Canvas()
    draw_classes(canvas, design, cells, frame, pixel)
    title = args.title or f"{design.name} standard cells by unit"
    canvas.text(title, frame.left, frame.top + 22 * pixel, 20 * pixel)
    bottom = draw_legend(canvas, class_entries(cells), frame.left, frame.bottom - 12 * pixel, frame.width(), pixel, 4)
    area = db.DBox(frame.left - 20 * pixel, bottom - 12 * pixel, frame.right + 20 * pixel, frame.top + 44 * pixel)

    # Report the classes, then save
    report_classes(cells)
    width, height = canvas.save(args.out, area, args.width)
    report(f"image {width} x {height} pixels")
    check_size(args.out, args.limit)


if __name__ == "__main__":
    main()
