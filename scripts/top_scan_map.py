#!/usr/bin/env python3
"""Writes the scan map of posm_top (tile k chain c as top chain 8k+c, the top's own chains 64 to 67)
and holds every chain to the routed DEF."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

TILES = 8
TILE_CHAINS = 8
OWN_CHAINS = range(64, 68)
GROUPS = 4
COLUMNS = ["chain", "position", "group", "instance", "cell", "inverts", "inverted_at_output"]
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")


def read_map(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    chains = defaultdict(list)
    for row in rows:
        chains[int(row["chain"])].append(row)
    for elements in chains.values():
        elements.sort(key=lambda row: int(row["position"]))
    return chains


def read_def(path):
    """Connections of every net, and the master of every component."""
    text = Path(path).read_text()
    masters = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[name.replace("\\", "")] = master
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    pin_net = {}
    net_pins = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", nets.group(1), re.M | re.S):
        name = entry.group(1).replace("\\", "")
        body = entry.group(2).split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
    return masters, pin_net, net_pins


class Design:
    def __init__(self, path):
        self.masters, self.pin_net, self.net_pins = read_def(path)

    def source(self, inst, pin):
        """Driver of the net on inst/pin, followed back through buffers: (inst, pin) or ("PIN", port)."""
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(name, term) for name, term in self.net_pins[net]
                       if name == "PIN" or self.is_output(name, term)]
            if len(drivers) != 1:
                return None
            name, term = drivers[0]
            if name != "PIN" and BUFFER.match(self.masters.get(name, "")):
                net = self.pin_net.get((name, "A"))
                continue
            return drivers[0]
        return None

    def is_output(self, inst, pin):
        master = self.masters.get(inst, "")
        if master == "posm_tile":
            return pin.startswith(("tx_", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"))
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def port_source(self, port):
        """Driver of the net on a top output port, followed back through buffers."""
        for net, pins in self.net_pins.items():
            if ("PIN", port) in pins:
                sinks = [pin for pin in pins if pin != ("PIN", port)]
                drivers = [pin for pin in sinks if self.is_output(*pin)]
                if len(drivers) != 1:
                    return None
                name, term = drivers[0]
                if BUFFER.match(self.masters.get(name, "")):
                    return self.source(name, "A")
                return drivers[0]
        return None


def check_own(chains, design, misses):
    if sorted(chains) != list(OWN_CHAINS):
        misses.append(f"the top's own map has chains {sorted(chains)}, not 64 to 67")
    stitched = set()
    for chain, elements in sorted(chains.items()):
        positions = [int(row["position"]) for row in elements]
        if positions != list(range(len(elements))):
            misses.append(f"chain {chain}: positions are not 0 to {len(elements) - 1}")
        groups = [int(row["group"]) for row in elements]
        if groups != sorted(groups) or sorted(set(groups)) != list(range(GROUPS)):
            misses.append(f"chain {chain} does not pass groups 0 to 3 in order")
        expected = ("PIN", f"scan_in[{chain}]")
        for row in elements:
            latch = row["cell"].startswith("DLL")
            name = row["instance"].replace("\\", "")
            found = design.source(name, "D" if latch else "SI")
            if found != expected:
                misses.append(f"chain {chain}: {name} is fed by {found}, expected {expected}")
                break
            expected = (name, "Q" if latch else "QN")
            stitched.add(name)
        else:
            found = design.port_source(f"scan_out[{chain}]")
            if found != expected:
                misses.append(f"chain {chain}: scan_out[{chain}] is fed by {found}, expected {expected}")
    loose = [name for name, master in design.masters.items() if master.startswith("SDFH") and name not in stitched]
    if loose:
        misses.append(f"{len(loose)} scan flops of the top are on no chain, such as {loose[0]}")
    return stitched


def check_tiles(chains, design, misses):
    if sorted(chains) != list(range(TILE_CHAINS)):
        misses.append(f"the tile's map has chains {sorted(chains)}, not 0 to {TILE_CHAINS - 1}")
    tiles = sorted(name for name, master in design.masters.items() if master == "posm_tile")
    if tiles != [f"u_tile{k}" for k in range(TILES)]:
        misses.append(f"tile instances are {tiles}")
    for k in range(TILES):
        for c in range(TILE_CHAINS):
            port = TILE_CHAINS * k + c
            found = design.source(f"u_tile{k}", f"scan_in[{c}]")
            if found != ("PIN", f"scan_in[{port}]"):
                misses.append(f"u_tile{k}/scan_in[{c}] is fed by {found}, not by scan_in[{port}]")
            found = design.port_source(f"scan_out[{port}]")
            if found != (f"u_tile{k}", f"scan_out[{c}]"):
                misses.append(f"scan_out[{port}] is fed by {found}, not by u_tile{k}/scan_out[{c}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own", required=True, help="map of the top's own chains from the stitching")
    parser.add_argument("--tile", required=True, help="scan map of posm_tile")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of posm_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    own = read_map(args.own)
    tile = read_map(args.tile)
    design = Design(args.def_file)
    misses = []
    check_own(own, design, misses)
    check_tiles(tile, design, misses)

    # MERGED MAP
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n", extrasaction="ignore")
        writer.writeheader()
        for k in range(TILES):
            for c in sorted(tile):
                for row in tile[c]:
                    writer.writerow(dict(row, chain=TILE_CHAINS * k + c, instance=f"u_tile{k}/{row['instance']}"))
        for chain in sorted(own):
            for row in own[chain]:
                writer.writerow(row)

    lengths = {chain: len(elements) for chain, elements in own.items()}
    longest = max(len(elements) for elements in tile.values()) if tile else 0
    print(f"top_scan_map: own chains {lengths}, longest tile chain {longest}, map in {args.out}")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    print(f"top_scan_map: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
