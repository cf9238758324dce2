#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = [os.path.join(FLOW_HOME, "platforms/asap7/lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
            for vt in ("R", "L", "SL")]
GROUPS = 4
MAP_COLUMNS = ["chain", "position", "group", "instance", "cell", "inverts", "inverted_at_output"]

# Cell classes, as the scan scripts name them
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LOCKUP_NAME = re.compile(r"(^|/)scan_lockup_chain\d+_group(\d+)$")

# The stitch keeps a synchronizer stage (by name) off the end of every group's segment, and a flop on
# an APB root off the end of the chain.
SYNC_NAME = re.compile(r"sync|meta")
APB_ROOT_NAME = "u_apb_mux"

# UNSCANNED REGISTERS
# A register may stay off the chains only when no shift clock reaches its clock pin and it belongs
# to one of these units, which the RTL keeps on the raw clocks. The pattern is matched against the
# instance name below its partition.
UNSCANNED = [
    (re.compile(r"^u_(core|apb)_reset\."), "reset synchronizer"),
    (re.compile(r"^u_(core|apb)_link_reset\."), "link reset of the APB bridge"),
    (re.compile(r"^u_clock_ctrl\."), "capture pulse controller"),
    (re.compile(r"^(u_capture_sync\.|capture_stage\d)"), "capture_start synchronizer and stages"),
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/"
                   r"|[()\[\]{},.;:=]|\S", re.S)
PUNCTUATION = set("()[]{},.;:=")
PORT = ""


class Failure(Exception):
    pass


def function_of(cell):
    return re.sub(r"x[\dp]+[A-Za-z]*_ASAP7_75t_[A-Z]+$", "", cell)


def layout_name(name):
    """Instance name as the layout tool spells it in DEF and in the scan maps."""
    return name.replace("[", "\\[").replace("]", "\\]")


# CELL PINS
def read_lef_pins(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"cell LEF not found: {path}")
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            pin_lines = re.findall(r"^\s*PIN\s+(\S+)\s.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S)
            for pin, direction in pin_lines:
                pins[pin] = direction.lower()
            directions[macro] = pins
    if not directions:
        raise Failure("no cells in the kit LEFs")
    return directions


# VERILOG NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # port names in header order
        self.directions = {}            # port name: input, output or inout
        self.ranges = {}                # bus name: (msb, lsb)
        self.instances = []             # (cell, name, [(pin, bits)])
        self.assigns = []               # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif re.fullmatch(r"[0-9a-f]+", digits):
        text = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b")
    else:
        raise ValueError(token)
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in text]


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise Failure(f"netlist not found: {path}")
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0

    def line_of(index):
        count = -1
        for match in TOKEN.finditer(text):
            if match.group().startswith(("//", "/*")):
                continue
            count += 1
            if count == index:
                return text.count("\n", 0, match.start()) + 1
        return text.count("\n") + 1

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def fail(message):
        raise Failure(f"{path}:{line_of(min(position, len(tokens) - 1))}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected, '{token}' found")
        position += 1
        return token

    def name():
        token = take()
        if token[0] == "\\":
            return token[1:]
        if token in PUNCTUATION or not re.match(r"[A-Za-z_]", token):
            fail(f"name expected, '{token}' found")
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"number expected, '{token}' found")
        return int(token)

    def expression(module):
        token = peek()
        if token == "{":
            take("{")
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        if "'" in token:
            take()
            try:
                return constant_bits(token)
            except (ValueError, KeyError):
                fail(f"constant '{token}' not understood")
        signal = name()
        if peek() != "[":
            return module.bits(signal)
        take("[")
        first = number()
        if peek() == ":":
            take(":")
            last = number()
            take("]")
            step = -1 if first >= last else 1
            return [f"{signal}[{index}]" for index in range(first, last + step, step)]
        take("]")
        return [f"{signal}[{first}]"]

    def declaration(module, kind):
        bus = None
        if peek() == "[":
            take("[")
            msb = number()
            take(":")
            lsb = number()
            take("]")
            bus = (msb, lsb)
        while True:
            signal = name()
            if bus:
                module.ranges[signal] = bus
            if kind != "wire":
                module.directions[signal] = kind
            token = take()
            if token == ";":
                break
            if token != ",":
                fail(f"',' or ';' expected, '{token}' found")

    module = None
    while position < len(tokens):
        keyword = peek()
        if module is None:
            take("module")
            module = Module(name())
            if module.name in modules:
                fail(f"module {module.name} is defined twice")
            if peek() == "(":
                take("(")
                while peek() != ")":
                    module.ports.append(name())
                    if peek() == ",":
                        take(",")
                take(")")
            take(";")
        elif keyword == "endmodule":
            take()
            missing = [port for port in module.ports if port not in module.directions]
            if missing:
                fail(f"ports of {module.name} without direction: {' '.join(missing[:5])}")
            modules[module.name] = module
            module = None
        elif keyword in ("input", "output", "inout", "wire"):
            take()
            declaration(module, keyword)
        elif keyword == "assign":
            take()
            lhs = expression(module)
            take("=")
            rhs = expression(module)
            take(";")
            if len(lhs) != len(rhs):
                fail(f"assign of {len(rhs)} bits to {len(lhs)}")
            module.assigns.append((lhs, rhs))
        else:
            cell = name()
            instance = name()
            take("(")
            connections = []
            while peek() != ")":
                take(".")
                pin = name()
                take("(")
                bits = [] if peek() == ")" else expression(module)
                take(")")
                connections.append((pin, bits))
                if peek() == ",":
                    take(",")
                elif peek() != ")":
                    fail(f"',' or ')' expected, '{peek()}' found")
            take(")")
            take(";")
            module.instances.append((cell, instance, connections))
    if module is not None:
        fail(f"module {module.name} has no endmodule")


# FLAT DESIGN
class Design:
    """The top with every netlist module below it flattened, instance names joined by '/'."""

    def __init__(self, modules, top, cell_pins):
        if top not in modules:
            raise Failure(f"module {top} not in the netlists")
        self.top = modules[top]
        self.cells = {}         # instance: cell
        self.pins = {}          # instance: {pin: net}
        self.drivers = {}       # net: (instance, pin), or (PORT, port bit) for a top input
        self.loads = {}         # net: [(instance, pin)]
        self.output_pins = {}   # cell: [output pins]
        self.black_boxes = {}   # instance: cell
        self.alias = {}
        self._cell_pins = cell_pins
        self._modules = modules
        self._bind(self.top, "")
        self._place(self.top, "")
        for port in self.top.ports:
            if self.top.directions[port] == "input":
                for bit in self.top.bits(port):
                    self._drive(self.net(bit), (PORT, bit))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first.startswith("1'b"):
            first, second = second, first
        if first.startswith("1'b") and first != second:
            raise Failure(f"constants {first} and {second} joined")
        if first != second:
            self.alias[first] = second

    def _bind(self, module, prefix):
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self._join(prefix + left, right if right.startswith("1'b") else prefix + right)
        for cell, name, connections in module.instances:
            child = self._modules.get(cell)
            if child is None:
                continue
            inner = f"{prefix}{name}/"
            for pin, bits in connections:
                if pin not in child.directions:
                    raise Failure(f"{prefix}{name}: {cell} has no port {pin}")
                ports = child.bits(pin)
                if bits and len(bits) != len(ports):
                    raise Failure(f"{prefix}{name}: port {pin} of {len(ports)} bits gets {len(bits)}")
                for port_bit, bit in zip(ports, bits):
                    self._join(inner + port_bit, bit if bit.startswith("1'b") else prefix + bit)
            self._bind(child, inner)

    def _drive(self, net, driver):
        if net in self.drivers:
            raise Failure(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def _place(self, module, prefix):
        for cell, name, connections in module.instances:
            child = self._modules.get(cell)
            if child is not None:
                self._place(child, f"{prefix}{name}/")
                continue
            instance = prefix + name
            directions = self._cell_pins.get(cell)
            pins = {}
            for pin, bits in connections:
                if not bits:
                    continue
                if len(bits) != 1:
                    raise Failure(f"{instance}: pin {pin} of {cell} gets {len(bits)} bits")
                bit = bits[0]
                net = bit if bit.startswith("1'b") else self.net(prefix + bit)
                pins[pin] = net
                if directions is None:
                    continue
                direction = directions.get(pin)
                if direction is None:
                    raise Failure(f"{instance}: {cell} has no pin {pin}")
                if direction == "output":
                    self._drive(net, (instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if directions is None:
                self.black_boxes[instance] = cell
            elif cell not in self.output_pins:
                self.output_pins[cell] = [pin for pin, kind in directions.items() if kind == "output"]
            self.cells[instance] = cell
            self.pins[instance] = pins

    def trace_back(self, net):
        """Source of net through buffers and inverters, and the number of inverters passed."""
        inversions = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == PORT:
                return driver, inversions
            function = function_of(self.cells[driver[0]])
            if not (BUFFER.match(function) or INVERTER.match(function)):
                return driver, inversions
            if "A" not in self.pins[driver[0]]:
                return driver, inversions
            inversions += 1 if INVERTER.match(function) else 0
            net = self.pins[driver[0]]["A"]


# SHIFT CLOCKS
# Taken from the netlist, not from the stitch rule. A forward walk from each shift_clk port through
# every cell but registers and black boxes reaches the clock pins of its group.
def shift_groups(design):
    groups = {}
    for group in range(GROUPS):
        port = f"shift_clk[{group}]"
        if design.top.directions.get("shift_clk") != "input" or port not in design.top.bits("shift_clk"):
            raise Failure(f"port {port} missing")
        start = design.net(port)
        pending = [start]
        seen = {start}
        while pending:
            net = pending.pop()
            for instance, pin in design.loads.get(net, ()):
                cell = design.cells[instance]
                if REGISTER.match(function_of(cell)):
                    if pin == "CLK":
                        if groups.get(instance, group) != group:
                            raise Failure(f"{instance} is reached from shift_clk[{groups[instance]}] "
                                          f"and shift_clk[{group}]")
                        groups[instance] = group
                    continue
                for output in design.output_pins[cell]:
                    following = design.pins[instance].get(output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        pending.append(following)
    return groups


# SCAN MAP
def read_map(path):
    if not os.path.isfile(path):
        raise Failure(f"scan map not found: {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(MAP_COLUMNS) - set(rows[0]):
        raise Failure(f"{path} is not a scan map (columns {' '.join(MAP_COLUMNS)})")
    chains = {}
    for number, row in enumerate(rows, 2):
        try:
            entry = {column: int(row[column]) for column in
                     ("chain", "position", "group", "inverts", "inverted_at_output")}
        except (TypeError, ValueError):
            raise Failure(f"{path}:{number}: row not understood")
        entry["instance"] = row["instance"]
        entry["cell"] = row["cell"]
        entry["name"] = row["instance"].replace("\\", "")
        chains.setdefault(entry["chain"], []).append(entry)
    for chain, elements in chains.items():
        elements.sort(key=lambda entry: entry["position"])
        if [entry["position"] for entry in elements] != list(range(len(elements))):
            raise Failure(f"{path}: positions of chain {chain} are not 0 to {len(elements) - 1}")
    return chains


# CHAIN CHECKS
def element_pins(design, instance):
    """(scan input pin, output pin, inverts) of a chain element, or None for any other cell."""
    function = function_of(design.cells[instance])
    if SCAN_FLOP.match(function):
        outputs = design.output_pins[design.cells[instance]]
        return "SI", outputs[0], 1 if outputs[0] == "QN" else 0
    if LATCH.match(function):
        return "D", "Q", 0
    return None


def on_apb_root(design, instance):
    net = design.pins[instance].get("CLK")
    while net is not None:
        driver = design.drivers.get(net)
        if driver is None or driver[0] == PORT:
            return False
        if APB_ROOT_NAME in driver[0]:
            return True
        function = function_of(design.cells[driver[0]])
        if not (BUFFER.match(function) or INVERTER.match(function)):
            return False
        net = design.pins[driver[0]].get("A")
    return False


def trace_chain(design, chain):
    """Elements from scan_in[chain] to scan_out[chain] in shift order, with the running inversion at
    each element's output and at the port."""
    scan_out = f"scan_out[{chain}]"
    if scan_out not in design.top.bits("scan_out"):
        raise Failure(f"port {scan_out} missing")
    net = design.net(scan_out)
    found = []
    path_inversions = []
    while True:
        driver, inversions = design.trace_back(net)
        path_inversions.append(inversions)
        if driver is None:
            raise Failure(f"chain {chain}: net {net} has no driver, after {len(found)} elements "
                          f"traced back from {scan_out}")
        if driver[0] == PORT:
            if driver[1] != f"scan_in[{chain}]":
                raise Failure(f"chain {chain} starts at port {driver[1]}")
            break
        instance, pin = driver
        pins = element_pins(design, instance)
        if pins is None or pin != pins[1]:
            raise Failure(f"chain {chain}: {instance} ({design.cells[instance]}) pin {pin} sits in the "
                          f"chain, {len(found)} elements from {scan_out}")
        if len(found) > 100000:
            raise Failure(f"chain {chain}: loop through {instance}")
        found.append(instance)
        net = design.pins[instance].get(pins[0])
        if net is None:
            raise Failure(f"chain {chain}: {instance} has no {pins[0]} connection")
    found.reverse()
    path_inversions.reverse()

    # Running inversion at each element output, then at scan_out
    parity = path_inversions[0] % 2
    running = []
    for instance, inversions in zip(found, path_inversions[1:]):
        parity ^= element_pins(design, instance)[2]
        running.append(parity)
        parity ^= inversions % 2
    return found, running, parity


def check_chain(design, groups, chain, elements, problems):
    def problem(message):
        problems.append(f"chain {chain}: {message}")

    # Map against netlist cells
    resized = 0
    for entry in elements:
        cell = design.cells.get(entry["name"])
        if cell is None:
            problem(f"position {entry['position']}: {entry['instance']} is not in the netlist")
            continue
        if function_of(cell) != function_of(entry["cell"]):
            problem(f"position {entry['position']}: {entry['instance']} is {cell} in the netlist, "
                    f"{entry['cell']} in the map")
        elif cell != entry["cell"]:
            resized += 1
        entry["netlist_cell"] = cell

    # Order
    try:
        found, running, inverted = trace_chain(design, chain)
    except Failure as error:
        problems.append(str(error))
        return None
    names = [entry["name"] for entry in elements]
    if found != names:
        for position, (netlist_name, map_name) in enumerate(zip(found + [None] * len(names), names)):
            if netlist_name != map_name:
                problem(f"position {position}: the netlist has {netlist_name or 'the end of the chain'}, "
                        f"the map {map_name}")
                break
        else:
            problem(f"the netlist has {len(found)} elements, the map {len(names)}")
        return None

    # Groups, shift clocks and lockup latches
    previous = None
    for entry, parity in zip(elements, running):
        instance = entry["name"]
        group = groups.get(instance)
        kind = "lockup_latch" if LATCH.match(function_of(entry["netlist_cell"])) else "flop"
        entry["kind"] = kind
        entry["netlist_group"] = group
        entry["netlist_inverts"] = element_pins(design, instance)[2]
        where = f"position {entry['position']} ({entry['instance']})"
        if group is None:
            problem(f"{where}: no shift clock reaches its clock pin")
        elif group != entry["group"]:
            problem(f"{where}: clocked from shift_clk[{group}], the map gives group {entry['group']}")
        if entry["netlist_inverts"] != entry["inverts"]:
            problem(f"{where}: inverts {entry['netlist_inverts']} in the netlist, "
                    f"{entry['inverts']} in the map")
        if parity != entry["inverted_at_output"]:
            problem(f"{where}: inversion at its output is {parity} in the netlist, "
                    f"{entry['inverted_at_output']} in the map")
        if kind == "lockup_latch":
            named = LOCKUP_NAME.search(instance)
            if not named or int(named.group(2)) != entry["group"]:
                problem(f"{where}: a latch that is not this group's lockup latch")
            if previous is None or previous["kind"] != "flop" or previous["group"] != entry["group"]:
                problem(f"{where}: lockup latch not after a flop of its own group")
        elif previous is not None and previous["group"] != entry["group"]:
            if entry["group"] != previous["group"] + 1:
                problem(f"{where}: group {previous['group']} is followed by group {entry['group']}")
            if previous["kind"] != "lockup_latch":
                problem(f"{where}: no lockup latch after group {previous['group']}")
        elif previous is not None and previous["kind"] == "lockup_latch":
            problem(f"{where}: lockup latch inside group {entry['group']}")
        previous = entry
    if elements[0]["kind"] != "flop" or elements[-1]["kind"] != "flop":
        problem("begins or ends on a latch")

    # Segment ends
    flops = [entry for entry in elements if entry["kind"] == "flop"]
    for entry, following in zip(flops, flops[1:] + [None]):
        if following is None or following["group"] != entry["group"]:
            if SYNC_NAME.search(entry["instance"].rsplit("/", 1)[-1]):
                problem(f"the segment of group {entry['group']} ends on synchronizer stage "
                        f"{entry['instance']}")
    if flops and on_apb_root(design, flops[-1]["name"]):
        problem(f"ends on {flops[-1]['instance']}, which is clocked from an APB root")

    return {
        "flops": len(flops),
        "latches": len(elements) - len(flops),
        "groups": sorted({entry["group"] for entry in elements}),
        "inverted": inverted,
        "resized": resized,
    }


def clock_source(design, instance):
    net = design.pins[instance].get("CLK")
    if net is None:
        return "none"
    driver, _ = design.trace_back(net)
    if driver is None:
        return "undriven"
    if driver[0] == PORT:
        return driver[1]
    return f"{layout_name(driver[0])}/{driver[1]}"


# MAIN
def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="Scan chain and stagger group map of a routed netlist.")
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()
    top = f"posm_{arguments.level}"
    name = f"chain_map {arguments.level}"

    try:
        cell_pins = read_lef_pins(KIT_LEFS)
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        design = Design(modules, top, cell_pins)
        chains = read_map(arguments.scan_map)
        groups = shift_groups(design)
        parsed = time.time() - started

        problems = []
        results = {}
        for chain in sorted(chains):
            result = check_chain(design, groups, chain, chains[chain], problems)
            if result is not None:
                results[chain] = result
        expected_chains = list(range(len(design.top.bits("scan_in"))))
        if sorted(chains) != expected_chains:
            problems.append(f"the map has chains {sorted(chains)}, the netlist scan_in ports "
                            f"0 to {len(expected_chains) - 1}")

        # Registers on no chain
        chained = {entry["name"] for elements in chains.values() for entry in elements}
        unchained = []
        for instance, cell in design.cells.items():
            if instance in chained or not REGISTER.match(function_of(cell)):
                continue
            local = instance.rsplit("/", 1)[-1]
            reason = "unknown"
            if instance not in groups:
                for pattern, rule in UNSCANNED:
                    if pattern.search(local):
                        reason = rule
                        break
            unchained.append((layout_name(instance), cell, clock_source(design, instance), reason))
        unchained.sort()
        unknown = [row[0] for row in unchained if row[3] == "unknown"]
        if unknown:
            problems.append(f"no rule keeps {unknown[0]} off the chains ({len(unknown)} such registers)")
    except Failure as error:
        print(f"{name}: FAIL: {error}", file=sys.stderr)
        return 1

    # OUTPUTS
    os.makedirs(arguments.out_dir, exist_ok=True)
    prefix = os.path.join(arguments.out_dir, top)
    with open(f"{prefix}_chains.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "position", "kind", "group", "shift_clock", "instance", "cell",
                         "inverts", "inverted_at_output"])
        for chain in sorted(results):
            for entry in chains[chain]:
                writer.writerow([chain, entry["position"], entry["kind"], entry["group"],
                                 f"shift_clk[{entry['netlist_group']}]", entry["instance"],
                                 entry["netlist_cell"], entry["inverts"], entry["inverted_at_output"]])
    with open(f"{prefix}_chain_lengths.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "flops", "lockup_latches", "groups",
                         "inverted_at_scan_out"])
        for chain, result in sorted(results.items()):
            writer.writerow([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", result["flops"],
                             result["latches"], ",".join(map(str, result["groups"])), result["inverted"]])
    with open(f"{prefix}_unchained.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "cell", "clock_source", "reason"])
        writer.writerows(unchained)

    # SUMMARY
    flops = sum(result["flops"] for result in results.values())
    latches = sum(result["latches"] for result in results.values())
    lengths = [result["flops"] for result in results.values()]
    resized = sum(result["resized"] for result in results.values())
    clock_gates = sum(1 for cell in design.cells.values() if function_of(cell).startswith("ICG"))
    print(f"{name}: {len(design.cells)} cells, {len(design.black_boxes)} black boxes, "
          f"read in {parsed:.1f} s")
    if lengths:
        print(f"{name}: {len(results)} chains of {min(lengths)} to {max(lengths)} flops, {flops} flops, "
              f"{latches} lockup latches, {resized} elements resized or of another threshold voltage "
              f"than the map gives")
    reasons = {}
    for row in unchained:
        reasons[row[3]] = reasons.get(row[3], 0) + 1
    for reason, count in sorted(reasons.items()):
        print(f"{name}: {count} on no chain: {reason}")
    print(f"{name}: {clock_gates} clock gates (their latches are inside the cell, not counted)")
    print(f"{name}: written to {prefix}_*.tsv in {time.time() - started:.1f} s")
    for message in problems[:50]:
        print(f"{name}: FAIL: {message}", file=sys.stderr)
    if len(problems) > 50:
        print(f"{name}: FAIL: {len(problems) - 50} more", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
