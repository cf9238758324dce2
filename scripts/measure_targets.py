#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 8.0
UTILIZATION_PCT = 52.0
UTILIZATION_BAND_PCT = 1.0
ASPECT_LIMIT = 1.3
CHANNEL_LIMIT_UM = 10.0
TILES = 8

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")


class Unreadable(Exception):
    pass


# LEF

def read_lefs(paths):
    sizes = {}
    blocks = set()
    site = None
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        name = None
        for line in lines:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] in ("MACRO", "SITE"):
                name = (words[0], words[1])
            elif words[0] == "CLASS" and name and name[0] == "MACRO" and words[1] == "BLOCK":
                blocks.add(name[1])
            elif words[0] == "SIZE" and name and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if name[0] == "MACRO":
                    sizes[name[1]] = size
                elif name[1] == "asap7sc7p5t":
                    site = size
            elif words[0] == "END" and name and words[1] == name[1]:
                name = None
    if not sizes:
        raise Unreadable("no MACRO sizes in the LEF files")
    if site is None:
        raise Unreadable("no SITE asap7sc7p5t in the LEF files")
    return sizes, blocks, site


# DEF

def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA line")
    if not re.search(r"^END DESIGN", text, re.M):
        raise Unreadable(f"{path} ends before END DESIGN")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
            for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)) or not rows:
        raise Unreadable(f"{path}: ROW lines missing or not in the form DO n BY 1 STEP s 0")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not found:
            raise Unreadable(f"{path}: cannot read the component entry '{entry.strip()[:60]}'")
        name, master, rest = found.groups()
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not placed:
            raise Unreadable(f"{path}: component {name} is not placed")
        x, y, orientation = placed.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: read {len(components)} of {section.group(1)} components")
    return die, rows, components


# CLOCK REPORT

def read_clock_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    listed = re.search(r"^clocks (.+)$", text, re.M)
    if not listed:
        raise Unreadable(f"{path} has no list of clocks")
    clocks = {}
    for clock in listed.group(1).split():
        mean = re.search(rf"^mean {re.escape(clock)} (-?[\d.]+)$", text, re.M)
        block = re.search(rf"^Clock {re.escape(clock)}\nrise -> rise\n(.*?)\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n"
                          rf"\s+(-?[\d.]+) skew", text, re.M | re.S)
        if not mean or not block:
            raise Unreadable(f"{path}: no rising latency and skew of {clock}")
        clocks[clock] = {"mean": float(mean.group(1)), "min": float(block.group(2)),
                         "max": float(block.group(3)), "skew": float(block.group(4))}
    if not clocks:
        raise Unreadable(f"{path} lists no clock")
    return clocks


# MEASUREMENTS

def area(sizes, master):
    width, height = sizes[master]
    return width * height


def measure(args):
    sizes, blocks, site = read_lefs(args.lef)
    die, rows, components = read_def(args.def_path)
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    if unknown:
        raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")

    cells = [(name, master) for name, master, *_ in components if master not in blocks]
    logic = [(name, master) for name, master in cells if not FILL.match(master) and not TAP.match(master)]
    if not logic:
        raise Unreadable(f"{args.def_path} has no standard cells")
    without_threshold = sorted({master for _, master in logic if not THRESHOLD.search(master)})
    if without_threshold:
        raise Unreadable(f"no threshold voltage in the names of {', '.join(without_threshold[:5])}")
    hold = [(name, master) for name, master in logic if HOLD_BUFFER.match(name)]
    not_buffers = sorted({master for _, master in hold if not master.startswith("BUF")})
    if not_buffers:
        raise Unreadable(f"instances named hold<N> that are not buffers: {', '.join(not_buffers[:5])}")

    results = []

    # THRESHOLD VOLTAGE AND HOLD BUFFERS
    slvt = sum(1 for _, master in logic if master.endswith("_SL"))
    slvt_pct = 100.0 * slvt / len(logic)
    results.append(("SLVT share of cells", f"<= {SLVT_LIMIT_PCT:g}%",
                    f"{slvt_pct:.1f}% ({slvt} of {len(logic)})", slvt_pct <= SLVT_LIMIT_PCT))
    logic_area = sum(area(sizes, master) for _, master in logic)
    hold_area = sum(area(sizes, master) for _, master in hold)
    hold_pct = 100.0 * hold_area / logic_area
    results.append(("Hold buffers, share of cell area", f"< {HOLD_LIMIT_PCT:g}%",
                    f"{hold_pct:.2f}% ({len(hold)} cells, {hold_area:.0f} of {logic_area:.0f} um2)",
                    hold_pct < HOLD_LIMIT_PCT))

    if args.level == "tile":
        # OUTLINE AND UTILIZATION
        width = die[2] - die[0]
        height = die[3] - die[1]
        aspect = max(width, height) / min(width, height)
        results.append(("Tile aspect", f"<= {ASPECT_LIMIT:g}", f"{aspect:.3f} ({width:.2f} x {height:.2f} um)",
                        aspect <= ASPECT_LIMIT))

        monitors = [master for _, master, *_ in components if master == args.keepout_master]
        if len(monitors) != 1:
            raise Unreadable(f"expected one {args.keepout_master} in the tile, found {len(monitors)}")
        # The keep-out is the monitor rounded up to whole sites and rows, as the floorplan cuts it.
        site_width, row_height = site
        monitor_width, monitor_height = sizes[args.keepout_master]
        keepout = (math.ceil(round(monitor_width / site_width, 6)) * site_width *
                   math.ceil(round(monitor_height / row_height, 6)) * row_height)
        left = min(x for x, _, _, _ in rows)
        bottom = min(y for _, y, _, _ in rows)
        right = max(x + count * step for x, _, count, step in rows)
        top = max(y for _, y, _, _ in rows) + row_height
        core = (right - left) * (top - bottom)
        placed = sum(area(sizes, master) for _, master in cells if not FILL.match(master))
        utilization = 100.0 * placed / (core - keepout)
        results.append(("Utilization, routed tile", f"{UTILIZATION_PCT:g} +/- {UTILIZATION_BAND_PCT:g}%",
                        f"{utilization:.2f}% ({placed:.0f} um2 over {core:.0f} - {keepout:.0f} um2)",
                        abs(utilization - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT))
    else:
        # CHANNELS BETWEEN TILES
        tiles = sorted((y, x, name) for name, master, x, y, _ in components if master == args.tile_master)
        if len(tiles) != TILES:
            raise Unreadable(f"expected {TILES} placed {args.tile_master}, found {len(tiles)}")
        tile_height = sizes[args.tile_master][1]
        channels = [upper[0] - (lower[0] + tile_height) for lower, upper in zip(tiles, tiles[1:])]
        widest = max(channels)
        results.append(("Widest channel between tiles", f"<= {CHANNEL_LIMIT_UM:g} um",
                        f"{widest:.3f} um (narrowest {min(channels):.3f})",
                        0.0 <= min(channels) and widest <= CHANNEL_LIMIT_UM + 1e-6))

    # CLOCK TREES
    if args.clock_report:
        scope = "tile alone" if args.level == "tile" else "flat top"
        for clock, figures in read_clock_report(args.clock_report).items():
            results.append((f"Insertion delay {clock}, {scope}", "report",
                            f"{figures['max']:.1f} ps (min {figures['min']:.1f}, mean {figures['mean']:.1f})", None))
            results.append((f"Skew {clock}, {scope}", "report", f"{figures['skew']:.1f} ps", None))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--clock-report")
    parser.add_argument("--keepout-master", default="posm_procmon")
    parser.add_argument("--tile-master", default="posm_tile")
    args = parser.parse_args()

    try:
        results = measure(args)
    except Unreadable as error:
        print(f"TARGETS UNREADABLE ({args.level}): {error}")
        return 1

    print(f"Layout targets of the {args.level}, {args.def_path}")
    print(f"{'Target':<48} {'Limit':<14} {'Measured':<52} Result")
    misses = 0
    for target, limit, measured, passed in results:
        verdict = "-" if passed is None else ("PASS" if passed else "MISS")
        misses += passed is False
        print(f"{target:<48} {limit:<14} {measured:<52} {verdict}")
    print(f"TARGETS {'MISS' if misses else 'PASS'} ({args.level}): {misses} of "
          f"{sum(1 for *_, passed in results if passed is not None)} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
