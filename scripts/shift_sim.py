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
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
LATCH_CELLS = re.compile(r"^(DLL|DHL)")

# Shift clock waveforms in ns: shift_clk[g] rises at g * 1.25 in every 5 ns cycle.
SHIFT_PERIOD = 5.0
SHIFT_OFFSET = 1.25
SETTLE = 20.0
# Scan_in changes and scan_out is sampled this long before each rising edge of shift_clk[0].
SAMPLE_LEAD = SHIFT_OFFSET / 2
# The functional clocks keep running, half periods in ns.
FUNCTIONAL_CLOCKS = (("core_clk", 0.4545), ("apb_clk", 5.0))
FUNCTIONAL_CLOCK_DELAY = 0.0007
# Inputs that set up test mode, clock it or reset it. Every other input is a functional data input
# and takes new random values in every shift cycle.
TEST_INPUTS = ("shift_clk", "scan_in", "scan_en", "test_mode", "capture_start",
               "core_clk", "apb_clk", "core_rst_n", "apb_rst_n")
# The functional inputs change at least this far (ns) from any shift clock edge, where a change
# would race the edge in a zero-delay netlist. Their times end in 0.3 ps, which no clock edge and
# no register output does, so that every toggle at such a time is caused by the inputs.
NOISE_MARGIN = 0.15
NOISE_FRACTION_FS = 300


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


def read_modules(netlists):
    """{module: {instance: (cell, {pin: net})}} of every module in the netlists."""
    modules = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for netlist in netlists:
        with open(netlist) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            if name in modules:
                fail(f"module {name} is defined twice in {netlists}")
            cells = {}
            for cell, inst, pins in instance.findall(body):
                if cell in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                cells[inst.lstrip("\\")] = (cell, dict(connection.findall(pins)))
            modules[name] = cells
    return modules


def scopes_of(modules, top):
    """{scope: module} of top and of every netlist module below it; cells and macros are no scope."""
    scopes = {"dut": top}
    pending = ["dut"]
    while pending:
        scope = pending.pop()
        for inst, (cell, _) in sorted(modules[scopes[scope]].items()):
            if cell in modules:
                if not re.match(r"^[A-Za-z_]\w*$", inst):
                    fail(f"module instance {inst} in {scopes[scope]} needs a simple name")
                scopes[f"{scope}.{inst}"] = cell
                pending.append(f"{scope}.{inst}")
    return scopes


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
        if LATCH_CELLS.match(elements[0]["cell"]):
            fail(f"{path} chain {chain} starts with a latch")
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


def resolve(modules, top, instance):
    """(cell, Verilog path below the bench's dut) of a map instance, 'tile/cell' for a hierarchy."""
    module, path = top, []
    parts = instance.replace("\\", "").split("/")
    for depth, part in enumerate(parts):
        entry = modules.get(module, {}).get(part)
        if entry is None:
            return None, None
        simple = re.match(r"^[A-Za-z_][\w$]*$", part)
        path.append(part if simple else f"\\{part} ")
        if depth < len(parts) - 1:
            module = entry[0]
    return entry[0], ".".join(path)


def check_map_against_netlist(chains, modules, top):
    # Repair may resize a chain element or change its threshold voltage after stitching, so only
    # the function of its cell must agree with the map.
    problems = []
    for chain, entry in sorted(chains.items()):
        for row in entry["elements"]:
            cell, path = resolve(modules, top, row["instance"])
            if cell is None:
                problems.append(f"chain {chain}: {row['instance']} is not in the netlist")
            elif cell_function(cell) != cell_function(row["cell"]):
                problems.append(f"chain {chain}: {row['instance']} is {cell} in the netlist, "
                                f"{row['cell']} in the map")
            row["path"] = path
    return problems


def loose_scan_flops(chains, modules, scopes):
    """Scan flops of the netlist that are on no chain of the map."""
    mapped = {row["path"] for entry in chains.values() for row in entry["elements"]}
    loose = []
    for scope, module in sorted(scopes.items()):
        prefix = scope.partition(".")[2]
        for inst, (cell, _) in modules[module].items():
            if KIT_CELL.search(cell) and cell_function(cell).startswith("SDF"):
                simple = re.match(r"^[A-Za-z_][\w$]*$", inst)
                path = (f"{prefix}." if prefix else "") + (inst if simple else f"\\{inst} ")
                if path not in mapped:
                    loose.append(path)
    return loose


def output_pin(cell):
    function = cell_function(cell)
    if function.startswith(("SDFH", "SDFL")):
        return "QN"
    if LATCH_CELLS.match(function):
        return "Q"
    fail(f"no output pin known for chain element cell {cell}")


# EXPECTED ELEMENT VALUES
def group_clock_high(group, phase):
    """Whether shift_clk[group] is high at phase (ns after a rising edge of shift_clk[0])."""
    return (phase - group * SHIFT_OFFSET) % SHIFT_PERIOD < SHIFT_PERIOD / 2


def expected_elements(entry, pattern, cycle):
    """Value at the output of every chain element when sample `cycle` is taken, after `cycle`
    rising edges of every shift clock: flop f holds scan_in of cycle - 1 - f. A lockup latch passes
    the flop before it while open, and holds that flop's value from one cycle earlier while closed."""
    phase = SHIFT_PERIOD - SAMPLE_LEAD
    values = []
    flop = -1
    for row in entry["elements"]:
        if LATCH_CELLS.match(row["cell"]):
            high = group_clock_high(int(row["group"]), phase)
            is_open = not high if row["cell"].startswith("DLL") else high
            index = cycle - 1 - flop - (0 if is_open else 1)
        else:
            flop += 1
            index = cycle - 1 - flop
        values.append(pattern[index] ^ int(row["inverted_at_output"]) if index >= 0 else None)
    return values


# FUNCTIONAL INPUT CHANGES
def noise_times(cycles, generator):
    """Time of the functional input change in each shift cycle, in fs after its shift_clk[0] edge:
    in a random quarter, clear of the edges and of the scan_in change."""
    times = []
    quarter = int(SHIFT_OFFSET * 1e6)
    margin = int(NOISE_MARGIN * 1e6)
    scan_in_change = int((SHIFT_PERIOD - SAMPLE_LEAD) * 1e6)
    while len(times) < cycles:
        offset = generator.randrange(4) * quarter + generator.randrange(margin, quarter - margin, 1000)
        if abs(offset - scan_in_change) < 50000:
            continue
        times.append(offset + NOISE_FRACTION_FS)
    return times


# TESTBENCH
def write_testbench(path, top, ports, cycles, files, scan_width, functional, snapshots, elements,
                    activity, dump_scopes):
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
    # They start 0.7 ps late, so that none of their edges falls on a shift clock edge or an input
    # change and the activity window keeps their toggles apart.
    lines.append("  // FUNCTIONAL CLOCKS")
    for name, half_period in FUNCTIONAL_CLOCKS:
        if name in ports:
            lines += [f"  initial begin",
                      f"    {name} = 1'b0;",
                      f"    #({FUNCTIONAL_CLOCK_DELAY});",
                      f"    forever #({half_period}) {name} = ~{name};",
                      "  end"]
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
        "  // FUNCTIONAL INPUTS",
        "  // New random values in every shift cycle, at a time that moves from quarter to quarter of",
        "  // the cycle. A chain that they reach through anything but a deselected flop input breaks.",
        f"  logic [31:0] noise_fs [{cycles}];",
        "  integer noise_changes;",
        "  initial begin",
        "    noise_changes = 0;",
        f"    $readmemh(\"{files['noise']}\", noise_fs);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      #({SETTLE} + {SHIFT_PERIOD} * cycle + noise_fs[cycle] / 1.0e6 - $realtime);",
    ]
    for name in functional:
        width = ports[name][1]
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"      {name} = {{{words}}};")
    lines += [
        "      noise_changes++;",
        "    end",
        "  end",
        "",
        "  // PATTERN IN, SAMPLES OUT",
        "  // Both happen between the rising edges of shift_clk[3] and shift_clk[0], so that a chain",
        "  // may begin and end in any group. Sample n shows the chain after n shift cycles.",
        f"  logic [{scan_width - 1}:0] pattern [{cycles}];",
        "  integer samples, snaps;",
        "  initial begin",
        f"    $readmemb(\"{files['pattern']}\", pattern);",
        f"    samples = $fopen(\"{files['samples']}\", \"w\");",
        f"    snaps = $fopen(\"{files['snapshots']}\", \"w\");",
        f"    #({SETTLE} - {SAMPLE_LEAD});",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      $fwrite(samples, \"%b\\n\", scan_out);",
    ]
    if snapshots:
        lines.append(f"      if ({' || '.join(f'cycle == {cycle}' for cycle in snapshots)}) snapshot(cycle);")
    lines += [
        "      scan_in = pattern[cycle];",
        f"      #({SHIFT_PERIOD});",
        "    end",
        "    $fclose(samples);",
        "    $fclose(snaps);",
        "    wait (noise_changes == " + str(cycles) + ");",
        "    $display(\"shift_tb: %0d cycles done, functional inputs changed in %0d\",",
        f"             {cycles}, noise_changes);",
        "    $finish;",
        "  end",
        "",
        "  // EVERY CHAIN ELEMENT, IN MAP ORDER",
        "  task automatic snapshot(input int cycle);",
        "    $fwrite(snaps, \"%0d \", cycle);",
    ]
    for start in range(0, len(elements), 64):
        chunk = ", ".join(f"dut.{reference}" for reference in elements[start:start + 64])
        lines.append(f"    $fwrite(snaps, \"%b\", {{{chunk}}});")
    lines += ["    $fwrite(snaps, \"\\n\");", "  endtask", ""]
    if activity:
        start, stop = activity
        lines += [
            "  // SWITCHING ACTIVITY",
            "  // The nets of the netlist modules (not the cell models' insides) over the window.",
            "  initial begin",
            f"    #({start});",
            f"    $dumpfile(\"{files['vcd']}\");",
        ]
        lines += [f"    $dumpvars(1, {scope});" for scope in dump_scopes]
        lines += [f"    #({stop} - {start});", "    $dumpoff;", "    $dumpflush;", "  end", ""]
    lines.append(f"  {top} dut (")
    connections = [f"    .{name}({name})" for name in sorted(ports)]
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def four_state_hook():
    hook = os.environ.get("FOURSTATE_SIM", os.path.join(ROOT, "tools/fourstate_sim.sh"))
    if not os.access(hook, os.X_OK):
        fail(f"four-state simulator hook {hook} not found or not executable")
    return hook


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
    elif simulator == "fourstate":
        # The four-state simulator builds and runs in one call of its hook in tools/.
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("".join(f"{source}\n" for source in sources))
        build = None
        run = [four_state_hook(), file_list, "shift_tb", str(seed), str(threads)]
    else:
        image = os.path.join(work, "shift_tb.vvp")
        build = ["iverilog", "-g2012", "-s", "shift_tb", "-o", image] + sources
        run = ["vvp", "-n", image]
    with open(build_log, "w") as handle:
        if build and subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"{simulator} build failed, see {build_log}")
    with open(log, "w") as handle:
        if subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"simulation failed, see {log}")
    return log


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


def read_snapshots(path, count):
    snapshots = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                snapshots[int(words[0])] = words[1]
    for cycle, bits in snapshots.items():
        if len(bits) != count:
            fail(f"{path}: snapshot of cycle {cycle} has {len(bits)} bits, {count} expected")
    return snapshots


def check_elements(entry, offset, pattern, snapshots):
    """Chain elements whose output differs from the map in any snapshot: [(position, text)]."""
    wrong = []
    expected = {cycle: expected_elements(entry, pattern, cycle) for cycle in snapshots}
    for position, row in enumerate(entry["elements"]):
        seen, wanted = "", ""
        for cycle, bits in sorted(snapshots.items()):
            value = expected[cycle][position]
            if value is None:
                continue
            seen += bits[offset + position]
            wanted += str(value)
        if seen != wanted:
            wrong.append((position, f"{row['instance']} ({row['cell']}, group {row['group']}) "
                                    f"shows {seen}, map expects {wanted}"))
    return wrong


# SWITCHING ACTIVITY
def vcd_value(text, width):
    if len(text) < width:
        fill = text[0] if text[0] in "xXzZ" else "0"
        text = fill * (width - len(text)) + text
    return text[-width:].lower()


def endpoint_pins(modules, scopes, macro_ports):
    """{scope: {net: [(instance, cell, pin)]}} of the inputs of registers, latches, clock gates and
    macros, and the output ports of the top, which a functional input change may reach."""
    result = {}
    for scope, module in scopes.items():
        nets = {}
        for inst, (cell, pins) in modules[module].items():
            if cell in modules:
                continue
            if KIT_CELL.search(cell):
                function = cell_function(cell)
                if not function.startswith(("SDF", "DFF", "DLL", "DHL", "ICG", "ASYNC")):
                    continue
                inputs = [pin for pin in pins if pin not in ("Q", "QN", "GCLK")]
            else:
                ports = macro_ports.get(cell)
                inputs = [pin for pin in pins if not ports or ports.get(pin, ("input",))[0] != "output"]
            for pin in inputs:
                nets.setdefault(pins[pin], []).append((inst, cell, pin))
        result[scope] = nets
    return result


def classify_endpoint(cell, pin, values_of):
    """(allowed, label) of a pin that a functional input change toggled."""
    function = cell_function(cell) if KIT_CELL.search(cell) else cell
    if function.startswith("SDF") and pin == "D":
        enable = values_of("SE")
        return enable == "1", f"D of a scan flop with SE {enable}"
    if function.startswith("ICG") and pin == "ENA":
        enable = values_of("SE")
        return enable == "1", f"ENA of a clock gate with SE {enable}"
    kind = ("scan flop" if function.startswith("SDF") else "flop" if function.startswith(("DFF", "ASYNC"))
            else "latch" if LATCH_CELLS.match(function) else "clock gate" if function.startswith("ICG")
            else f"macro {cell}")
    return False, f"{pin} of a {kind}"


def read_activity(vcd, window, input_times, scopes, modules, top_ports, macro_ports):
    """Toggles per quarter of the shift cycle inside window (start, stop in ns), split by cause, and
    the register, latch and clock gate inputs that the functional input changes reached."""
    scope_stack = []
    codes = {}      # code -> width
    names = {}      # (scope, net) -> (code, bit index in the value string)
    per_code = {}   # code -> [(scope, net) per character of the value string]
    units = None
    with open(vcd) as handle:
        pending = ""
        for line in handle:
            pending += " " + line
            if "$end" not in line:
                continue
            words = pending.split()
            pending = ""
            if not words:
                continue
            if words[0] == "$timescale":
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
                factor = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                units = round(1 / (int(match.group(1)) * factor))
            elif words[0] == "$scope":
                scope_stack.append(words[2])
            elif words[0] == "$upscope":
                scope_stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                scope = ".".join(scope_stack[1:])
                if scope not in scopes:
                    continue
                bits = [None] * width
                if len(words) > 6 and words[5].startswith("["):
                    match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) is not None else msb
                    step = -1 if msb >= lsb else 1
                    for index in range(width):
                        bits[index] = (scope, f"{name}[{msb + step * index}]")
                else:
                    bits[0] = (scope, name)
                codes[code] = width
                existing = per_code.setdefault(code, bits)
                for index, key in enumerate(bits):
                    names.setdefault(key, (code, index))
                    if existing is not bits and existing[index] is None:
                        existing[index] = key
            elif words[0] == "$enddefinitions":
                break
        if units is None:
            fail(f"{vcd}: no timescale")
        period = round(SHIFT_PERIOD * units)
        offset = round(SHIFT_OFFSET * units)
        settle = round(SETTLE * units)
        clock_to_output = round(window[2] * units)
        start, stop = round(window[0] * units), round(window[1] * units)
        # Shift activity happens at the shift clock edges, one register delay after them, and when
        # the tester drives scan_in.
        shift_phases = {round((SHIFT_PERIOD - SAMPLE_LEAD) * units)}
        for group in range(4):
            shift_phases |= {group * offset, group * offset + clock_to_output}
        inputs = {round(time * units) for time in input_times}

        values = {}
        counts = {"shift": [0] * 4, "inputs": [0] * 4, "other": [0] * 4}
        x_changes = 0
        reached = {}
        input_nets = 0
        endpoints = endpoint_pins(modules, scopes, macro_ports)

        def value_of(scope, net):
            found = names.get((scope, net))
            return values[found[0]][found[1]] if found and found[0] in values else "?"

        def flush(time, changes):
            nonlocal x_changes, input_nets
            inside = start <= time < stop
            phase = (time - settle) % period
            quarter = min(3, phase // offset)
            cause = "shift" if phase in shift_phases else "inputs" if time in inputs else "other"
            toggled = []
            for code, new in changes.items():
                old = values.get(code)
                values[code] = new
                if old is None or old == new or not inside:
                    continue
                for index, (before, after) in enumerate(zip(old, new)):
                    if before == after:
                        continue
                    if before in "01" and after in "01":
                        counts[cause][quarter] += 1
                        if cause == "inputs":
                            toggled.append((code, index))
                    else:
                        x_changes += 1
            for code, index in toggled:
                key = per_code[code][index]
                if key is None:
                    continue
                scope, net = key
                input_nets += 1
                port = top_ports.get(net.split("[")[0]) if scope == "dut" else None
                if port and port[0] == "output":
                    reached.setdefault("output port (allowed)", set()).add(f"{scope}.{net}")
                for inst, cell, pin in endpoints[scope].get(net, []):
                    connections = modules[scopes[scope]][inst][1]
                    allowed, label = classify_endpoint(
                        cell, pin, lambda other: value_of(scope, connections.get(other, "")))
                    label += " (allowed)" if allowed else " (NOT ALLOWED)"
                    reached.setdefault(label, set()).add(f"{scope}.{inst}")

        time = None
        changes = {}
        for line in handle:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                if time is not None:
                    flush(time, changes)
                    if time >= stop:
                        break
                time = int(line[1:])
                changes = {}
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in codes:
                    changes[code] = head.lower()
            elif head in "bB":
                text, code = line[1:].split()
                if code in codes:
                    changes[code] = vcd_value(text, codes[code])
        else:
            if time is not None:
                flush(time, changes)
    return counts, x_changes, reached, input_nets


def report_activity(level, counts, x_changes, reached, input_nets, window_cycles, first_cycle, table):
    shift_total = sum(counts["shift"]) or 1
    rows = []
    for quarter in range(4):
        rows.append({
            "level": level,
            "quarter": quarter,
            "from_ns": f"{quarter * SHIFT_OFFSET:.2f}",
            "to_ns": f"{(quarter + 1) * SHIFT_OFFSET:.2f}",
            "opened_by": f"shift_clk[{quarter}] rise",
            "cycles": window_cycles,
            "shift_toggles": counts["shift"][quarter],
            "shift_toggles_per_cycle": round(counts["shift"][quarter] / window_cycles),
            "shift_share": f"{counts['shift'][quarter] / shift_total:.3f}",
            "input_toggles": counts["inputs"][quarter],
            "other_toggles": counts["other"][quarter],
        })
        print(f"shift_sim: activity quarter {quarter} ({quarter * SHIFT_OFFSET:.2f} to "
              f"{(quarter + 1) * SHIFT_OFFSET:.2f} ns after shift_clk[0] rises): "
              f"{counts['shift'][quarter]} shift toggles ({rows[-1]['shift_toggles_per_cycle']} per cycle, "
              f"{rows[-1]['shift_share']} of the cycle), {counts['inputs'][quarter]} from input changes, "
              f"{counts['other'][quarter]} other")
    busiest = max(range(4), key=lambda quarter: counts["shift"][quarter])
    print(f"shift_sim: busiest quarter of the shift cycle: quarter {busiest}, from shift_clk[{busiest}] "
          f"rising to shift_clk[{(busiest + 1) % 4}] rising ({busiest * SHIFT_OFFSET:.2f} to "
          f"{(busiest + 1) * SHIFT_OFFSET:.2f} ns), {counts['shift'][busiest]} toggles over "
          f"{window_cycles} cycles ({rows[busiest]['shift_toggles_per_cycle']} per cycle), "
          f"shift cycles {first_cycle} to {first_cycle + window_cycles - 1}")
    if x_changes:
        print(f"shift_sim: {x_changes} changes to or from X or Z in the activity window")
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"shift_sim: activity table in {table}")
    problems = []
    reach_table = os.path.join(os.path.dirname(table), "input_reach.tsv")
    with open(reach_table, "w") as handle:
        handle.write("endpoint\tcount\tinstances\n")
        for label, where in sorted(reached.items()):
            handle.write(f"{label}\t{len(where)}\t{' '.join(sorted(where))}\n")
    for label, where in sorted(reached.items()):
        print(f"shift_sim: input changes in the window reached {len(where)} {label}, "
              f"such as {sorted(where)[0]}")
        if "NOT ALLOWED" in label:
            problems.append(f"functional input changes reached {label}: {', '.join(sorted(where)[:5])}")
    print(f"shift_sim: what the input changes reached, in {reach_table}")
    print(f"shift_sim: input changes in the window toggled {input_nets} net bits")
    if input_nets == 0:
        problems.append("the functional input changes toggled no net in the activity window")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation with staggered shift clocks.")
    parser.add_argument("--top", default="posm_tile")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level Verilog netlist (repeat for a hierarchy, top first)")
    parser.add_argument("--def", dest="def_file",
                        help="placed or routed DEF to write the netlist from")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for --def")
    parser.add_argument("--map", action="append", default=[],
                        help="scan map, FILE or FILE@N where N is added to its chain numbers; "
                             "instances below a module instance are written INSTANCE/NAME")
    parser.add_argument("--model", action="append", default=[],
                        help="behavioural model of a macro in the netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/testmode/shift"))
    parser.add_argument("--simulator", choices=("fourstate", "icarus", "verilator"), default="fourstate",
                        help="fourstate: the four-state simulator of tools/fourstate_sim.sh, which runs "
                             "the tile in under a minute and the top in about three; Icarus takes about six "
                             "times as long, and Verilator needs half an hour to build the tile alone")
    parser.add_argument("--extra-cycles", type=int, default=128,
                        help="shift cycles beyond the longest chain, the bits compared per chain")
    parser.add_argument("--snapshots", type=int, default=16,
                        help="samples at which every chain element is read and held to the map")
    parser.add_argument("--activity-cycles", type=int, default=32,
                        help="shift cycles in the middle of the shift whose toggles are counted per "
                             "quarter (0: none)")
    parser.add_argument("--keep-dump", action="store_true", help="keep the activity window's VCD")
    parser.add_argument("--level", help="name of the level in the activity table (default: --top)")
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

    modules = read_modules(netlists)
    if args.top not in modules:
        fail(f"module {args.top} not found in {netlists}")
    scopes = scopes_of(modules, args.top)
    problems = check_map_against_netlist(chains, modules, args.top)
    if problems:
        for problem in problems[:20]:
            print(f"shift_sim: {problem}", file=sys.stderr)
        fail(f"{len(problems)} map entries do not match the netlist")
    loose = loose_scan_flops(chains, modules, scopes)
    functional = sorted(name for name, (direction, _) in ports.items()
                        if direction == "input" and name not in TEST_INPUTS)
    macro_ports = {}
    for model in models:
        for cell in {cell for cells in modules.values() for cell, _ in cells.values()}:
            if not KIT_CELL.search(cell) and cell not in modules and cell not in macro_ports:
                found = read_ports(model, cell)
                if found:
                    macro_ports[cell] = found

    # STIMULUS AND TESTBENCH
    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + args.extra_cycles + 1
    generator = random.Random(args.seed)
    patterns = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    noise = noise_times(cycles, generator)
    files = {name: os.path.join(work, file) for name, file in (
        ("pattern", "pattern.mem"), ("noise", "noise.mem"), ("samples", "samples.txt"),
        ("snapshots", "snapshots.txt"), ("vcd", "activity.vcd"))}
    with open(files["pattern"], "w") as handle:
        for cycle in range(cycles):
            bits = [str(patterns.get(index, [0] * cycles)[cycle]) for index in reversed(range(scan_width))]
            handle.write("".join(bits) + "\n")
    with open(files["noise"], "w") as handle:
        handle.write("".join(f"{offset:x}\n" for offset in noise))
    for name in ("samples", "snapshots", "vcd"):
        if os.path.exists(files[name]):
            os.remove(files[name])

    # Snapshots spread over the cycles in which every element holds pattern bits.
    first = longest + 2
    count = max(0, min(args.snapshots, cycles - first))
    snapshots = sorted({first + (cycles - 1 - first) * index // max(1, count - 1) for index in range(count)})
    elements, offsets = [], {}
    for chain in range(scan_width):
        offsets[chain] = len(elements)
        elements += [f"{row['path']} .{output_pin(row['cell'])}" for row in chains[chain]["elements"]]

    activity = None
    window_cycles = args.activity_cycles
    if args.simulator == "verilator" and window_cycles:
        # Verilator's trace of a gate netlist leaves out most nets: the tile showed 548 toggles per
        # cycle in quarter 0 against 6,787 in both four-state simulators.
        print("shift_sim: no activity window and no check of what the functional inputs reach with "
              "Verilator, whose trace of the netlist misses most nets")
        window_cycles = 0
    # The window lies in the middle of the cycles in which every element holds pattern bits, where
    # the shift is as busy as in a tester's shift, which unloads one pattern while it loads the next.
    first_window_cycle = first + max(0, (cycles - first - window_cycles) // 2)
    if window_cycles > cycles - first:
        fail(f"--activity-cycles {window_cycles} is more than the {cycles - first} cycles after the load")
    window = None
    if window_cycles > 0:
        window_start = SETTLE + SHIFT_PERIOD * first_window_cycle
        window_stop = window_start + SHIFT_PERIOD * window_cycles
        # The dump opens in the quiet part of the quarter before the window, and closes after it.
        activity = (round(window_start - SHIFT_OFFSET + NOISE_MARGIN - 0.05, 4), round(window_stop + 0.05, 4))
        window = (window_start, window_stop, args.clock_to_output)
    dump_scopes = sorted(scopes)
    testbench = os.path.join(work, "shift_tb.sv")
    write_testbench(testbench, args.top, ports, cycles, files, scan_width, functional, snapshots,
                    elements, activity, dump_scopes)
    cells = write_cell_models(os.path.join(work, "cells.v"), args.clock_to_output)
    bits = sum(ports[name][1] for name in functional)
    print(f"shift_sim: {args.top}: {len(chains)} chains, {sum(len(e['elements']) for e in chains.values())} "
          f"elements, {cycles} shift cycles; functional inputs with new random values in every cycle: "
          f"{', '.join(functional)} ({bits} bits)")

    # SIMULATION
    log = run_simulator(args.simulator, work, [cells] + models + netlists + [testbench],
                        args.threads, args.seed)
    if not os.path.isfile(files["samples"]):
        fail("the simulation wrote no samples")
    with open(files["samples"]) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != scan_width for row in rows):
        fail(f"{files['samples']}: {len(rows)} samples of {cycles} expected")
    with open(log) as handle:
        done = re.search(r"functional inputs changed in (\d+)", handle.read())
    if not done or int(done.group(1)) != cycles:
        fail(f"the functional inputs did not change in every shift cycle, see {log}")
    snaps = read_snapshots(files["snapshots"], len(elements))
    if sorted(snaps) != snapshots:
        fail(f"{files['snapshots']}: snapshots of cycles {sorted(snaps)}, {snapshots} expected")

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
        wrong = check_elements(entry, offsets[chain], patterns[chain], snaps)
        if errors == 0 and not wrong:
            print(f"chain {chain:2d}: PASS  length {length}, "
                  f"{'inverting' if inverted else 'non-inverting'}, {compared} bits compared at scan_out, "
                  f"all {len(entry['elements'])} elements as mapped in {len(snaps)} snapshots")
            continue
        failed += 1
        if errors:
            seen = find_length(stream, patterns[chain], cycles - 32)
            if seen:
                found = f"scan_out follows scan_in after {seen[0]} cycles, " \
                        f"{'inverted' if seen[1] else 'not inverted'}"
            else:
                found = "scan_out does not follow scan_in at any length"
            print(f"chain {chain:2d}: FAIL  map length {length}, "
                  f"{'inverting' if inverted else 'non-inverting'}, {errors} of {compared} bits wrong; "
                  f"{found}")
        else:
            print(f"chain {chain:2d}: FAIL  scan_out right (length {length}), "
                  f"but elements differ from the map")
        if wrong:
            print(f"chain {chain:2d}:       {len(wrong)} of {len(entry['elements'])} elements differ from "
                  f"the map, the first at position {wrong[0][0]}:")
            for position, text in wrong[:4]:
                print(f"chain {chain:2d}:         position {position}: {text}")

    print(f"shift_sim: {scan_width - failed} of {scan_width} chains passed "
          f"({args.simulator}, {cycles} shift cycles, netlist {os.path.basename(netlists[0])})")

    # ACTIVITY AND THE REACH OF THE FUNCTIONAL INPUTS
    problems = []
    if loose:
        problems.append(f"{len(loose)} scan flops of the netlist are on no chain of the map, "
                        f"such as dut.{loose[0]}")
    if window:
        if not os.path.isfile(files["vcd"]):
            fail("the simulation wrote no activity dump")
        input_times = [SETTLE + SHIFT_PERIOD * cycle + noise[cycle] / 1e6 for cycle in range(cycles)]
        counts, x_changes, reached, input_nets = read_activity(
            files["vcd"], window, input_times, scopes, modules, ports, macro_ports)
        problems += report_activity(args.level or args.top, counts, x_changes, reached, input_nets,
                                   window_cycles, first_window_cycle,
                                   os.path.join(work, "shift_activity.tsv"))
        if not args.keep_dump:
            os.remove(files["vcd"])
    for problem in problems:
        print(f"shift_sim: {problem}")
    if not failed and not problems:
        print(f"shift_sim: functional inputs ({bits} bits) took new random values in all {cycles} shift "
              f"cycles and every chain still shifted as mapped: in shift mode they reach only deselected "
              f"flop inputs" + (" (in the activity window: only D pins of scan flops with SE at 1, "
                               "enables of open clock gates and output ports)" if window else ""))
    sys.exit(1 if failed or problems else 0)


if __name__ == "__main__":
    main()
