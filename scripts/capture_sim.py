#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shift_sim import four_state_hook, read_ports, write_cell_models  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CORE_PERIOD = 0.909
CORE_FIRST_RISE = CORE_PERIOD / 2
SHIFT_OFFSET = 1.25


def fail(message):
    print(f"capture_sim: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} not found: {path}")
    return os.path.abspath(path)


def rtl_sources():
    rtl = os.path.join(ROOT, "rtl")
    for name in ("posm_pkg.sv", "posm_tile.sv", "posm_top.sv", "posm_clock_ctrl.sv"):
        need_file(os.path.join(rtl, name), "RTL file")
    files = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    packages = [path for path in files if path.endswith("_pkg.sv")]
    packages.sort(key=lambda path: os.path.basename(path) != "posm_pkg.sv")
    others = [path for path in files if path not in packages]
    # The process monitor's behavioural model stands in for its port list.
    model = need_file(os.path.join(ROOT, "views/posm_procmon_model.v"), "process monitor model")
    others = [path for path in others if os.path.basename(path) != "posm_procmon.sv"]
    return packages + others + [model]


# CLOCK NETS OF A NETLIST
# Output pins of the pulse gate's clock gate cell and of the group root muxes, as the RTL names them.
PULSE_CELL = (re.compile(r"u_pulse_gate[./]u_icg$"), "GCLK")
ROOT_CELL = (re.compile(r"g_root\[(\d)\][./]u_core_mux[./]u_mux$"), "Y")


def find_probes(sources, top):
    found = {}
    instances_of = {}
    module = None
    statement = re.compile(r"^\s*(?:module\s+(\w+)|(\w+)\s+(\\\S+|\w+)\s*\()", re.M)
    for source in sources:
        with open(source) as handle:
            for match in statement.finditer(handle.read()):
                if match.group(1):
                    module = match.group(1)
                    continue
                cell, name = match.group(2), match.group(3).lstrip("\\")
                instances_of.setdefault(cell, []).append((module, name))
                if PULSE_CELL[0].search(name):
                    found.setdefault(module, []).append(("pulse", name, PULSE_CELL[1]))
                root = ROOT_CELL[0].search(name)
                if root:
                    found.setdefault(module, []).append((f"group{root.group(1)}", name, ROOT_CELL[1]))
    probes = []
    for module, cells in sorted(found.items()):
        if module == top:
            scopes = [(top, "dut")]
        else:
            scopes = [(name, f"dut.{name}") for parent, name in instances_of.get(module, []) if parent == top]
        for controller, scope in scopes:
            for signal, name, pin in cells:
                probes.append((controller, signal, f"{scope}.\\{name} .{pin}"))
    return probes


# TESTBENCH
def write_testbench(path, top, ports, probes, captures, seed):
    generator = random.Random(seed)
    lines = [
        "`timescale 1ns/100fs",
        "",
        "// One line per rising edge of a clock under observation.",
        "module capture_probe (",
        "  input logic       pulse_clk,",
        "  input logic [3:0] clk_grp",
        ");",
        "  initial $display(\"PROBE %m\");",
        "  always @(posedge pulse_clk) $display(\"EDGE %m pulse %0.4f\", $realtime);",
        "  always @(negedge pulse_clk) $display(\"FALL %m pulse %0.4f\", $realtime);",
        "  for (genvar group = 0; group < 4; group++) begin : g_group",
        "    always @(posedge clk_grp[group]) $display(\"EDGE %m group%0d %0.4f\", group, $realtime);",
        "    always @(negedge clk_grp[group]) $display(\"FALL %m group%0d %0.4f\", group, $realtime);",
        "  end",
        "endmodule",
        "",
        "module capture_net_probe #(parameter string NAME = \"\") (input logic clk);",
        "  always @(posedge clk) $display(\"EDGE %s %0.4f\", NAME, $realtime);",
        "  always @(negedge clk) $display(\"FALL %s %0.4f\", NAME, $realtime);",
        "endmodule",
        "",
    ]
    if not probes:
        lines += [
            "bind posm_clock_ctrl capture_probe u_capture_probe (",
            "  .pulse_clk (pulse_clk),",
            "  .clk_grp   (clk_grp)",
            ");",
            "",
        ]
    lines += ["module capture_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [
        "",
        "  // CLOCKS",
        "  initial core_clk = 1'b0;",
        f"  always #({CORE_PERIOD / 2}) core_clk = ~core_clk;",
    ]
    if "apb_clk" in ports:
        lines += ["  initial apb_clk = 1'b0;", "  always #5.0 apb_clk = ~apb_clk;"]
    if "capture_start" in ports:
        lines += [
            "",
            "  // A tile alone gets scan_en through two core clock flops, as the top does.",
            "  logic [1:0] scan_en_sync;",
            "  always @(posedge core_clk) scan_en_sync <= {scan_en_sync[0], scan_en};",
            "  assign capture_start = scan_en_sync[1];",
        ]
    lines += ["", "  // FIXED INPUTS", "  initial begin"]
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in ("core_clk", "apb_clk", "capture_start"):
            value = "1'b1" if name == "scan_en" else "'0"
            lines.append(f"    {name} = {value};")
    lines += ["  end", ""]

    lines += [
        "  // SHIFT BURSTS AND CAPTURES",
        "  // The shift clocks are low at every scan_en edge, as the tester holds them.",
        "  task automatic shift_burst(input int cycles);",
        "    for (int step = 0; step < 4 * cycles + 4; step++) begin",
        "      for (int group = 0; group < 4; group++) begin",
        "        shift_clk[group] = step >= group && step - group < 4 * cycles && (step - group) % 4 < 2;",
        "      end",
        f"      #({SHIFT_OFFSET});",
        "    end",
        "  endtask",
        "",
        "  // Reset acts in functional mode, where the core clock reaches the synchronous resets.",
        "  // Test mode follows while core_clk is low, so that the root muxes switch between two",
        "  // low clocks.",
        "  initial begin",
        "    #20.0;",
    ]
    for name in ("core_rst_n", "apb_rst_n"):
        if name in ports:
            lines.append(f"    {name} = 1'b1;")
    lines += [
        "    #200.0;",
        "    @(negedge core_clk);",
        "    test_mode = 1'b1;",
        "    #20.0;",
        "    $display(\"READY %0.4f\", $realtime);",
    ]
    for capture in range(captures):
        skew = round(generator.uniform(0.0, CORE_PERIOD), 4)
        lines += [
            "    shift_burst(6);",
            f"    #({10.0 + skew});",
            "    scan_en = 1'b0;",
            "    $display(\"SCAN_EN 0 %0.4f\", $realtime);",
            f"    #({60 * CORE_PERIOD});",
            "    scan_en = 1'b1;",
            "    $display(\"SCAN_EN 1 %0.4f\", $realtime);",
            "    #10.0;",
        ]
    lines += [
        "    shift_burst(2);",
        "    $display(\"CAPTURE_TB DONE\");",
        "    $finish;",
        "  end",
        "",
    ]
    for index, (controller, signal, reference) in enumerate(probes):
        lines.append(f"  capture_net_probe #(.NAME(\"{controller} {signal}\")) u_probe{index} "
                     f"(.clk({reference}));")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_simulator(simulator, work, sources, threads, seed, defines):
    build_log = os.path.join(work, "build.log")
    log = os.path.join(work, "sim.log")
    if simulator == "verilator":
        obj = os.path.join(work, "obj")
        shutil.rmtree(obj, ignore_errors=True)
        build = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "capture_tb",
                 "--timescale", "1ns/100fs", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--x-assign", "0", "--x-initial", "0", "-Mdir", obj, "-o", "capture_tb"]
        # Registers start at zero. With a random start the datapath's assertions fire on the
        # first clock edge at time 0, before core_rst_n has reached the reset synchronizers.
        run = [os.path.join(obj, "capture_tb"), "+verilator+rand+reset+0", f"+verilator+seed+{seed}"]
    elif simulator == "fourstate":
        # The four-state simulator builds and runs in one call of its hook in tools/.
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("".join(f"-D{define}\n" for define in defines))
            handle.write("".join(f"{source}\n" for source in sources))
        build = None
        run = [four_state_hook(), file_list, "capture_tb", str(seed), str(threads)]
    else:
        image = os.path.join(work, "capture_tb.vvp")
        build = ["iverilog", "-g2012", "-s", "capture_tb", "-o", image]
        run = ["vvp", "-n", image]
    with open(build_log, "w") as handle:
        if build and subprocess.run(build + [f"-D{define}" for define in defines] + sources,
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"{simulator} build failed, see {build_log}")
    with open(log, "w") as handle:
        if subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"simulation failed, see {log}")
    return log


# CHECK
def core_edge(time, tolerance):
    index = round((time - CORE_FIRST_RISE) / CORE_PERIOD)
    if abs(CORE_FIRST_RISE + index * CORE_PERIOD - time) > tolerance:
        return None
    return index


def check(log, controllers, labels, tolerance):
    windows = []
    edges = {}
    falls = {}
    expected = set(labels)
    ready = None
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("SCAN_EN "):
                if words[1] == "0":
                    windows.append([float(words[2]), None])
                elif windows:
                    windows[-1][1] = float(words[2])
            elif line.startswith(("EDGE ", "FALL ")):
                name, signal, time = words[1], words[2] if len(words) == 4 else "", float(words[-1])
                name = name.split(".u_capture_probe")[0]
                (edges if words[0] == "EDGE" else falls).setdefault((name, signal), []).append(time)
            elif line.startswith("PROBE "):
                name = words[1].split(".u_capture_probe")[0]
                expected |= {(name, "pulse")} | {(name, f"group{group}") for group in range(4)}
            elif line.startswith("READY "):
                ready = float(words[1])
            elif line.startswith("CAPTURE_TB DONE"):
                done = True
    if not done or ready is None:
        fail(f"the bench did not finish, see {log}")
    if not windows or any(end is None for _, end in windows):
        fail("no complete capture window in the log")

    names = sorted({name for name, _ in expected})
    print(f"capture_sim: {len(names)} pulse controllers seen: {', '.join(names)}")
    errors = []
    if len(names) != controllers:
        errors.append(f"{len(names)} pulse controllers seen, {controllers} expected")
    for name, signal in sorted(expected - set(edges)):
        errors.append(f"{name} {signal}: no edge at all")
    signals = sorted(set(edges) & expected)
    for number, (start, end) in enumerate(windows):
        common = None
        before = len(errors)
        for key in signals:
            inside = [time for time in edges[key] if start < time < end]
            indexes = [core_edge(time, tolerance) for time in inside]
            label = f"window {number}: {key[0]} {key[1]}".rstrip()
            if len(inside) != 2:
                errors.append(f"{label}: {len(inside)} pulses, 2 expected")
                continue
            if None in indexes:
                errors.append(f"{label}: pulse at {inside} not on a core_clk rising edge")
                continue
            short = [time for time in inside if not any(abs(fall - time - CORE_PERIOD / 2) <= tolerance
                                                        for fall in falls.get(key, []))]
            if short:
                errors.append(f"{label}: pulse at {short} does not fall half a core_clk period later")
            if indexes[1] != indexes[0] + 1:
                errors.append(f"{label}: pulses on core_clk edges {indexes}, not adjacent")
            if common is None:
                common = indexes
            elif indexes != common:
                errors.append(f"{label}: pulses on core_clk edges {indexes}, others on {common}")
        if common:
            delay = common[0] - (start - CORE_FIRST_RISE) / CORE_PERIOD
            where = "every clock root seen" if len(errors) == before else \
                f"the clock roots that agree, with {len(errors) - before} problems in this window"
            print(f"window {number}: scan_en fell at {start:.3f} ns, pulses on core_clk edges "
                  f"{common[0]} and {common[1]} ({delay:.1f} cycles later) in {where}")
    # The pulse clock itself must stay quiet outside the capture windows once reset is over.
    for key in signals:
        if key[1] != "pulse":
            continue
        stray = [time for time in edges[key]
                 if time > ready and not any(start < time < end for start, end in windows)]
        if stray:
            errors.append(f"{key[0]} pulse clock: {len(stray)} pulses outside the capture windows "
                          f"(first at {stray[0]:.3f} ns)")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Capture pulse simulation of all pulse controllers.")
    parser.add_argument("--top", default="posm_top")
    parser.add_argument("--source", action="append", default=[],
                        help="design file (default: the RTL of rtl/ and the process monitor model)")
    parser.add_argument("--probe", action="append", default=[],
                        help="LABEL=PATH of a clock net to watch instead of the RTL clock controllers; "
                             "LABEL is CONTROLLER.SIGNAL")
    parser.add_argument("--find-probes", action="store_true",
                        help="watch the pulse gates and group root muxes found in a netlist")
    parser.add_argument("--controllers", type=int, help="pulse controllers expected (9 for the top)")
    parser.add_argument("--captures", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns from a core_clk edge")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/testmode/capture"))
    parser.add_argument("--simulator", choices=("verilator", "icarus", "fourstate"), default="verilator",
                        help="Icarus and the four-state simulator of tools/fourstate_sim.sh build a "
                             "netlist far faster; Icarus has no bind, so it needs --probe or --find-probes")
    parser.add_argument("--define", action="append", default=[], help="macro for the design files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sources = [need_file(path, "design file") for path in args.source] or rtl_sources()
    controllers = args.controllers or (9 if args.top == "posm_top" else 1)

    ports = None
    for source in sources:
        ports = ports or read_ports(source, args.top)
    if ports is None:
        fail(f"module {args.top} not found in the design files")
    for name in ("core_clk", "test_mode", "scan_en", "shift_clk"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")

    probes = []
    for spec in args.probe:
        label, _, reference = spec.partition("=")
        if "." not in label or not reference:
            fail(f"probe {spec} is not CONTROLLER.SIGNAL=PATH")
        controller, _, signal = label.partition(".")
        probes.append((controller, signal, reference))
    if args.find_probes:
        probes += find_probes(sources, args.top)
        if not probes:
            fail("no pulse gate or group root mux found in the netlist")
        for controller in sorted({controller for controller, _, _ in probes}):
            signals = sorted(signal for name, signal, _ in probes if name == controller)
            print(f"capture_sim: {controller}: watching {', '.join(signals)}")

    testbench = os.path.join(work, "capture_tb.sv")
    write_testbench(testbench, args.top, ports, probes, args.captures, args.seed)
    cells = write_cell_models(os.path.join(work, "cells.v"), 0.02)
    if args.simulator == "icarus" and not probes:
        fail("Icarus has no bind; give the clock nets with --probe or --find-probes")
    log = run_simulator(args.simulator, work, [cells] + sources + [testbench],
                        args.threads, args.seed, args.define)

    errors = check(log, controllers, [(controller, signal) for controller, signal, _ in probes],
                   args.tolerance)
    for error in errors[:40]:
        print(f"capture_sim: {error}")
    if errors:
        fail(f"{len(errors)} problems, see {log}")
    print(f"capture_sim: PASS, {args.captures} captures, exactly two pulses each on the same core_clk "
          f"edges in all {controllers} pulse controllers")


if __name__ == "__main__":
    main()
