#!/usr/bin/env python3
# East-west crossings of the top strip

import argparse
import collections
import re

# Horizontal routing layers and their track pitch in the strip
LAYERS = {"Metal3": 0.42, "Metal5": 0.42}


def read_guides(path, dbu):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] in ("(", ")"):
                continue
            if len(words) == 1:
                net = words[0]
                continue
            x1, y1, x2, y2, layer = words[:5]
            guides[layer].append((net, int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu))
    return guides


def read_floorplan(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(?:export\s+)?(\w+)\s*=\s*(.*)", line)
            if match:
                values[match.group(1)] = [float(word) for word in match.group(2).split()]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by floorplan.py")
    parser.add_argument("--adjustment", type=float, default=0.3)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--step", type=float, default=250.0)
    args = parser.parse_args()

    # Count every net that crosses each cut on a layer once
    floorplan = read_floorplan(args.floorplan)
    _, bottom, _, top = floorplan["TOP_STRIP"]
    width = floorplan["DIE_AREA"][2]
    guides = read_guides(args.guides, args.dbu)
    print(f"strip from y {bottom:.2f} to {top:.2f} um, cuts every {args.step:.0f} um")
    print(f"{'x um':>8} " + " ".join(f"{layer:>18}" for layer in LAYERS) + f" {'both':>18}")
    worst = (0.0, 0.0)
    x = args.step
    while x < width:
        row = [f"{x:8.0f}"]
        used_total = 0
        tracks_total = 0
        for layer, pitch in LAYERS.items():
            nets = {net for net, x1, y1, x2, y2 in guides.get(layer, [])
                    if x1 < x < x2 and y2 > bottom and y1 < top}
            tracks = int((top - bottom) / pitch * (1 - args.adjustment))
            used_total += len(nets)
            tracks_total += tracks
            row.append(f"{len(nets):6d}/{tracks:5d} {100 * len(nets) / tracks:4.0f}%")
        share = 100 * used_total / tracks_total
        row.append(f"{used_total:6d}/{tracks_total:5d} {share:4.0f}%")
        worst = max(worst, (share, x))
        print(" ".join(row))
        x += args.step
    print(f"busiest cut at x {worst[1]:.0f} um: {worst[0]:.0f}% of the usable horizontal tracks")


if __name__ == "__main__":
    main()
