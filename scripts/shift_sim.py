#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TILE_RESULTS = os.path.join(ROOT, "build/tile/results/asap7/posm_tile/base")
KIT_SUFFIXES = ("R", "L", "SL")
LATCH_CELLS = re.compile(r"^(DLL|DHL)")

# Shift clock waveforms in ns: shift_clk[g] rises at g * 1.25 in every 5 ns cycle.
SHIFT_PERIOD = 5.0
SHIFT_OFFSET = 1.25
SETTLE = 20.0


def fail(message):
    print(f"shift_sim: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} not found: {path}")
    return path


# CELL MODELS
def write_cell_models(path, clock_to_output):
    # The kit has RVT models only, so the LVT and SLVT cells are renamed copies. Register and
    # latch outputs get a small delay, because a flop on a deeper branch of a zero-delay clock
    # tree would otherwise take its neighbour's new value in the same time step.
    model_dir = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        fail(f"kit cell models missing in {model_dir}")
    sources.append(need_file(os.path.join(model_dir, "empty.v"), "kit physical cell stubs"))
    text = ""
    for source in sources:
        with open(source) as handle:
            text += handle.read() + "\n"
    delayed = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                     rf"buf #({clock_to_output}) (\1, \2);", text)
    if delayed == text:
        fail("no register output found in the kit models to delay")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for suffix in KIT_SUFFIXES:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", delayed))
    return path


# NETLIST
def netlist_from_def(def_file, lefs, out_file, log_file):
    for lef in lefs:
        need_file(lef, "LEF")
    script = out_file + ".tcl"
    with open(script, "w") as handle:
        for lef in lefs:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {def_file}\n")
        handle.write(f"write_verilog {out_file}\n")
    with open(log_file, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out_file):
        fail(f"netlist from {def_file} not written, see {log_file}")
    return out_file


def read_ports(source, top):
    """Port directions and widths of module top, in ANSI or netlist style, or None."""
    with open(source) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule",
                      text, re.S)
    if not match:
        return None
    header, body = match.groups()
    declaration = re.compile(r"^(input|output|inout)?\s*(?:wire|logic|reg)?\s*(?:signed\s*)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)$")
    items = [item.strip() for item in header.split(",")]
    if not any(re.match(r"(input|output|inout)\b", item) for item in items):
        items = []
        for statement in re.findall(r"^\s*((?:input|output|inout)\b[^;]*);", body, re.M):
            items += [item.strip() for item in statement.split(",")]
    ports = {}
    direction, width = None, 1
    for item in items:
        found = declaration.match(item)
        if not found:
            fail(f"{source}: port declaration '{item}' of {top} not understood")
        if found.group(1):
            direction = found.group(1)
            width = 1
        if found.group(2):
            width = abs(int(found.group(2)) - int(found.group(3))) + 1
        if direction is None:
            fail(f"{source}: port {found.group(4)} of {top} has no direction")
        ports[found.group(4)] = (direction, width)
    return ports


def read_instances(netlists):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for netlist in netlists:
        with open(netlist) as handle:
            for cell, name in pattern.findall(handle.read()):
                if cell not in ("module", "input", "output", "wire"):
                    instances[name.lstrip("\\")] = cell
    return instances


# SCAN MAP
def read_map(spec):
    path, _, offset = spec.partition("@")
    need_file(path, "scan chain map")
    chains = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    wanted = {"chain", "position", "group", "instance", "cell", "inverts", "inverted_at_output"}
    if not rows or not wanted <= set(rows[0]):
        fail(f"{path} is not a scan map (columns {sorted(wanted)} expected)")
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row)
    result = {}
    for chain, elements in chains.items():
        elements.sort(key=lambda row: int(row["position"]))
        parity = 0
        previous_group = 0
        for index, row in enumerate(elements):
            if int(row["position"]) != index:
                fail(f"{path} chain {chain}: position {index} missing")
            parity ^= int(row["inverts"])
            if parity != int(row["inverted_at_output"]):
                fail(f"{path} chain {chain} position {index}: inversion column inconsistent")
            if int(row["group"]) < previous_group:
                fail(f"{path} chain {chain} position {index}: group order goes back")
            previous_group = int(row["group"])
        flops = [row for row in elements if not LATCH_CELLS.match(row["cell"])]
        result[chain + int(offset or 0)] = {
            "source": path,
            "elements": elements,
            "length": len(flops),
            "inverted": parity,
        }
    return result


def cell_function(cell):
    return re.sub(r"x[\dp]+[A-Za-z]*_ASAP7_75t_[A-Z]+$", "", cell)


def check_map_against_netlist(chains, instances):
    # Repair may resize a chain element or change its threshold voltage after stitching, so only
    # the function of its cell must agree with the map.
    problems = []
    for chain, entry in sorted(chains.items()):
        for row in entry["elements"]:
            name = row["instance"].replace("\\", "")
            cell = instances.get(name)
            if cell is None:
                problems.append(f"chain {chain}: {name} is not in the netlist")
            elif cell_function(cell) != cell_function(row["cell"]):
                problems.append(f"chain {chain}: {name} is {cell} in the netlist, {row['cell']} in the map")
    return problems


# TESTBENCH
def write_testbench(path, top, ports, cycles, stimulus_file, sample_file, scan_width):
    drives = {"test_mode": "1'b1", "scan_en": "1'b1", "capture_start": "1'b1",
              "core_rst_n": "1'b0", "apb_rst_n": "1'b0"}
    lines = ["`timescale 1ns/100fs", "module shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [
        "",
        "  // FIXED INPUTS",
        "  initial begin",
    ]
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in ("shift_clk", "scan_in", "core_clk", "apb_clk"):
            continue
        lines.append(f"    {name} = {drives.get(name, '0')};")
    lines += ["    shift_clk = 4'b0000;", "    scan_in = '0;", "    #5;"]
    lines += [f"    {name} = 1'b1;" for name in ("core_rst_n", "apb_rst_n") if name in ports]
    lines += ["  end", ""]

    # The functional clocks keep running, so that a clock mux that leaks them corrupts the chains.
    lines.append("  // FUNCTIONAL CLOCKS")
    for name, half_period in (("core_clk", 0.4545), ("apb_clk", 5.0)):
        if name in ports:
            lines += [f"  initial {name} = 1'b0;", f"  always #({half_period}) {name} = ~{name};"]
    lines += [
        "",
        "  // STAGGERED SHIFT CLOCKS",
        "  for (genvar g = 0; g < 4; g++) begin : g_clock",
        "    initial begin",
        f"      #({SETTLE} + {SHIFT_OFFSET} * g);",
        f"      repeat ({cycles}) begin",
        "        shift_clk[g] = 1'b1;",
        f"        #({SHIFT_PERIOD / 2});",
        "        shift_clk[g] = 1'b0;",
        f"        #({SHIFT_PERIOD / 2});",
        "      end",
        "    end",
        "  end",
        "",
        "  // PATTERN IN, SAMPLES OUT",
        "  // Both happen between the rising edges of shift_clk[3] and shift_clk[0], so that a chain",
        "  // may begin and end in any group. Sample n shows the chain after n shift cycles.",
        f"  logic [{scan_width - 1}:0] pattern [{cycles}];",
        "  integer samples;",
        "  initial begin",
        f"    $readmemb(\"{stimulus_file}\", pattern);",
        f"    samples = $fopen(\"{sample_file}\", \"w\");",
        f"    #({SETTLE} - {SHIFT_OFFSET / 2});",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      $fwrite(samples, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #({SHIFT_PERIOD});",
        "    end",
        "    $fclose(samples);",
        "    $display(\"shift_tb: %0d cycles done\", " + str(cycles) + ");",
        "    $finish;",
        "  end",
        "",
        f"  {top} dut (",
    ]
    connections = [f"    .{name}({name})" for name in sorted(ports)]
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_simulator(simulator, work, sources, threads, seed):
    log = os.path.join(work, "sim.log")
    build_log = os.path.join(work, "build.log")
    if simulator == "verilator":
        obj = os.path.join(work, "obj")
        shutil.rmtree(obj, ignore_errors=True)
        build = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "shift_tb",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
                 "--x-initial", "unique", "-Mdir", obj, "-o", "shift_tb"] + sources
        run = [os.path.join(obj, "shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        image = os.path.join(work, "shift_tb.vvp")
        build = ["iverilog", "-g2012", "-s", "shift_tb", "-o", image] + sources
        run = ["vvp", "-n", image]
    with open(build_log, "w") as handle:
        if subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"{simulator} build failed, see {build_log}")
    with open(log, "w") as handle:
        if subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"simulation failed, see {log}")


# COMPARISON
def find_length(samples, pattern, limit):
    """Returns (length, inverted) of the first delay that explains every known sample, or None."""
    for length in range(1, limit):
        for inverted in (0, 1):
            compared = 0
            for cycle in range(length, len(samples)):
                bit = samples[cycle]
                if bit not in "01":
                    break
                if int(bit) != pattern[cycle - length] ^ inverted:
                    break
                compared += 1
            else:
                if compared >= 32:
                    return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation with staggered shift clocks.")
    parser.add_argument("--top", default="posm_tile")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level Verilog netlist (repeat for a hierarchy)")
    parser.add_argument("--def", dest="def_file",
                        help="placed or routed DEF to write the netlist from")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for --def")
    parser.add_argument("--map", action="append", default=[],
                        help="scan map, FILE or FILE@N where N is added to its chain numbers")
    parser.add_argument("--model", action="append", default=[],
                        help="behavioural model of a macro in the netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/testmode/shift"))
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Icarus builds a tile in seconds where Verilator takes minutes")
    parser.add_argument("--extra-cycles", type=int, default=128,
                        help="shift cycles beyond the longest chain, the bits compared per chain")
    parser.add_argument("--clock-to-output", type=float, default=0.02, help="ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--write-cell-models", metavar="FILE",
                        help="only write the kit cell models for all threshold voltages to FILE")
    args = parser.parse_args()

    if args.write_cell_models:
        write_cell_models(os.path.abspath(args.write_cell_models), args.clock_to_output)
        return

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # INPUTS
    if not args.map:
        args.map = [os.path.join(TILE_RESULTS, "posm_tile_scan_map.tsv")]
    if not args.netlist and not args.def_file:
        args.def_file = os.path.join(TILE_RESULTS, "3_place.def")
    if not args.model:
        args.model = [os.path.join(ROOT, "views/posm_procmon_model.v")]
    models = [os.path.abspath(need_file(path, "macro model")) for path in args.model]
    netlists = [os.path.abspath(need_file(path, "netlist")) for path in args.netlist]
    if args.def_file:
        need_file(args.def_file, "DEF")
        lef_dir = os.path.join(FLOW_HOME, "platforms/asap7/lef")
        lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{suffix}_1x_220121a.lef") for suffix in KIT_SUFFIXES]
        if not args.lef:
            args.lef = [os.path.join(ROOT, "views/posm_procmon.lef")]
        netlists.insert(0, netlist_from_def(args.def_file, lefs + args.lef,
                                            os.path.join(work, f"{args.top}.v"),
                                            os.path.join(work, "netlist.log")))

    chains = {}
    for spec in args.map:
        for chain, entry in read_map(spec).items():
            if chain in chains:
                fail(f"chain {chain} appears in two maps")
            chains[chain] = entry

    ports = None
    for netlist in netlists:
        ports = ports or read_ports(netlist, args.top)
    if ports is None:
        fail(f"module {args.top} not found in {netlists}")
    for name in ("scan_in", "scan_out", "shift_clk", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    scan_width = ports["scan_in"][1]
    if ports["scan_out"][1] != scan_width or ports["shift_clk"][1] != 4:
        fail("scan port widths do not agree")
    missing = sorted(set(range(scan_width)) - set(chains))
    if missing:
        fail(f"scan_out bits {missing} have no chain in the map")
    beyond = sorted(set(chains) - set(range(scan_width)))
    if beyond:
        fail(f"chains {beyond} of the map have no scan port")

    problems = check_map_against_netlist(chains, read_instances(netlists))
    if problems:
        for problem in problems[:20]:
            print(f"shift_sim: {problem}", file=sys.stderr)
        fail(f"{len(problems)} map entries do not match the netlist")

    # STIMULUS AND TESTBENCH
    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + args.extra_cycles + 1
    generator = random.Random(args.seed)
    patterns = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    stimulus = os.path.join(work, "pattern.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            bits = [str(patterns.get(index, [0] * cycles)[cycle]) for index in reversed(range(scan_width))]
            handle.write("".join(bits) + "\n")
    sample_file = os.path.join(work, "samples.txt")
    if os.path.exists(sample_file):
        os.remove(sample_file)
    testbench = os.path.join(work, "shift_tb.sv")
    write_testbench(testbench, args.top, ports, cycles, stimulus, sample_file, scan_width)
    cells = write_cell_models(os.path.join(work, "cells.v"), args.clock_to_output)

    # SIMULATION
    run_simulator(args.simulator, work, [cells] + models + netlists + [testbench],
                  args.threads, args.seed)
    if not os.path.isfile(sample_file):
        fail("the simulation wrote no samples")
    with open(sample_file) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != scan_width for row in rows):
        fail(f"{sample_file}: {len(rows)} samples of {cycles} expected")

    # PER-CHAIN RESULTS
    failed = 0
    for chain in range(scan_width):
        entry = chains[chain]
        length = entry["length"]
        inverted = entry["inverted"]
        stream = "".join(row[scan_width - 1 - chain] for row in rows)
        errors = 0
        for cycle in range(length, cycles):
            expected = patterns[chain][cycle - length] ^ inverted
            if stream[cycle] != str(expected):
                errors += 1
        compared = cycles - length
        if errors == 0:
            print(f"chain {chain:2d}: PASS  length {length}, "
                  f"{'inverting' if inverted else 'non-inverting'}, {compared} bits compared")
            continue
        failed += 1
        seen = find_length(stream, patterns[chain], cycles - 32)
        if seen:
            found = f"scan_out follows scan_in after {seen[0]} cycles, " \
                    f"{'inverted' if seen[1] else 'not inverted'}"
        else:
            found = "scan_out does not follow scan_in at any length"
        print(f"chain {chain:2d}: FAIL  map length {length}, "
              f"{'inverting' if inverted else 'non-inverting'}, {errors} of {compared} bits wrong; {found}")

    print(f"shift_sim: {scan_width - failed} of {scan_width} chains passed "
          f"({args.simulator}, {cycles} shift cycles, netlist {os.path.basename(netlists[0])})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
