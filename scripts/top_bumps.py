#!/usr/bin/env python3
"""Bump sites of posm_top and the supply feed points under them."""

import argparse
import math
import sys
from pathlib import Path

BUMP_PITCH = 45.0
PAD = 16.0           # bump pad, square
STRAP_WIDTH = 1.6    # M8 and M9 supply straps
STRAP_OFFSET = 2.0   # each net's strap centre from the bump centre line
FEED_STEP = 3.0      # feed points along a strap under the pad


def bump_sites(width, height):
    """Centred 45 um grid; VDD where column + row is even, VSS where it is odd."""
    columns = math.floor((width - PAD) / BUMP_PITCH) + 1
    rows = math.floor((height - PAD) / BUMP_PITCH) + 1
    if columns < 1 or rows < 1:
        raise SystemExit(f"top_bumps: a die of {width} x {height} um holds no bump")
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2
    sites = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            sites.append((net, round(x0 + column * BUMP_PITCH, 3), round(y0 + row * BUMP_PITCH, 3)))
    return sites, (round(x0, 3), round(y0, 3), columns, rows)


def strap_centre(net, centre):
    """VDD strap west (or south) of the bump line, VSS east (or north)."""
    return centre - STRAP_OFFSET if net == "VDD" else centre + STRAP_OFFSET


def feed_points(sites):
    reach = PAD / 2 - FEED_STEP / 2
    offsets = [k * FEED_STEP for k in range(-math.floor(reach / FEED_STEP), math.floor(reach / FEED_STEP) + 1)]
    points = {"VDD": [], "VSS": []}
    for net, x, y in sites:
        strap_x = strap_centre(net, x)
        for offset in offsets:
            points[net].append(("M9", round(strap_x, 3), round(y + offset, 3)))
    return points


def write(out, width, height):
    sites, (x0, y0, columns, rows) = bump_sites(width, height)
    points = feed_points(sites)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "bumps.csv", "w") as csv:
        csv.write("net,x_um,y_um\n")
        for net, x, y in sites:
            csv.write(f"{net},{x},{y}\n")

    with open(out / "bumps.toml", "w") as toml:
        toml.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[net])
            toml.write(f"sources.{net} = [{entries}]\n")

    with open(out / "bumps.tcl", "w") as tcl:
        tcl.write(f"set bump_pitch {BUMP_PITCH}\n")
        tcl.write(f"set bump_x0 {x0}\nset bump_y0 {y0}\n")
        tcl.write(f"set bump_columns {columns}\nset bump_rows {rows}\n")
        tcl.write(f"set bump_strap_width {STRAP_WIDTH}\nset bump_strap_offset {STRAP_OFFSET}\n")
    count = {net: sum(1 for site in sites if site[0] == net) for net in ("VDD", "VSS")}
    print(f"top_bumps: {columns} x {rows} sites, {count['VDD']} VDD and {count['VSS']} VSS, "
          f"{len(points['VDD']) + len(points['VSS'])} feed points in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="die size in um, origin at 0 0")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    write(args.out, *args.die)


if __name__ == "__main__":
    sys.exit(main())
