#!/usr/bin/env python3
"""Lane partition floorplan generator."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH = 0.48

# Partition outline
WIDTH = 2520 * SITE_WIDTH
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 1 * ROW_HEIGHT

# Sizing rule: standard cells and macros over the core on the final layout
TARGET_UTILIZATION = 0.56
# The clock tree, repairs and hold buffers added 13.7% to the scan netlist's cell area on the first lane routed
# with leaves of eight below each clock gate (19.9% with the tree builder's own trees).
GROWTH = 0.137

# Macro row along the south edge, west to east: both x banks over the x request pins,
# then the scatter bank under the scatter request pins.
MACRO_ROW = [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]
MACRO_HALO = 2 * ROW_HEIGHT

# Kit fanout limit, which the shared tie cells follow
TIE_FANOUT = 8

# Pins keep clear of the corners
PIN_CORNER_CLEARANCE = 20 * TRACK_PITCH

# TopMetal1 supply straps, VSS on multiples of the pitch and VDD halfway between
STRAP_PITCH = 75.6
STRAP_WIDTH = 4.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def count_masters(netlist):
    """Count instances by master, with one tie cell for every TIE_FANOUT pins that a tie drives."""
    counts = {}
    tie_nets = {}
    references = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")
    connection = re.compile(r"\.(\w+)\(\s*(\S+?)\s*\)")
    master = None
    with open(netlist) as verilog:
        for line in verilog:
            match = instance.match(line)
            if match:
                master = match.group(1)
                counts[master] = counts.get(master, 0) + 1
                continue
            for pin, net in connection.findall(line):
                references[net] = references.get(net, 0) + 1
                if master and master.startswith("sg13g2_tie") and pin in ("L_HI", "L_LO"):
                    tie_nets[net] = master
    # Tied pins share their cells up to the fanout limit once they are placed
    tied_pins = {}
    for net, tie in tie_nets.items():
        tied_pins[tie] = tied_pins.get(tie, 0) + references[net] - 1
    for tie, pins in tied_pins.items():
        counts[tie] = math.ceil(pins / TIE_FANOUT)
    return counts


def scan_twin(master, sizes):
    twin = master.replace("sg13g2_d", "sg13g2_sd", 1)
    if master.startswith("sg13g2_df") and twin in sizes:
        return twin
    return master


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def derive(counts, sizes):
    macros = {}
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    buffers = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if master.startswith("RM_"):
            macros[master] = count
            continue
        if master.startswith("sg13g2_buf_"):
            buffers += count
            continue
        cell_area += count * width * height
        twin = scan_twin(master, sizes)
        if twin != master:
            flops += count
        twin_width, twin_height = sizes[twin]
        scan_area += count * twin_width * twin_height

    wanted = sorted(MACRO_ROW)
    found = sorted(m for m, n in macros.items() for _ in range(n))
    if wanted != found:
        sys.exit(f"floorplan: netlist macros {found} do not match the macro row {wanted}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in MACRO_ROW)

    core_width = WIDTH - 2 * MARGIN_X
    core_area_needed = (macro_area + (1 + GROWTH) * scan_area) / TARGET_UTILIZATION
    core_height = snap_up(core_area_needed / core_width, ROW_HEIGHT)
    height = core_height + 2 * MARGIN_Y
    core = (MARGIN_X, MARGIN_Y, WIDTH - MARGIN_X, height - MARGIN_Y)

    # Macros flush with the core's south edge, packed west to east with equal gaps
    row_width = sum(sizes[m][0] for m in MACRO_ROW)
    gap = snap_down((core_width - row_width) / (len(MACRO_ROW) - 1), SITE_WIDTH)
    if gap < 2 * SITE_WIDTH:
        sys.exit("floorplan: the macro row does not fit the core width")
    slots = []
    x = core[0]
    for index, master in enumerate(MACRO_ROW):
        width, height_macro = sizes[master]
        if index == len(MACRO_ROW) - 1:
            x = snap_down(core[2] - width, SITE_WIDTH)
        slots.append((master, round(x, 3), core[1], width, height_macro))
        x = snap_up(x + width + gap, SITE_WIDTH)

    # Rows are cut within the halo of every macro, which clears the gaps between them too
    widest_gap = max(b[1] - (a[1] + a[3]) for a, b in zip(slots, slots[1:]))
    row_halo = (snap_up(widest_gap / 2, SITE_WIDTH), MACRO_HALO)

    strap_count = round(WIDTH / STRAP_PITCH)
    if abs(strap_count * STRAP_PITCH - WIDTH) > 1e-6:
        sys.exit("floorplan: the width is not a whole number of strap pitches")
    vdd_straps = [round((k + 0.5) * STRAP_PITCH, 3) for k in range(strap_count)]
    vss_straps = [round(k * STRAP_PITCH, 3) for k in range(1, strap_count)]

    return {
        "width": WIDTH,
        "height": height,
        "core": core,
        "core_area": (core[2] - core[0]) * (core[3] - core[1]),
        "cell_area": cell_area,
        "scan_area": scan_area,
        "flops": flops,
        "buffers": buffers,
        "instances": sum(n for m, n in counts.items() if not m.startswith("sg13g2_buf_")),
        "macro_area": macro_area,
        "slots": slots,
        "row_halo": row_halo,
        "vdd_straps": vdd_straps,
        "vss_straps": vss_straps,
        "pin_span": (core[0] + PIN_CORNER_CLEARANCE, core[2] - PIN_CORNER_CLEARANCE),
    }


def write_tcl(plan, path):
    core = plan["core"]
    lines = [
        "# Lane floorplan, generated by floorplan.py",
        f"set ::env(DIE_AREA) {{0 0 {plan['width']:.2f} {plan['height']:.2f}}}",
        "set ::env(CORE_AREA) {" + " ".join(f"{v:.2f}" for v in core) + "}",
        "",
        "set ::lane_floorplan [dict create]",
        f"dict set ::lane_floorplan target_utilization {TARGET_UTILIZATION}",
        f"dict set ::lane_floorplan growth {GROWTH}",
        f"dict set ::lane_floorplan track_pitch {TRACK_PITCH}",
        f"dict set ::lane_floorplan pin_span {{{plan['pin_span'][0]:.2f} {plan['pin_span'][1]:.2f}}}",
        "dict set ::lane_floorplan macro_slots {",
    ]
    for master, x, y, _, _ in plan["slots"]:
        lines.append(f"  {{{master} {x:.3f} {y:.3f} MX}}")
    lines.append("}")
    lines.append("dict set ::lane_floorplan row_halo {" + " ".join(f"{v:.2f}" for v in plan["row_halo"]) + "}")
    lines.append(f"dict set ::lane_floorplan strap_width {STRAP_WIDTH}")
    lines.append("dict set ::lane_floorplan vdd_straps {" + " ".join(f"{v:.3f}" for v in plan["vdd_straps"]) + "}")
    lines.append("dict set ::lane_floorplan vss_straps {" + " ".join(f"{v:.3f}" for v in plan["vss_straps"]) + "}")
    with open(path, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")


def report(plan):
    core = plan["core"]
    growth_area = (1 + GROWTH) * plan["scan_area"]
    print(f"floorplan: {plan['instances']} cells without buffers, {plan['flops']} flops")
    print(f"floorplan: standard cells {plan['cell_area']:.0f} um2, {plan['scan_area']:.0f} um2 with scan flops")
    print(f"floorplan: with {GROWTH:.1%} growth {growth_area:.0f} um2, macros {plan['macro_area']:.0f} um2")
    print(f"floorplan: partition {plan['width']:.2f} x {plan['height']:.2f} um "
          f"({plan['width'] / SITE_WIDTH:.0f} pitches, {plan['height'] / ROW_HEIGHT:.0f} rows)")
    print(f"floorplan: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {plan['core_area']:.0f} um2")
    print(f"floorplan: utilization {(plan['macro_area'] + plan['scan_area']) / plan['core_area']:.1%} from synthesis, "
          f"{(plan['macro_area'] + growth_area) / plan['core_area']:.1%} with growth")
    for master, x, y, width, height in plan["slots"]:
        print(f"floorplan: {master} at ({x:.2f}, {y:.2f}) MX, {width:.2f} x {height:.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_masters(args.netlist)
    plan = derive(counts, sizes)
    report(plan)
    write_tcl(plan, args.output)


if __name__ == "__main__":
    main()
