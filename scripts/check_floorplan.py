#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 52.0
KEEPOUT_UM = 12.0
CHAINS = 8
GROUPS = 4
GROUP_SPREAD_PCT = 5.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SOUTH_PORTS = re.compile(r"^(apb_|time_|test_mode|scan_|capture_start|shift_clk|core_clk|core_rst_n)")
# The top's wires meet the tile's ports on these tracks (offset and pitch in um).
PORT_TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# The dont-use list keeps these from synthesis and repair, but the scan swap places SDFH and the RTL
# instantiates the clock gates.
PLACED_ON_PURPOSE = re.compile(r"^(SDFH|ICG)")


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                macros[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                }
    return macros, sites


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "location": None if not placed else (int(placed.group(2)) / design["units"],
                                                 int(placed.group(3)) / design["units"]),
            "orient": None if not placed else placed.group(4),
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        pins[unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "location": None if not placed else (int(placed.group(2)) / design["units"],
                                                 int(placed.group(3)) / design["units"]),
            "net": unescape(net.group(1)) if net else None,
        }
    design["pins"] = pins

    connections = {}
    wire_layers = set()
    for section in ("NETS", "SPECIALNETS"):
        for statement in def_statements(text, section):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if section == "NETS":
                    connections[(unescape(inst), pin)] = name
            wire_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+|Pad)", statement))
    design["connections"] = connections
    design["wire_layers"] = wire_layers

    blockages = []
    for match in re.finditer(r"-\s*PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text):
        blockages.append([int(value) / design["units"] for value in match.groups()])
    design["blockages"] = blockages
    return design


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def box_of(component, macros):
    master = macros[component["master"]]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return [x, y, x + master["height"], y + master["width"]]
    return [x, y, x + master["width"], y + master["height"]]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("%s  %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def check_floorplan(design, settings, macros, sites, report, growth, tolerance):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    site_width, row_height = sites[settings.get("PLACE_SITE", "asap7sc7p5t")]
    keepout_width = -(-round(KEEPOUT_UM / site_width, 6) // 1) * site_width
    keepout_height = -(-round(KEEPOUT_UM / row_height, 6) // 1) * row_height
    keepout = [core[2] - keepout_width, core[3] - keepout_height, core[2], core[3]]

    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    report.check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))

    blocks = [name for name, component in design["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"]
    report.check(len(blocks) == 1, "one process monitor block (%s)" % ", ".join(blocks))
    for name in blocks:
        box = box_of(design["components"][name], macros)
        inside = (box[0] >= keepout[0] - 1e-6 and box[1] >= keepout[1] - 1e-6 and
                  box[2] <= keepout[2] + 1e-6 and box[3] <= keepout[3] + 1e-6)
        report.check(inside, "%s lies in the north-east keep-out %.3f x %.3f um" %
                     (name, keepout_width, keepout_height))

    cell_area = 0.0
    intruders = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if master["class"] == "BLOCK" or component["location"] is None:
            continue
        if re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        cell_area += master["width"] * master["height"]
        if overlap(box_of(component, macros), keepout):
            intruders.append(name)
    report.check(not intruders, "keep-out holds no standard cell (%d found%s)" %
                 (len(intruders), ", first " + intruders[0] if intruders else ""))

    free_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_width * keepout_height
    utilization = 100.0 * cell_area / free_area
    low = UTILIZATION_TARGET / growth - tolerance
    high = UTILIZATION_TARGET + tolerance
    report.check(low <= utilization <= high,
                 "utilization %.1f%% of the core less the keep-out (%.0f um2 over %.0f um2), allowed %.1f to %.1f%%"
                 % (utilization, cell_area, free_area, low, high))

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(max(width / height, height / width) <= 1.3, "die %.2f x %.2f um, aspect at most 1.3" % (width, height))
    return keepout


def check_pins(design, keepout, report):
    die = design["die"]
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            sides["unplaced"].append(name)
            continue
        x, y = pin["location"]
        if x <= die[0] + 0.5:
            side = "west"
        elif x >= die[2] - 0.5:
            side = "east"
        elif y <= die[1] + 0.5:
            side = "south"
        else:
            side = "north"
        sides[side].append(name)
        pin["side"] = side

    report.check(not sides["unplaced"], "every port is placed (%d unplaced)" % len(sides["unplaced"]))
    misplaced = []
    for name, pin in design["pins"].items():
        side = pin.get("side")
        if name.startswith("rx_"):
            wanted = "west"
        elif name.startswith("tx_"):
            wanted = "east"
        elif SOUTH_PORTS.match(name):
            wanted = "south"
        else:
            wanted = side
        if side != wanted:
            misplaced.append("%s on %s" % (name, side))
        elif name.startswith("tx_") and pin["location"][1] >= keepout[1]:
            misplaced.append("%s beside the keep-out" % name)
    report.check(not misplaced, "ports on their edges (%s)" % (", ".join(misplaced[:5]) or "all"))

    for prefix in ("rx", "tx"):
        order = ["%s_valid" % prefix] + ["%s_data[%d]" % (prefix, index) for index in range(96)]
        heights = [design["pins"][name]["location"][1] for name in order if name in design["pins"]]
        report.check(len(heights) == 97 and all(a > b for a, b in zip(heights, heights[1:])),
                     "%s ports in lane order, lane 0 to the north" % prefix)

    off_track = []
    for name, pin in sorted(design["pins"].items()):
        if pin["location"] is None or name in ("VDD", "VSS"):
            continue
        wanted_layer = "M4" if name.startswith(("rx_", "tx_")) else "M5"
        if pin["layer"] != wanted_layer:
            off_track.append("%s on %s" % (name, pin["layer"]))
            continue
        offset, pitch = PORT_TRACKS[wanted_layer]
        across = pin["location"][1] if wanted_layer == "M4" else pin["location"][0]
        steps = (across - offset) / pitch
        if abs(steps - round(steps)) > 1e-3:
            off_track.append("%s at %.3f" % (name, across))
    report.check(not off_track, "ports on their tracks, rx and tx on M4, south ports on M5 (%s)" %
                 (", ".join(off_track[:5]) or "all"))

    layers = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"]})
    report.check(all(layer in LAYERS for layer in layers), "port layers %s within M1 to M6" % " ".join(layers))


def check_layers(design, settings, report):
    report.check(settings.get("MAX_ROUTING_LAYER") == "M6",
                 "MAX_ROUTING_LAYER is %s" % settings.get("MAX_ROUTING_LAYER"))
    above = sorted(layer for layer in design["wire_layers"] if layer not in LAYERS)
    report.check(not above, "no wire above M6 (%s)" % (" ".join(above) or "none"))


def check_dont_use(design, settings, report):
    """Fill, decap and tap cells are physical only, so the dont-use list does not apply to them."""
    patterns = settings.get("DONT_USE_CELLS", "").split()
    report.check(bool(patterns), "DONT_USE_CELLS is set (%d patterns)" % len(patterns))
    used = defaultdict(int)
    for component in design["components"].values():
        master = component["master"]
        if PHYSICAL_CELLS.match(master) or PLACED_ON_PURPOSE.match(master):
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            used[master] += 1
    listed = ", ".join("%d %s" % (count, master) for master, count in sorted(used.items(), key=lambda item: -item[1]))
    report.check(not used, "no cell of the dont-use list (%s)" % (listed[:200] or "none"))


def upstream(design, net, wanted):
    """Follow a net back through the buffers and inverter pairs that repair put on it, until it is
    the wanted net. A net reached through an odd number of inverters does not count."""
    drivers = design.setdefault("drivers", {})
    if not drivers:
        for (inst, pin), name in design["connections"].items():
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "Y" and master.startswith(("BUF", "INV")):
                drivers[name] = (inst, master.startswith("INV"))
    inverted = False
    for _ in range(16):
        if net == wanted:
            return net if not inverted else "%s inverted" % net
        if net not in drivers:
            return net
        inst, inverting = drivers[net]
        inverted ^= inverting
        net = design["connections"].get((inst, "A"))
    return net


def check_chains(design, map_path, report):
    try:
        with open(map_path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        report.check(False, "scan map readable: %s" % error)
        return
    chains = defaultdict(list)
    for row in rows:
        row["instance"] = unescape(row["instance"])
        chains[int(row["chain"])].append(row)
    report.check(sorted(chains) == list(range(CHAINS)), "%d chains in the scan map" % len(chains))

    group_flops = [0] * GROUPS
    names = [row["instance"] for row in rows]
    report.check(len(names) == len(set(names)), "every element is on one chain once")
    connections = design["connections"]
    for chain, elements in sorted(chains.items()):
        elements.sort(key=lambda row: int(row["position"]))
        groups = [int(row["group"]) for row in elements]
        latches = [row for row in elements if row["cell"].startswith("DLL")]
        report.check(groups == sorted(groups) and sorted(set(groups)) == list(range(GROUPS)),
                     "chain %d passes groups 0 to 3 in order" % chain)
        boundaries = [int(row["group"]) for row in latches]
        report.check(boundaries == list(range(GROUPS - 1)), "chain %d has a lockup latch at each group boundary"
                     % chain)
        for row in elements:
            if not row["cell"].startswith("DLL"):
                group_flops[int(row["group"])] += 1

        broken = []
        previous = "scan_in[%d]" % chain
        for row in elements:
            scan_input = "D" if row["cell"].startswith("DLL") else "SI"
            net = upstream(design, connections.get((row["instance"], scan_input)), previous)
            if net != previous:
                broken.append("%s/%s on %s, expected %s" % (row["instance"], scan_input, net, previous))
            output = "Q" if row["cell"].startswith("DLL") else "QN"
            previous = connections.get((row["instance"], output))
        port_net = upstream(design, design["pins"].get("scan_out[%d]" % chain, {}).get("net"), previous)
        if port_net != previous:
            broken.append("scan_out[%d] on %s, expected %s" % (chain, port_net, previous))
        report.check(not broken, "chain %d is stitched in the layout (%s)" % (chain, "; ".join(broken[:2]) or
                                                                                "all links"))
        report.check("sync" not in elements[-1]["instance"],
                     "chain %d does not end on a synchronizer (%s)" % (chain, elements[-1]["instance"]))
        # The last flop before each lockup latch drives the latch, so it may not be a synchronizer
        # stage either.
        ahead = [elements[index - 1]["instance"] for index, row in enumerate(elements)
                 if index > 0 and row["cell"].startswith("DLL") and "sync" in elements[index - 1]["instance"]]
        report.check(not ahead, "chain %d has no synchronizer ahead of a lockup latch (%s)"
                     % (chain, ", ".join(ahead) or "none"))

    spread = 100.0 * (max(group_flops) - min(group_flops)) / max(max(group_flops), 1)
    report.check(spread <= GROUP_SPREAD_PCT, "group flop counts %s differ by %.1f%%, at most %.0f%%"
                 % (group_flops, spread, GROUP_SPREAD_PCT))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed or routed tile DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-map")
    parser.add_argument("--growth", type=float, default=1.0,
                        help="expected area growth still to come; lowers the utilization floor")
    parser.add_argument("--tolerance", type=float, default=5.0, help="utilization band in percentage points")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_config(arguments.config)
        macros, sites = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        keepout = check_floorplan(design, settings, macros, sites, report, arguments.growth, arguments.tolerance)
        check_pins(design, keepout, report)
        check_layers(design, settings, report)
        check_dont_use(design, settings, report)
        if arguments.scan_map:
            check_chains(design, arguments.scan_map, report)
        else:
            report.check(False, "scan map given")
    except (OSError, KeyError, AttributeError, ValueError, TypeError) as error:
        report.check(False, "check ran to its end: %s: %s" % (type(error).__name__, error))
    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
