#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

CLASSES = ["inside_tile", "crossing", "top", "port"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text} is not a finite slack")
    return value


# FLAT REPORTS

def read_flat(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    figures = {}
    for line in lines:
        words = line.split()
        if words[:1] != ["figure"]:
            continue
        if len(words) == 3:
            figures[words[1]] = number(words[2], f"{path.name} {words[1]}")
        elif len(words) == 7 and words[3] == "endpoints" and words[5] == "failing":
            worst = None if words[2] == "none" else number(words[2], f"{path.name} {words[1]}")
            figures[words[1]] = (worst, int(words[4]), int(words[6]))
        else:
            raise Unreadable(f"{path.name}: cannot read '{line}'")
    for name in ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated_loaded_drivers"] + \
            [f"{check}_{kind}" for check in ("setup", "hold") for kind in CLASSES]:
        if name not in figures:
            raise Unreadable(f"{path.name} has no figure {name}")
    if figures["unannotated_loaded_drivers"]:
        raise Unreadable(f"{path.name}: {figures['unannotated_loaded_drivers']:.0f} loaded drivers have no parasitics")
    if not any(figures[f"setup_{kind}"][1] for kind in CLASSES):
        raise Unreadable(f"{path.name} timed no endpoint")
    return figures


# SIGN-OFF FIGURES WITH TILE VIEWS AND OF THE TILE ALONE

def read_worst(path):
    if not path.exists():
        return None
    worst = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "worst" and len(words) == 3:
            worst[words[1]] = 1000.0 * number(words[2], f"{path} worst {words[1]}")
    if set(worst) != {"max", "min"}:
        raise Unreadable(f"{path} has no worst setup and hold lines")
    return worst


def read_registers(path):
    if not path.exists():
        return None
    worst = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise Unreadable(f"{path}: cannot read '{line[:80]}'")
        side, port, slack, start = words[1], words[3], words[4], words[6]
        if port == "0" and "/" in start:
            slack = 1000.0 * number(slack, f"{path} slack")
            worst[side] = min(worst.get(side, slack), slack)
    if set(worst) != {"max", "min"}:
        raise Unreadable(f"{path} has no register-to-register setup and hold slacks")
    return worst


def show(value):
    return "n/a" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "capture", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--views", type=Path, help="timing folder of the top's sign-off run")
    parser.add_argument("--tile", type=Path, help="timing folder of the tile's sign-off run")
    parser.add_argument("--inputs", type=Path, help="checksums of the netlists and parasitics timed")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    lines = []
    misses = []
    try:
        flat = {key: read_flat(args.dir / f"{key[0]}_{key[1]}.rpt") for key in sessions}
        views = {key: read_worst(args.views / key[0] / key[1] / "sta.tsv") if args.views else None
                 for key in sessions}
        alone = {key: read_registers(args.tile / key[0] / key[1] / "sta.tsv") if args.tile else None
                 for key in sessions}
    except Unreadable as error:
        print(f"FLAT TIMING UNREADABLE: {error}")
        return 1

    # WORST SLACK
    lines.append("Flat timing of posm_top with the eight tiles as routed netlists, slack in ps")
    if args.inputs:
        try:
            lines.extend(f"  {line}" for line in args.inputs.read_text().splitlines())
        except OSError as error:
            print(f"FLAT TIMING UNREADABLE: cannot read {args.inputs}: {error.strerror}")
            return 1
    lines.append(f"{'Mode':<8} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>10} {'Failing':>8} "
                 f"{'Hold WNS':>10} {'Hold TNS':>10} {'Failing':>8}")
    for key in sessions:
        figures = flat[key]
        failing = {check: sum(figures[f"{check}_{kind}"][2] for kind in CLASSES) for check in ("setup", "hold")}
        lines.append(f"{key[0]:<8} {key[1]:<6} {figures['setup_wns']:>10.1f} {figures['setup_tns']:>10.1f} "
                     f"{failing['setup']:>8} {figures['hold_wns']:>10.1f} {figures['hold_tns']:>10.1f} "
                     f"{failing['hold']:>8}")
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] < 0:
                misses.append(f"MISS flat {check} {key[0]} {key[1]}: {figures[f'{check}_wns']:.1f} ps, "
                              f"{failing[check]} endpoints")

    # BY PATH CLASS
    lines.append("")
    lines.append("Worst slack by where the path starts and ends (setup / hold, ps)")
    lines.append(f"{'Mode':<8} {'Corner':<6} " + " ".join(f"{kind:>16}" for kind in CLASSES))
    for key in sessions:
        cells = []
        for kind in CLASSES:
            setup = flat[key][f"setup_{kind}"][0]
            hold = flat[key][f"hold_{kind}"][0]
            cells.append(f"{show(setup)} / {show(hold)}")
        lines.append(f"{key[0]:<8} {key[1]:<6} " + " ".join(f"{cell:>16}" for cell in cells))

    # AGAINST THE TILE VIEWS AND THE TILE ALONE
    # Timing with tile views sees no path inside a tile, so it is set against the flat paths that
    # start or end outside the tiles. The tile alone is set against the flat paths inside the tiles.
    lines.append("")
    lines.append("Views against flat outside the tiles, and the tile alone against flat inside them (ps)")
    lines.append(f"{'Mode':<8} {'Corner':<6} {'Setup view':>11} {'Flat':>8} {'Hold view':>10} {'Flat':>8} "
                 f"{'Tile setup':>11} {'Flat':>8} {'Tile hold':>10} {'Flat':>8}")
    for key in sessions:
        view = views[key] or {}
        tile = alone[key] or {}
        outside = {}
        for check in ("setup", "hold"):
            found = [flat[key][f"{check}_{kind}"][0] for kind in CLASSES if kind != "inside_tile"]
            found = [value for value in found if value is not None]
            outside[check] = min(found) if found else None
        lines.append(f"{key[0]:<8} {key[1]:<6} {show(view.get('max')):>11} {show(outside['setup']):>8} "
                     f"{show(view.get('min')):>10} {show(outside['hold']):>8} "
                     f"{show(tile.get('max')):>11} {show(flat[key]['setup_inside_tile'][0]):>8} "
                     f"{show(tile.get('min')):>10} {show(flat[key]['hold_inside_tile'][0]):>8}")

    lines.extend([""] + misses)
    lines.append(f"FLAT TIMING READ: {len(sessions)} sessions, {len(misses)} MISS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
