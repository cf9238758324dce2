#!/usr/bin/env python3
"""Measures the layout targets that sign-off does not: utilization, aspect, SLVT share, hold buffers, channels."""

import argparse
import re
import sys
from pathlib import Path

FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
TAP_PATTERN = re.compile(r"^TAPCELL")


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "CLASS" and name is not None and words[1] == "BLOCK":
                blocks.add(name)
            elif words[0] == "SIZE" and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise SystemExit("measure_targets: no MACRO sizes read from the LEF files")
    return sizes, blocks


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise SystemExit(f"measure_targets: {path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"measure_targets: {path} has no ROW lines")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"measure_targets: {path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        else:
            location = None
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise SystemExit(f"measure_targets: read {len(components)} of {section.group(1)} components")
    return scale, die_box, rows, components


def row_box(rows, scale, sizes):
    site_width, site_height = sizes.get("asap7sc7p5t", (0.054, 0.27))
    left = min(int(row[0]) for row in rows) / scale
    bottom = min(int(row[1]) for row in rows) / scale
    right = max(int(row[0]) / scale + int(row[2]) * int(row[4]) / scale for row in rows)
    top = max(int(row[1]) / scale + site_height for row in rows)
    return left, bottom, right, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--keepout-master", default="posm_procmon")
    parser.add_argument("--tile-master", default="posm_tile")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    scale, die_box, rows, components = read_def(args.def_path)
    missing = sorted({master for _, master, _ in components if master not in sizes})
    if missing:
        raise SystemExit(f"measure_targets: no LEF size for {', '.join(missing[:5])}")

    figures = {}
    misses = []

    # OUTLINE
    die_width = die_box[2] - die_box[0]
    die_height = die_box[3] - die_box[1]
    figures["die_width_um"] = die_width
    figures["die_height_um"] = die_height
    figures["aspect"] = max(die_width / die_height, die_height / die_width)

    # CELLS
    cells = [(name, master) for name, master, _ in components if master not in blocks]
    logic = [(name, master) for name, master in cells if not FILL_PATTERN.match(master) and not TAP_PATTERN.match(master)]
    placed_area = sum(sizes[master][0] * sizes[master][1] for _, master in cells if not FILL_PATTERN.match(master))
    logic_area = sum(sizes[master][0] * sizes[master][1] for _, master in logic)
    slvt = [master for _, master in logic if master.endswith("_SL")]
    hold = [master for name, master in logic if name.startswith("hold")]
    figures["logic_cells"] = len(logic)
    figures["slvt_pct"] = 100.0 * len(slvt) / max(len(logic), 1)
    figures["hold_buffer_area_pct"] = 100.0 * sum(sizes[m][0] * sizes[m][1] for m in hold) / max(logic_area, 1e-9)
    if not logic:
        misses.append("no standard cells found")
    if figures["slvt_pct"] > 28.0:
        misses.append(f"SLVT share {figures['slvt_pct']:.1f}% is over 28%")
    if figures["hold_buffer_area_pct"] >= 8.0:
        misses.append(f"hold buffers {figures['hold_buffer_area_pct']:.1f}% of cell area, limit under 8%")

    left, bottom, right, top = row_box(rows, scale, sizes)
    core_area = (right - left) * (top - bottom)

    if args.level == "tile":
        if figures["aspect"] > 1.3:
            misses.append(f"tile aspect {figures['aspect']:.3f} is over 1.3")
        keepouts = [(name, master) for name, master, _ in components if master == args.keepout_master]
        if len(keepouts) != 1:
            misses.append(f"expected one {args.keepout_master}, found {len(keepouts)}")
            keepout_area = 0.0
        else:
            width, height = sizes[args.keepout_master]
            keepout_area = width * height
        figures["core_area_um2"] = core_area
        figures["utilization_pct"] = 100.0 * placed_area / (core_area - keepout_area)
        if abs(figures["utilization_pct"] - args.utilization) > args.utilization_tolerance:
            misses.append(f"utilization {figures['utilization_pct']:.1f}% is not within "
                          f"{args.utilization_tolerance}% of {args.utilization}%")
    else:
        tiles = sorted(((loc[1], name, loc) for name, master, loc in components
                        if master == args.tile_master and loc is not None), reverse=True)
        if len(tiles) != 8:
            misses.append(f"expected eight placed {args.tile_master}, found {len(tiles)}")
        tile_width, tile_height = sizes[args.tile_master]
        channels = []
        for (upper_y, upper, upper_loc), (lower_y, lower, lower_loc) in zip(tiles, tiles[1:]):
            channels.append(upper_y - (lower_y + tile_height))
            if abs(upper_loc[0] - lower_loc[0]) > 1e-3:
                misses.append(f"{upper} and {lower} are not in one column")
        for _, name, loc in tiles:
            if loc[2] != "N":
                misses.append(f"{name} is in orientation {loc[2]}, not R0")
        if channels:
            figures["channel_max_um"] = max(channels)
            figures["channel_min_um"] = min(channels)
            if max(channels) > 10.0 + 1e-6:
                misses.append(f"widest channel between tiles is {max(channels):.2f} um, over 10 um")
            if min(channels) < 0:
                misses.append("tiles overlap")

    for name, value in figures.items():
        print(f"FIGURE {name} {value:.3f}" if isinstance(value, float) else f"FIGURE {name} {value}")
    for miss in misses:
        print(f"MISS {miss}")
    print("TARGETS FAIL" if misses else "TARGETS PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
