#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys


class CheckError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    with open(path) as source:
        words = tokens_of(source.read())
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "end of file"
            raise CheckError(f"{path}: expected '{word}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(words) and words[position] != ")":
            if words[position] != ",":
                values.append(unquote(words[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if position >= len(words):
                break
            if words[position] == ":":
                position += 1
                value = []
                while position < len(words) and words[position] not in (";", "}"):
                    if value and position + 1 < len(words) and words[position + 1] in (":", "("):
                        break
                    value.append(unquote(words[position]))
                    position += 1
                if position < len(words) and words[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise CheckError(f"{path}: can't read the statement at '{name} {words[position]}'")

    name = words[0] if words else ""
    if name != "library":
        raise CheckError(f"{path}: not a Liberty library")
    position = 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    expect("}")
    if position != len(words):
        raise CheckError(f"{path}: text after the library group")
    return library


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        raise CheckError(f"table {group.kind} has no values")
    return [float(number) for row in values for number in row.split(",") if number.strip()]


# ARC KINDS
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "removal_rising": "hold", "removal_falling": "hold",
    "rising_edge": "clock-to-output", "falling_edge": "clock-to-output",
    "min_pulse_width": "clock pin", "minimum_period": "clock pin",
    "max_clock_tree_path": "clock pin", "min_clock_tree_path": "clock pin",
    "combinational": "combinational", "combinational_rise": "combinational",
    "combinational_fall": "combinational",
}
DATA_KINDS = ("setup", "hold", "clock-to-output")
COLUMNS = DATA_KINDS + ("clock pin", "combinational")


def check_liberty(arguments):
    views = []
    for entry in arguments.view:
        corner, _, path = entry.partition("=")
        if not path:
            raise CheckError(f"--view {entry}: give CORNER=FILE")
        views.append((corner, path))

    for pair in arguments.order:
        for corner in pair:
            if corner not in dict(views):
                raise CheckError(f"--order names {corner}, which is no --view")

    failures = []
    delays = {}
    rows = []
    for corner, path in views:
        library = read_liberty(path)
        cells = library.find("cell")
        if [cell.args[0] for cell in cells] != [arguments.cell]:
            raise CheckError(f"{path}: cells {[cell.args[0] for cell in cells]}, expected {arguments.cell} alone")
        cell = cells[0]
        print(f"{corner}: {path}, {library.attributes.get('nom_voltage', '?')} V, "
              f"{library.attributes.get('nom_temperature', '?')} C")

        counts = {}
        late = []
        buses = cell.find("bus")
        for pin in cell.find("pin") + buses + [member for bus in buses for member in bus.find("pin")]:
            for timing in pin.find("timing"):
                related = unquote(timing.attributes.get("related_pin", "")).split()
                kind = KINDS.get(timing.attributes.get("timing_type", "combinational"), "other")
                for name in related:
                    counts.setdefault(name, {}).setdefault(kind, 0)
                    counts[name][kind] += 1
                if pin.args[0] == arguments.pin and arguments.clock in related \
                        and kind == "clock-to-output" and "sdf_cond" not in timing.attributes:
                    late.append(timing)

        for clock in arguments.require_clock:
            row = counts.get(clock, {})
            rows.append(f"{corner:<6}{clock:<14}" + "".join(f"{row.get(kind, 0):>17}" for kind in COLUMNS))
            if not any(row.get(kind, 0) for kind in DATA_KINDS):
                failures.append(f"{corner}: no setup, hold or clock-to-output arc related to {clock}")

        # The writer puts the early times in the groups with an sdf_cond, so the late ones are compared.
        if not late:
            failures.append(f"{corner}: no late clock-to-output arc from {arguments.clock} to {arguments.pin}")
            continue
        tables = [table for timing in late for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
        if not tables:
            failures.append(f"{corner}: the arc from {arguments.clock} to {arguments.pin} has no delay table")
            continue
        delays[corner] = min(min(table_values(table)) for table in tables)

    print(f"{arguments.cell}: timing groups by related clock")
    print(f"{'view':<6}{'clock':<14}" + "".join(f"{kind:>17}" for kind in COLUMNS))
    print("\n".join(rows))
    print(f"{arguments.cell}: clock-to-output {arguments.clock} to {arguments.pin}, smallest table entry: " +
          ", ".join(f"{corner} {delay:.2f}" for corner, delay in delays.items()))

    for slow, fast in arguments.order:
        if slow in delays and fast in delays and delays[fast] >= delays[slow]:
            failures.append(f"clock-to-output at {fast} ({delays[fast]:.2f}) is not below {slow} "
                            f"({delays[slow]:.2f}), so a view holds another corner or was written with several loaded")
    return failures


# LEF AGAINST DEF
def read_lef_pins(path):
    pins = {}
    obstructions = set()
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                section = pins.setdefault(words[1], {"use": "SIGNAL", "layers": set()})
            elif words[0] == "OBS":
                section = "OBS"
            elif words[0] == "END" and len(words) == 1 and section == "OBS":
                section = None
            elif words[0] == "END" and len(words) > 1 and isinstance(section, dict) and words[1] in pins:
                section = None
            elif words[0] == "USE" and isinstance(section, dict):
                section["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER" and section == "OBS":
                obstructions.add(words[1])
            elif words[0] == "LAYER" and isinstance(section, dict):
                section["layers"].add(words[1])
    return pins, obstructions


def read_def_pins(path):
    text = []
    declared = None
    with open(path) as source:
        for line in source:
            if declared is None:
                match = re.match(r"\s*PINS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+PINS", line):
                break
            text.append(line)
        else:
            raise CheckError(f"{path}: no PINS section")
    pins = {}
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: can't read the pin statement '{' '.join(words[:6])}'")
        pin = pins.setdefault(words[1], {"use": "SIGNAL", "layers": set()})
        for index, word in enumerate(words[:-1]):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
    if len(pins) != declared:
        raise CheckError(f"{path}: PINS {declared} declared, {len(pins)} read")
    return pins


def check_lef(arguments):
    failures = []
    lef_pins, obstructions = read_lef_pins(arguments.lef)
    def_pins = read_def_pins(arguments.def_file)
    supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = set(def_pins) - supplies

    print(f"{arguments.lef}: {len(lef_signals)} signal pins, DEF {arguments.def_file}: {len(def_signals)}")
    if len(lef_signals) != len(def_signals):
        failures.append(f"signal pins: {len(lef_signals)} in the LEF, {len(def_signals)} in the DEF")
    for name in sorted(def_signals - lef_signals)[:10]:
        failures.append(f"signal pin {name} is in the DEF only")
    for name in sorted(lef_signals - def_signals)[:10]:
        failures.append(f"signal pin {name} is in the LEF only")

    signal_layers = {}
    for name in sorted(lef_signals & def_signals):
        layers = lef_pins[name]["layers"]
        for layer in layers:
            signal_layers[layer] = signal_layers.get(layer, 0) + 1
        if layers != def_pins[name]["layers"]:
            failures.append(f"signal pin {name}: LEF layers {sorted(layers)}, DEF {sorted(def_pins[name]['layers'])}")
        elif arguments.signal_layers and not layers <= set(arguments.signal_layers):
            failures.append(f"signal pin {name} is on {sorted(layers)}")
    print("signal pin shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(signal_layers.items())))

    for name in arguments.supply:
        if name not in supplies:
            failures.append(f"supply pin {name} is not in the DEF")
            continue
        layers = lef_pins.get(name, {}).get("layers", set())
        print(f"supply pin {name}: LEF {' '.join(sorted(layers)) or 'none'}, "
              f"DEF {' '.join(sorted(def_pins[name]['layers']))}")
        if layers != def_pins[name]["layers"]:
            failures.append(f"supply pin {name}: LEF layers {sorted(layers)}, DEF {sorted(def_pins[name]['layers'])}")
        if arguments.supply_layer not in layers:
            failures.append(f"supply pin {name} has no shape on {arguments.supply_layer}")
    for name in sorted(supplies - set(arguments.supply)):
        failures.append(f"supply pin {name} of the DEF is not checked")
    for name in sorted(set(lef_pins) - lef_signals - supplies):
        failures.append(f"supply pin {name} is in the LEF only")

    print(f"obstructions: {' '.join(sorted(obstructions)) or 'none'}")
    for layer in arguments.obstruction:
        if layer not in obstructions:
            failures.append(f"no obstruction on {layer}")
    for layer in sorted(obstructions - set(arguments.obstruction)):
        failures.append(f"obstruction on {layer}, which the view should not block")
    return failures


# MANIFEST
def commit_of(root):
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                            capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+changes" if status.stdout.strip() else "")


def write_manifest(arguments):
    failures = []
    manifest = os.path.join(arguments.root, "MANIFEST.tsv")
    found = []
    for folder, _, names in os.walk(arguments.root):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), arguments.root)
            if path != "MANIFEST.tsv":
                found.append(path)
    found.sort()
    for path in sorted(set(arguments.expect) - set(found)):
        failures.append(f"{path} is missing")
    for path in sorted(set(found) - set(arguments.expect)):
        print(f"views manifest: {path} is not in the expected list, listed all the same")

    commit = commit_of(arguments.repository)
    rows = []
    for path in found:
        full = os.path.join(arguments.root, path)
        size = os.path.getsize(full)
        if size == 0:
            failures.append(f"{path} is empty")
        digest = hashlib.sha256()
        with open(full, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        origin = [target for pattern, target in arguments.origin if fnmatch.fnmatch(path, pattern)]
        if not origin:
            failures.append(f"{path} matches no --origin pattern")
            continue
        rows.append(f"{path}\t{digest.hexdigest()}\t{size}\t{commit}\t{arguments.target}\t{origin[0]}")
    if failures:
        return failures

    with open(manifest + ".part", "w") as sink:
        sink.write("path\tsha256\tbytes\tcommit\ttarget\tbuilt_by\n")
        sink.write("\n".join(rows) + "\n")
    os.replace(manifest + ".part", manifest)
    print(f"views manifest: {len(rows)} files, commit {commit}, {manifest}")
    return failures


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--view", action="append", required=True, help="CORNER=FILE")
    liberty.add_argument("--require-clock", action="append", required=True)
    liberty.add_argument("--clock", required=True, help="clock of the clock-to-output arc compared")
    liberty.add_argument("--pin", required=True, help="output pin of the clock-to-output arc compared")
    liberty.add_argument("--order", nargs=2, action="append", metavar=("SLOWER", "FASTER"), required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--supply", nargs="+", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--signal-layers", nargs="+")
    lef.add_argument("--obstruction", nargs="+", default=[])

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--repository", default=".")
    manifest.add_argument("--target", required=True)
    manifest.add_argument("--expect", nargs="+", required=True)
    manifest.add_argument("--origin", nargs=2, action="append", required=True, metavar=("PATTERN", "TARGET"),
                          help="the make target or source that wrote the files matching PATTERN; the first match counts")

    arguments = parser.parse_args()
    check = {"liberty": check_liberty, "lef": check_lef, "manifest": write_manifest}[arguments.command]
    try:
        failures = check(arguments)
    except (CheckError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"views {arguments.command}: {error}")
        return 1
    for failure in failures:
        print(f"views {arguments.command}: FAIL {failure}")
    if failures:
        return 1
    print(f"views {arguments.command}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
