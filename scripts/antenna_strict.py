#!/usr/bin/env python3
# Strict antenna check on a GDS

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
LAYER_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
CUMULATIVE = dict(zip(["Ant.b_" + name for name in METALS], METAL_TAGS))
CUMULATIVE.update(zip(["Ant.d_" + name for name in VIAS], VIA_TAGS))
ORDER = METALS + VIAS
GATPOLY = (5, 0)

# Strict copy of the kit's deck
# Every partial net that no diode joins up to a layer counts that layer's area, so a driver that only a higher
# metal reaches protects nothing below it.
STRICT_SED = [
    "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]


def fail(name, message):
    print(f"FAIL {name}: {message}")
    print(f"ANTENNA FAIL {name}")
    sys.exit(1)


def build_deck(name, out):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(name, f"the kit's deck {source} is missing")
    command = ["sed"] + STRICT_SED + ["-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|", source]
    deck = subprocess.run(command, capture_output=True, text=True)
    if deck.returncode != 0:
        fail(name, f"sed on {source} failed: {deck.stderr.strip()}")

    # Refuse a deck that the edit no longer reaches, since it would check the kit's loose rule
    for marker in ["put('has_diode', 0)", "{ \"d\" => diode, var =>", "area(d) > 0.16 ? 0 : area(", f"script_dir = '{deck_dir}'"]:
        if marker not in deck.stdout:
            fail(name, f"the strict edit did not apply to {source} (no {marker!r})")
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as handle:
        handle.write(deck.stdout)
    return path


def run_deck(name, deck, gds, top, out, threads, timeout):
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "deck.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}"]
    print(f"{name}: running the strict deck on {gds} (cell {top}, {threads} threads, time-out {timeout} s)", flush=True)
    start = time.time()
    with open(os.path.join(out, "klayout.log"), "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(name, f"klayout did not end within {timeout} s")
    minutes = (time.time() - start) / 60.0
    print(f"{name}: the deck took {minutes:.1f} minutes", flush=True)
    if result.returncode != 0:
        fail(name, f"klayout ended with status {result.returncode} (see {out}/klayout.log)")
    with open(os.path.join(out, "klayout.log")) as output:
        if "Executing rule Ant.i" not in output.read():
            fail(name, f"the deck stopped before its last rule (see {out}/klayout.log)")
    return report


def to_top(database, cell_id, top_name):
    # Every placement of a report cell in the top, as transformations
    cell = database.cell_by_id(cell_id)
    if cell.name() == top_name:
        return [db.DCplxTrans()]
    placements = []
    for reference in cell.each_reference():
        for outer in to_top(database, reference.parent_cell_id, top_name):
            placements.append(outer * reference.trans)
    return placements


def read_report(name, report):
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        fail(name, f"no report at {report}")
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        fail(name, f"the report {report} cannot be read: {error}")

    categories = {category.rdb_id(): category for category in database.each_category()}
    names = {category.name() for category in categories.values()}
    missing = [category for category in CUMULATIVE if category not in names]
    if missing:
        fail(name, f"the report has no category {', '.join(missing)}")
    return database, categories


def category_limit(category):
    found = re.search(r"=\s*([0-9.]+)\.?\s*$", category.description)
    if not found:
        return None
    return float(found.group(1).rstrip("."))


def collect(name, database, categories, top_name):
    gates = {}
    others = []
    for item in database.each_item():
        category = categories[item.category_id()]
        values = {}
        polygon = None
        for value in item.each_value():
            if value.is_polygon():
                polygon = value.polygon()
            elif value.is_box():
                polygon = db.DPolygon(value.box())
            elif value.is_float():
                values[database.tag_name(value.tag_id)] = value.float()
        if polygon is None:
            fail(name, f"an item of {category.name()} has no shape")
        placements = to_top(database, item.cell_id(), top_name)
        if not placements:
            fail(name, f"an item of {category.name()} lies in a cell that the top does not place")
        if category.name() not in CUMULATIVE:
            for placement in placements:
                others.append((category.name(), (placement * polygon).bbox().center()))
            continue
        tag = CUMULATIVE[category.name()]
        if tag not in values:
            fail(name, f"an item of {category.name()} has no value {tag}")
        limit = category_limit(category)
        if limit is None:
            fail(name, f"no limit in the description of {category.name()}")
        layer = category.name().split("_", 1)[1]
        for placement in placements:
            shape = placement * polygon
            key = (category.name()[:5], str(shape))
            gate = gates.setdefault(key, {"shape": shape, "ratio": 0.0, "layer": layer, "limit": limit,
                                          "kind": "metal" if key[0] == "Ant.b" else "via", "values": values})
            if values[tag] > gate["ratio"]:
                gate["ratio"] = values[tag]
                gate["values"] = values
            if ORDER.index(layer) < ORDER.index(gate["layer"]):
                gate["layer"] = layer
    return list(gates.values()), others


def locate(layout, top, point):
    # Instance path from the top down to the cell that holds the gate
    gatpoly = layout.find_layer(*GATPOLY)
    cell = top
    local = db.DPoint(point.x, point.y)
    path = []
    while True:
        probe = db.DBox(local, local).enlarged(0.001, 0.001)
        candidates = []
        for instance in cell.each_overlapping_inst(probe):
            inner = instance.dcplx_trans.inverted() * local
            child = layout.cell(instance.cell_index)
            if gatpoly is not None:
                shapes = db.RecursiveShapeIterator(layout, child, gatpoly, db.DBox(inner, inner).enlarged(0.001, 0.001).to_itype(layout.dbu))
                if shapes.at_end():
                    continue
            candidates.append((instance, child, inner))
        if not candidates:
            return path
        instance, child, inner = candidates[0]
        label = instance.property(1)
        path.append((label if label is not None else "", child.name))
        cell = child
        local = inner


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="antenna_check")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--allowed", type=float, default=220.0, help="metal ratio that may stand")
    parser.add_argument("--blocks", default="", help="cells placed as partitions, space separated")
    parser.add_argument("--report", help="read this report instead of running the deck")
    args = parser.parse_args()
    name = args.name
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)

    # Run or read
    if not os.path.isfile(args.gds):
        fail(name, f"no GDS at {args.gds}")
    if args.report:
        report = args.report
    else:
        deck = build_deck(name, args.out)
        report = run_deck(name, deck, args.gds, args.top, args.out, args.threads, args.timeout)
    print(f"{name}: reading {report}", flush=True)
    database, categories = read_report(name, report)
    gates, others = collect(name, database, categories, args.top)
    print(f"{name}: {database.num_items()} report items, {len(gates)} transistor gates over a ratio limit", flush=True)

    # Place every gate in its partition copy or the top
    print(f"{name}: finding the cells of the gates in {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(name, f"no cell {args.top} in {args.gds}")
    blocks = set(args.blocks.split())

    # Join the transistors of one cell input: same cell, same ratios, a few um apart
    inputs = []
    for gate in sorted(gates, key=lambda gate: (gate["shape"].bbox().center().y, gate["shape"].bbox().center().x)):
        center = gate["shape"].bbox().center()
        path = locate(layout, top, center)
        instance = "/".join(label or cell for label, cell in path) or "-"
        values = tuple(sorted((tag, round(value, 1)) for tag, value in gate["values"].items()))
        for entry in inputs:
            if entry["instance"] == instance and entry["values"] == values and entry["kind"] == gate["kind"] \
                    and entry["center"].distance(center) < 5.0:
                entry["transistors"] += 1
                break
        else:
            level = "top"
            if path and path[0][1] in blocks:
                level = path[0][0] or path[0][1]
            inputs.append({"instance": instance, "values": values, "kind": gate["kind"], "center": center,
                           "transistors": 1, "gate": gate, "level": level,
                           "master": path[-1][1] if path else "-"})

    rows = []
    for entry in inputs:
        gate = entry["gate"]
        # Only the metal ratio has an allowance. A via over the kit's limit fails.
        allowed = args.allowed if gate["kind"] == "metal" else gate["limit"]
        parts = " ".join(f"{metal}={gate['values'][tag]:.1f}" for metal, tag in zip(METALS, LAYER_TAGS)
                         if gate["values"].get(tag, 0.0) > 0.05)
        rows.append((gate["ratio"], gate["layer"], entry["center"].x, entry["center"].y, entry["level"],
                     entry["instance"], entry["master"], entry["transistors"], gate["limit"], allowed, parts))
    rows.sort(key=lambda row: (-row[0], row[2], row[3]))

    # Write the list
    tsv = os.path.join(args.out, "antenna.tsv")
    with open(tsv, "w") as handle:
        handle.write("ratio\tlayer\tx_um\ty_um\tlevel\tinstance\tcell\ttransistors\tlimit\tallowed\tlayer_ratios\n")
        for row in rows:
            handle.write("{:.1f}\t{}\t{:.3f}\t{:.3f}\t{}\t{}\t{}\t{}\t{:g}\t{:g}\t{}\n".format(*row))
    print(f"{name}: list written to {tsv}")

    # Report every gate, then judge
    print(f"{'ratio':>8}  {'layer':<10} {'x um':>10} {'y um':>10}  {'level':<8} instance (cell, transistors)  layer ratios")
    for ratio, layer, x, y, level, instance, master, transistors, limit, allowed, parts in rows:
        print(f"{ratio:8.1f}  {layer:<10} {x:10.3f} {y:10.3f}  {level:<8} {instance} ({master}, {transistors})  {parts}")
    failures = 0
    for ratio, layer, x, y, level, instance, master, transistors, limit, allowed, parts in rows:
        if ratio > allowed:
            print(f"FAIL {name}: ratio {ratio:.1f} from {layer} at x {x:.3f} y {y:.3f} um in {level} ({instance}) "
                  f"is over the allowed {allowed:g}")
            failures += 1
    for category, center in others:
        print(f"FAIL {name}: {category} at x {center.x:.3f} y {center.y:.3f} um")
        failures += 1
    worst = rows[0][0] if rows else 0.0
    over_limit = len(rows)
    print(f"{name}: {over_limit} cell inputs over their limit, {failures} failures, worst ratio {worst:.1f}")
    if failures:
        print(f"ANTENNA FAIL {name}")
        sys.exit(1)
    print(f"ANTENNA PASS {name}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL antenna: the check stopped: {error!r}")
        sys.exit(2)
