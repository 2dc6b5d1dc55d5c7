#!/usr/bin/env python3
# Top floorplan generator

import argparse
import pathlib
import re
import sys

# Placement grid
PITCH = 0.48
ROW = 3.78

# Row of partitions
LANES = 4
ORIENTATIONS = ["R0", "MY", "R0", "MY"]
CHANNEL_PITCHES = 42

# Margins for the supply rails. The south margin is a whole number of rows and of
# pitches, so that every lane origin lies on both grids.
MARGIN_X = 84 * PITCH
MARGIN_Y = 8 * ROW

# Strip of top logic above the partitions, sized from global routing
STRIP_ROWS = 132



def lef_size(path, macro):
    if not pathlib.Path(path).exists():
        sys.exit(f"floorplan: {path} is missing; write the lane views first (make top-lane-views)")
    text = pathlib.Path(path).read_text()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(macro), re.escape(macro)), text, re.S)
    if not block:
        sys.exit(f"floorplan: no macro {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def plan(lane_width, lane_height, sram_width, sram_height, strip_rows):
    if not on_grid(lane_width, PITCH):
        sys.exit(f"floorplan: lane width {lane_width} is not a whole number of {PITCH} um pitches")
    if not on_grid(lane_height, ROW):
        sys.exit(f"floorplan: lane height {lane_height} is not a whole number of {ROW} um rows")

    channel = CHANNEL_PITCHES * PITCH
    row_width = LANES * lane_width + (LANES - 1) * channel
    strip_height = strip_rows * ROW

    core = (MARGIN_X, MARGIN_Y, MARGIN_X + row_width, MARGIN_Y + lane_height + strip_height)
    die = (0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_Y)

    lanes = []
    for index in range(LANES):
        x = MARGIN_X + index * (lane_width + channel)
        lanes.append((index, x, MARGIN_Y, ORIENTATIONS[index]))

    # SRAMs at the north corners of the strip, pins facing south into the logic
    sram_y = core[3] - sram_height
    west_x = core[0]
    east_x = core[2] - sram_width
    east_x = PITCH * int(east_x / PITCH)
    srams = {"west": (west_x, sram_y, "R0"), "east": (east_x, sram_y, "R0")}

    return {
        "die": die,
        "core": core,
        "strip": (core[0], MARGIN_Y + lane_height, core[2], core[3]),
        "lanes": lanes,
        "srams": srams,
        "sram_size": (sram_width, sram_height),
        "channel": channel,
    }


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def make_fragment(layout):
    die = " ".join(fmt(v) for v in layout["die"])
    core = " ".join(fmt(v) for v in layout["core"])
    strip = " ".join(fmt(v) for v in layout["strip"])
    return f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\nTOP_STRIP = {strip}\n"


def macro_script(layout):
    lane_slots = " ".join(f"{{{fmt(x)} {fmt(y)} {orient}}}" for _, x, y, orient in layout["lanes"])
    sram_slots = " ".join(
        f"{side} {{{fmt(x)} {fmt(y)} {orient}}}" for side, (x, y, orient) in layout["srams"].items()
    )
    return f"""# Partition and SRAM placement

set block [ord::get_db_block]
set lane_slots {{{lane_slots}}}
set sram_slots {{{sram_slots}}}

# Find the partitions and the memories of the two queues
set lanes {{}}
set srams {{}}
foreach inst [$block getInsts] {{
  set master [[$inst getMaster] getName]
  if {{$master eq "iona_lane"}} {{
    lappend lanes [$inst getName]
  }} elseif {{[string match RM_IHPSG13_2P_256x32* $master]}} {{
    lappend srams [$inst getName]
  }}
}}
set lanes [lsort -dictionary $lanes]
if {{[llength $lanes] != [llength $lane_slots]}} {{
  utl::error FLW 901 "Found [llength $lanes] iona_lane instances for [llength $lane_slots] slots"
}}

# Place the lanes west to east
foreach name $lanes slot $lane_slots {{
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
}}

# Place the row-extent queue west and the result queue east
foreach name $srams {{
  if {{[string match *extent* $name]}} {{
    set slot [dict get $sram_slots west]
  }} elseif {{[string match *result* $name]}} {{
    set slot [dict get $sram_slots east]
  }} else {{
    utl::error FLW 902 "SRAM $name belongs to neither queue"
  }}
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
}}
"""


def write_if_changed(path, text):
    path = pathlib.Path(path)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--strip-rows", type=int, default=STRIP_ROWS)
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()

    lane_width, lane_height = lef_size(args.lane_lef, "iona_lane")
    sram_name = pathlib.Path(args.sram_lef).stem
    sram_width, sram_height = lef_size(args.sram_lef, sram_name)
    layout = plan(lane_width, lane_height, sram_width, sram_height, args.strip_rows)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "floorplan.mk", make_fragment(layout))
    write_if_changed(out / "macros.tcl", macro_script(layout))

    if args.report:
        die = layout["die"]
        strip = layout["strip"]
        print(f"lane {fmt(lane_width)} x {fmt(lane_height)} um, channel {fmt(layout['channel'])} um")
        print(f"die {fmt(die[2])} x {fmt(die[3])} um, core {' '.join(fmt(v) for v in layout['core'])}")
        print(f"strip {fmt(strip[2] - strip[0])} x {fmt(strip[3] - strip[1])} um from y {fmt(strip[1])}")
        for index, x, y, orient in layout["lanes"]:
            print(f"u_lane{index} at ({fmt(x)}, {fmt(y)}) {orient}")
        for side, (x, y, orient) in layout["srams"].items():
            print(f"{side} SRAM at ({fmt(x)}, {fmt(y)}) {orient}")


if __name__ == "__main__":
    main()
