#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

# Method: each session takes the worst setup and the worst hold path through every tile pin with
# find_timing_paths -through, on the leaf pin of the tile cell in the abstract view and on the
# hierarchical pin in the flat view. That is the exact worst over every path through the pin, and
# the searches for all pins take about a second a session, so no driver slack stands in for them.
#
# A pin whose worst path in either view is bounded by set_max_delay or set_min_delay is judged for
# misses only. Every such bound in the top's constraints has -ignore_clock_latency. The abstract
# folds the tile's clock latency into its pin checks and output delays, and the bound leaves that
# latency out in flat only, so on these pins the two views differ by about the latency.

VIEWS = ("abstract", "flat")
CHECKS = ("setup", "hold")
COLUMNS = ["pin", "direction", "setup", "setup_kind", "setup_from", "setup_to",
           "hold", "hold_kind", "hold_from", "hold_to"]
KINDS = ("clocked", "bounded")


class Unreadable(Exception):
    pass


def slack(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a slack")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text} is not a finite slack")
    return value


# SESSION REPORTS

def read_report(path, view, mode, corner):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    title = f"tile pin timing view {view} mode {mode} corner {corner}, times in ps"
    if not lines or lines[0] != title:
        raise Unreadable(f"{path.name} does not begin with '{title}'")
    figures = {}
    pins = {}
    section = "figures"
    ended = None
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path.name}:{number}"
        words = line.split()
        if ended is not None:
            raise Unreadable(f"{where}: text after the END line")
        if section == "figures":
            if words[:1] == ["figure"] and len(words) == 3 and words[2].isdigit():
                figures[words[1]] = int(words[2])
            elif words[:1] == ["unannotated"] and len(words) == 2:
                pass
            elif line == "":
                pass
            elif line == "PINS":
                section = "header"
            else:
                raise Unreadable(f"{where}: cannot read '{line[:80]}'")
        elif section == "header":
            if line.split("\t") != COLUMNS:
                raise Unreadable(f"{where}: the PINS section has no column line")
            section = "pins"
        elif words[:2] == ["END", "pins"] and len(words) == 3:
            ended = int(words[2])
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output"):
                raise Unreadable(f"{where}: cannot read '{line[:80]}'")
            row = dict(zip(COLUMNS, fields))
            for check in CHECKS:
                row[check] = slack(row[check], where)
                if row[f"{check}_kind"] not in (KINDS if row[check] is not None else ("-",)):
                    raise Unreadable(f"{where}: '{row[check + '_kind']}' is no {check} path kind")
            if row["pin"] in pins:
                raise Unreadable(f"{where}: {row['pin']} is listed twice")
            pins[row["pin"]] = row
    if section != "pins" or ended is None:
        raise Unreadable(f"{path.name} has no complete PINS section")
    if ended != len(pins) or not pins:
        raise Unreadable(f"{path.name} lists {len(pins)} pins, and its END line says {ended}")
    for name in ("unannotated_drivers", "unannotated_loaded_drivers"):
        if name not in figures:
            raise Unreadable(f"{path.name} has no figure {name}")
    if figures["unannotated_loaded_drivers"]:
        raise Unreadable(f"{path.name}: {figures['unannotated_loaded_drivers']} loaded drivers have no parasitics")
    return pins


# COMPARISON OF ONE MODE AND CORNER

def compare(abstract, flat, label, limit):
    result = {"pins": len(abstract), "errors": [], "misses": [], "over": [], "unconstrained": defaultdict(list),
              "extremes": {scope: {"optimistic": {}, "pessimistic": {}} for scope in ("all", "clocked")},
              "compared": {scope: {check: 0 for check in CHECKS} for scope in ("all", "clocked")}}
    if set(abstract) != set(flat):
        for pin in sorted(set(abstract) ^ set(flat)):
            only = "abstract" if pin in abstract else "flat"
            result["errors"].append(f"{label} {pin}: listed by the {only} view only")
        return result
    for pin in sorted(abstract):
        if abstract[pin]["direction"] != flat[pin]["direction"]:
            result["errors"].append(f"{label} {pin}: {abstract[pin]['direction']} in the abstract, "
                                    f"{flat[pin]['direction']} flat")
            continue
        for check in CHECKS:
            mine, truth = abstract[pin][check], flat[pin][check]
            if mine is None and truth is None:
                result["unconstrained"][check].append(pin)
                continue
            if mine is None or truth is None:
                found = "flat" if mine is None else "abstract"
                path = flat[pin] if mine is None else abstract[pin]
                result["errors"].append(
                    f"{label} {pin} {check}: constrained only in the {found} view "
                    f"({path[check]:.2f}, {path[check + '_from']} -> {path[check + '_to']})")
                continue
            difference = mine - truth
            clocked = abstract[pin][f"{check}_kind"] == flat[pin][f"{check}_kind"] == "clocked"
            for scope in ("all", "clocked") if clocked else ("all",):
                result["compared"][scope][check] += 1
                extremes = result["extremes"][scope]
                if check not in extremes["optimistic"] or difference > extremes["optimistic"][check][0]:
                    extremes["optimistic"][check] = (difference, pin)
                if check not in extremes["pessimistic"] or difference < extremes["pessimistic"][check][0]:
                    extremes["pessimistic"][check] = (difference, pin)
            if mine >= 0 and truth < 0:
                result["misses"].append(
                    f"MISS {label} {pin} {check}: abstract {mine:.2f}, flat {truth:.2f} "
                    f"({flat[pin][check + '_from']} -> {flat[pin][check + '_to']})")
            if clocked and difference > limit:
                result["over"].append(
                    f"OPTIMISTIC {label} {pin} {check}: abstract {mine:.2f}, flat {truth:.2f}, "
                    f"difference {difference:+.2f} ({flat[pin][check + '_from']} -> {flat[pin][check + '_to']})")
    return result


# SUMMARY

def extreme(extremes, side, check):
    if check not in extremes[side]:
        return "-"
    difference, pin = extremes[side][check]
    return f"{difference:+.2f} {pin}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def grouped(pins):
    tiles = defaultdict(list)
    for pin in pins:
        tile, port = pin.split("/", 1)
        tiles[port].append(tile.removeprefix("u_tile"))
    return ", ".join(f"{port} (u_tile{','.join(sorted(numbers))})" for port, numbers in sorted(tiles.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--inputs", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    lines = ["Tile Liberty views against flat timing at the tile pins",
             "Slacks and differences in ps; difference = abstract slack - flat slack, so + is optimistic.", ""]
    failed = False
    for name in ("sources.txt", "inputs.md5"):
        path = args.inputs / name
        if not path.is_file():
            print(f"abstract check: {path} is missing")
            return 1
        lines += [f"input {line}" for line in path.read_text().splitlines()]
    lines.append("")

    header = ["mode", "corner", "pins", "setup", "hold", "setup most optimistic", "setup most pessimistic",
              "hold most optimistic", "hold most pessimistic", "hidden", "over limit"]
    tables = {"all": [header], "clocked": [header[:-2]]}
    details = []
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            try:
                reports = [read_report(args.dir / f"{mode}_{corner}_{view}.rpt", view, mode, corner) for view in VIEWS]
            except Unreadable as error:
                details.append(f"ERROR {label}: {error}")
                for rows in tables.values():
                    rows.append([mode, corner, "no report"] + ["-"] * (len(rows[0]) - 3))
                failed = True
                continue
            result = compare(*reports, label, args.limit)
            for scope, rows in tables.items():
                compared, extremes = result["compared"][scope], result["extremes"][scope]
                rows.append([mode, corner, str(result["pins"]), str(compared["setup"]), str(compared["hold"]),
                             extreme(extremes, "optimistic", "setup"), extreme(extremes, "pessimistic", "setup"),
                             extreme(extremes, "optimistic", "hold"), extreme(extremes, "pessimistic", "hold"),
                             str(len(result["misses"])), str(len(result["over"]))][:len(rows[0])])
            for check in CHECKS:
                pins = result["unconstrained"][check]
                if pins:
                    details.append(f"UNCONSTRAINED {label} {check}, {len(pins)} pins in both views: {grouped(pins)}")
            details += result["misses"] + result["over"]
            details += [f"ERROR {error}" for error in result["errors"]]
            failed = failed or bool(result["misses"] or result["over"] or result["errors"])

    lines.append("The setup and hold columns count the pins constrained in both views.")
    lines.append("Hidden counts pins where the abstract passes and flat fails.")
    lines.append(f"Over limit counts pins timed against a clock edge in both views where the abstract is more "
                 f"than {args.limit:g} ps optimistic.")
    lines.append("")
    lines += table(tables["all"])
    lines.append("")
    lines.append("The same pins where both worst paths are timed against a clock edge, without a set_max_delay or "
                 "set_min_delay bound.")
    lines.append("")
    lines += table(tables["clocked"])
    lines.append("")
    lines += details
    counts = {kind: sum(detail.startswith(kind.upper()) for detail in details)
              for kind in ("miss", "optimistic", "error")}
    lines.append(f"abstract check: {'FAIL' if failed else 'PASS'}, {counts['miss']} misses, "
                 f"{counts['optimistic']} over the limit, {counts['error']} errors")

    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
