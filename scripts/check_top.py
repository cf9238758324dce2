#!/usr/bin/env python3
"""Holds the placed posm_top to its floorplan: tile column, channels, strip, pin sides and layers."""

import argparse
import re
import sys
from pathlib import Path

TILES = 8
MAX_CHANNEL_UM = 10.0
STRIP_UM = (35.0, 40.0)
ROUTING_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SOUTH_PATTERN = re.compile(
    r"^(apb_\w+|core_rst_n|test_mode|scan_en|shift_clk|scan_in|scan_out)(\[\d+\])?$")


def lef_size(path, macro):
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name == macro and len(words) >= 4 and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    raise SystemExit(f"check_top: no SIZE of {macro} in {path}")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise SystemExit(f"check_top: {path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    row_ends = [(int(x) + int(count) * int(step)) / scale for x, count, step in
                re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) ", text, re.M)]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            pins[name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                int(place.group(1)) / scale if place else None,
                int(place.group(2)) / scale if place else None)

    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section("NETS")))
    special = {}
    for entry in section("SPECIALNETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            special[name.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return die, row_ends, components, pins, signal_layers, special


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of posm_top")
    parser.add_argument("--tile-lef", required=True, help="abstract of posm_tile")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/top/config.mk)")
    args = parser.parse_args()

    die, row_ends, components, pins, signal_layers, special = read_def(args.def_file)
    tile_width, tile_height = lef_size(args.tile_lef, "posm_tile")
    settings = read_config(args.config)
    misses = []

    # TILE COLUMN
    tiles = []
    for k in range(TILES):
        found = components.get(f"u_tile{k}")
        if found is None or found[0] != "posm_tile":
            misses.append(f"u_tile{k} is missing or not a placed posm_tile")
            continue
        master, x, y, orient = found
        if orient != "N":
            misses.append(f"u_tile{k} is in orientation {orient}, not R0 (N)")
        tiles.append((k, x, y))
    others = [name for name, found in components.items() if found[0] == "posm_tile" and name not in
              {f"u_tile{k}" for k in range(TILES)}]
    if others:
        misses.append(f"posm_tile instances outside u_tile0..7: {others}")
    if len(tiles) == TILES:
        if len({round(x, 3) for _, x, _ in tiles}) != 1:
            misses.append("tiles are not in one column: x = " + ", ".join(f"{x:.3f}" for _, x, _ in tiles))
        if [k for k, _, _ in sorted(tiles, key=lambda tile: -tile[2])] != list(range(TILES)):
            misses.append("tiles are not ordered from tile 0 at the north to tile 7 at the south")

    # CHANNELS
    channels = []
    ordered = sorted(tiles, key=lambda tile: -tile[2])
    for (upper, _, upper_y), (lower, _, lower_y) in zip(ordered, ordered[1:]):
        width = upper_y - (lower_y + tile_height)
        channels.append(width)
        print(f"channel u_tile{upper} / u_tile{lower}: {width:.3f} um")
        if width <= 0 or width > MAX_CHANNEL_UM:
            misses.append(f"channel between u_tile{upper} and u_tile{lower} is {width:.3f} um "
                          f"(0 < channel <= {MAX_CHANNEL_UM})")

    # STRIP
    if tiles and row_ends:
        strip = max(row_ends) - (tiles[0][1] + tile_width)
        print(f"strip east of the column: {strip:.3f} um")
        if not STRIP_UM[0] <= strip <= STRIP_UM[1]:
            misses.append(f"strip is {strip:.3f} um wide (target {STRIP_UM[0]} to {STRIP_UM[1]})")
    else:
        misses.append("no rows or no tiles, so the strip cannot be measured")

    # PIN SIDES
    west, east, south = die[0], die[2], die[1]
    tile_rows = {k: (y, y + tile_height) for k, _, y in tiles}
    mid_low, mid_high = die[1] + (die[3] - die[1]) / 3, die[1] + 2 * (die[3] - die[1]) / 3
    counts = {"west": 0, "east": 0, "south": 0}
    for name, (layer, x, y) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if x is None:
            misses.append(f"pin {name} is not placed")
            continue
        if layer not in ROUTING_LAYERS:
            misses.append(f"pin {name} is on {layer}, outside {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[-1]}")
        ingress = re.match(r"^rx(\d)_(data\[\d+\]|valid)$", name)
        if ingress:
            k = int(ingress.group(1))
            low, high = tile_rows.get(k, (None, None))
            if abs(x - west) > 0.5 or low is None or not low <= y <= high:
                misses.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the west edge at u_tile{k}'s row")
            counts["west"] += 1
        elif re.match(r"^(tx\d_(data\[\d+\]|valid)|core_clk)$", name):
            if abs(x - east) > 0.5 or not mid_low <= y <= mid_high:
                misses.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the east edge at mid-height")
            counts["east"] += 1
        elif SOUTH_PATTERN.match(name):
            if abs(y - south) > 0.5:
                misses.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the south edge")
            counts["south"] += 1
        else:
            misses.append(f"pin {name} belongs to no edge of the plan")
    print("pins: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    if counts["west"] != 8 * 97 or counts["east"] != 8 * 97 + 1:
        misses.append(f"expected 776 ingress pins, and 776 egress pins with core_clk, found {counts['west']} "
                      f"and {counts['east']}")

    # LAYERS
    if settings.get("MAX_ROUTING_LAYER") != ROUTING_LAYERS[-1]:
        misses.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {ROUTING_LAYERS[-1]}")
    outside = signal_layers - set(ROUTING_LAYERS)
    if outside:
        misses.append(f"signal wires on {sorted(outside)}")
    for net, layers in special.items():
        if net not in ("VDD", "VSS") and layers & set(SUPPLY_LAYERS):
            misses.append(f"special net {net} uses {sorted(layers & set(SUPPLY_LAYERS))}")
    for net in ("VDD", "VSS"):
        if not set(SUPPLY_LAYERS) <= special.get(net, set()):
            misses.append(f"{net} has no straps on {' and '.join(SUPPLY_LAYERS)}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_top: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
