import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(description="combinational equivalence of a netlist with its RTL, registers paired by name")
parser.add_argument("netlist")
parser.add_argument("design", help="design description whose file list is the RTL")
parser.add_argument("folder")
parser.add_argument("--liberty", nargs="+", required=True, help="standard cell libraries of the netlist")
parser.add_argument("--macro-liberty", nargs="+", default=[], help="macro libraries, read as boxes")
parser.add_argument("--rename", help="instance and register name pairs, one pair a line")
parser.add_argument("--clock", default="clk")
parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1800, help="seconds for the solver, each unit")
parser.add_argument("--units", default="", help="solve only the units whose name holds this text, which never passes")
parser.add_argument("--reference-netlist", help="netlist proven equal to the original RTL, for the units compared by structure")
parser.add_argument("--structural", action="append", default=[], metavar="UNIT",
                    help="unit compared with the reference netlist in place of the RTL")
parser.add_argument("--original-design", help="design description of the RTL that the reference netlist was proven against")
parser.add_argument("--reference-proof", help="hashes of the netlist and RTL that the reference netlist's proof was run on")
arguments = parser.parse_args()

folder = Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
started = time.time()


def fail(message, code=2):
    print(f"verdict: FAIL (exit {code}): {message}")
    sys.exit(code)


# a crash is no answer, so it exits 2 and not with Python's own 1
def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"verdict: FAIL (exit 2): {kind.__name__}: {value}", flush=True)
    os._exit(2)


sys.excepthook = crashed


def run(command, log, timeout):
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}", 2)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited {result.returncode}, see {log}", 2)


constants = {}
for item in arguments.constant:
    port, value = item.split("=")
    constants[port] = int(value)

if bool(arguments.structural) != bool(arguments.reference_netlist and arguments.original_design and arguments.reference_proof):
    fail("units compared by structure need the reference netlist, the original design and the reference proof")

# clock gates and macros stay boxes on both sides
netlist_text = Path(arguments.netlist).read_text()
clock_gates = set(re.findall(r"^\s*(ICG\w+)\s", netlist_text, flags=re.M))
if arguments.reference_netlist:
    reference_text = Path(arguments.reference_netlist).read_text()
    clock_gates |= set(re.findall(r"^\s*(ICG\w+)\s", reference_text, flags=re.M))
clock_gates = sorted(clock_gates)
boxes = folder / "boxes.v"
boxes.write_text("".join(
    f"(* blackbox *)\nmodule {name} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n" for name in clock_gates))

# netlist copy without fill and tap cells, which have no function
text, fill = re.subn(r"^ *(FILLER|TAPCELL|DECAP)\w* \w+ \(\);\n", "", netlist_text, flags=re.M)
(folder / "netlist.v").write_text(text)
del netlist_text, text
if arguments.reference_netlist:
    text, reference_fill = re.subn(r"^ *(FILLER|TAPCELL|DECAP)\w* \w+ \(\);\n", "", reference_text, flags=re.M)
    (folder / "reference.v").write_text(text)
    del reference_text, text

design = json.loads(Path(arguments.design).read_text())
top = design["top"]
sources = [str(Path(name).resolve()) for name in design["files"]]
macro_reads = "".join(f"read_liberty -lib {Path(name).resolve()}\n" for name in arguments.macro_liberty)

# rtl: elaborated, flattened, registers and adders mapped to gates without optimisation, so that
# every register stays under its own name
(folder / "rtl.ys").write_text(
    f"read_verilog -lib {boxes.resolve()}\n{macro_reads}"
    f"read_slang --threads {arguments.threads} --no-implicit-memories --top {top} {' '.join(sources)}\n"
    f"hierarchy -top {top}\nproc\nflatten\n"
    f"select -assert-none t:$mem* t:$mem_v2 t:$dlatch t:$adff t:$aldff t:$dffsr\n"
    f"write_json {(folder / 'rtl_words.json').resolve()}\n"
    f"techmap\nwrite_json {(folder / 'rtl_gates.json').resolve()}\n")
library_reads = "".join(f"read_liberty -ignore_redef -ignore_miss_func {Path(name).resolve()}\n" for name in arguments.liberty)
for label in ("netlist", "reference"):
    (folder / f"{label}.ys").write_text(
        f"read_verilog -lib {boxes.resolve()}\n{macro_reads}{library_reads}"
        f"read_verilog {(folder / f'{label}.v').resolve()}\nhierarchy -top {top}\nflatten\n"
        f"write_json {(folder / f'{label}_gates.json').resolve()}\n")

run(["yosys", "-q", "-l", str(folder / "rtl_yosys.log"), str(folder / "rtl.ys")], folder / "rtl_yosys.out", 1800)
run(["yosys", "-q", "-l", str(folder / "netlist_yosys.log"), str(folder / "netlist.ys")], folder / "netlist_yosys.out", 1800)
if arguments.reference_netlist:
    run(["yosys", "-q", "-l", str(folder / "reference_yosys.log"), str(folder / "reference.ys")], folder / "reference_yosys.out", 1800)
print(f"elaborated and flattened in {time.time() - started:.0f} s ({fill} fill and tap cells left out)")


class Graph:
    """and-inverter graph with structural hashing; literal 0 is false, 1 is true"""

    def __init__(self):
        self.nodes = [None]
        self.table = {}
        self.input_names = {}

    def input(self, name):
        if name in self.input_names:
            return self.input_names[name]
        self.nodes.append(("input", name))
        literal = 2 * (len(self.nodes) - 1)
        self.input_names[name] = literal
        return literal

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        literal = self.table.get(key)
        if literal is None:
            self.nodes.append(key)
            literal = 2 * (len(self.nodes) - 1)
            self.table[key] = literal
        return literal

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def select(self, choose, one, zero):
        return self.disjunction(self.conjunction(choose, one), self.conjunction(choose ^ 1, zero))


GATES = {
    "$_BUF_": lambda g, p: p["A"],
    "$_NOT_": lambda g, p: p["A"] ^ 1,
    "$_AND_": lambda g, p: g.conjunction(p["A"], p["B"]),
    "$_NAND_": lambda g, p: g.conjunction(p["A"], p["B"]) ^ 1,
    "$_OR_": lambda g, p: g.disjunction(p["A"], p["B"]),
    "$_NOR_": lambda g, p: g.disjunction(p["A"], p["B"]) ^ 1,
    "$_XOR_": lambda g, p: g.exclusive(p["A"], p["B"]),
    "$_XNOR_": lambda g, p: g.exclusive(p["A"], p["B"]) ^ 1,
    "$_ANDNOT_": lambda g, p: g.conjunction(p["A"], p["B"] ^ 1),
    "$_ORNOT_": lambda g, p: g.disjunction(p["A"], p["B"] ^ 1),
    "$_MUX_": lambda g, p: g.select(p["S"], p["B"], p["A"]),
}
IGNORED = {"$scopeinfo"}


def bit_name(port, index, width):
    return port if width == 1 else f"{port}[{index}]"


class Side:
    """one design as registers, boxes and ports around its combinational logic"""

    def __init__(self, label, path):
        self.label = label
        module = json.loads(Path(path).read_text())["modules"][top]
        self.module = module
        self.driver = {}
        self.registers = {}
        self.gates = {}
        self.boxes = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind == "$_DFF_P_":
                self.registers[name] = cell
                self.driver[cell["connections"]["Q"][0]] = ("register", name)
            elif kind in GATES:
                self.gates[name] = cell
                self.driver[cell["connections"]["Y"][0]] = ("gate", name)
            elif kind.startswith("$"):
                fail(f"{label}: cell {name} of kind {kind} is not modelled")
            else:
                self.boxes[name] = cell
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        for index, bit in enumerate(cell["connections"][port]):
                            self.driver[bit] = ("box", name, port, index)
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[bit_name(name, index, len(port["bits"]))] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", bit_name(name, index, len(port["bits"])))
        self.net_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.net_names.setdefault(bit, f"{name}[{index}]")

    def describe(self, bit):
        return self.net_names.get(bit, str(bit))

    def clock(self, bit):
        """enable literal under which a clock pin sees an edge of the clock, built lazily"""
        inverted = False
        while True:
            source = self.driver.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                if source[1] != arguments.clock or inverted:
                    return None
                return 1
            if source[0] == "gate" and self.gates[source[1]]["type"] in ("$_BUF_", "$_NOT_"):
                cell = self.gates[source[1]]
                inverted ^= cell["type"] == "$_NOT_"
                bit = cell["connections"]["A"][0]
                continue
            if source[0] == "box" and source[1] in self.gate_cells and source[2] == "GCLK" and not inverted:
                cell = self.boxes[source[1]]
                upstream = self.clock(cell["connections"]["CLK"][0])
                if upstream is None:
                    return None
                enable = self.graph.disjunction(self.literal(cell["connections"]["ENA"][0]), self.literal(cell["connections"]["SE"][0]))
                return self.graph.conjunction(upstream, enable)
            return None

    def literal(self, bit):
        """literal of a net, built without recursion"""
        done = self.literals
        stack = [bit]
        while stack:
            top_bit = stack[-1]
            if top_bit in done:
                stack.pop()
                continue
            if top_bit in ("0", "1"):
                done[top_bit] = int(top_bit == "1")
                stack.pop()
                continue
            source = self.driver.get(top_bit)
            if source is None or source[0] != "gate":
                fail(f"{self.label}: net {self.describe(top_bit)} has no driver that can be modelled")
            cell = self.gates[source[1]]
            inputs = {port: bits[0] for port, bits in cell["connections"].items() if port != "Y"}
            missing = [value for value in inputs.values() if value not in done and value not in ("x", "z")]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            values = {}
            for port, value in inputs.items():
                if value in ("x", "z"):
                    # an undefined bit (a select out of range) becomes an input of both sides
                    values[port] = self.graph.input(f"undefined {self.label} {source[1]}.{port}")
                else:
                    values[port] = done[value]
            done[top_bit] = GATES[cell["type"]](self.graph, values)
        return done[bit]


def write_aiger(graph, inputs, outputs, path):
    """binary AIGER with the inputs and outputs in the given order and the logic of their cones only"""
    order = {}
    for index, (name, literal) in enumerate(inputs):
        order[literal >> 1] = index + 1
    cone = set()
    stack = [literal >> 1 for name, literal in outputs]
    while stack:
        node = stack.pop()
        if node == 0 or node in cone or node in order:
            continue
        entry = graph.nodes[node]
        if entry[0] == "input":
            return entry[1]
        cone.add(node)
        stack.extend((entry[0] >> 1, entry[1] >> 1))
    next_index = len(inputs) + 1
    for node in sorted(cone):
        order[node] = next_index
        next_index += 1

    def renumber(literal):
        return literal if literal < 2 else 2 * order[literal >> 1] + (literal & 1)

    body = bytearray()
    for node in sorted(cone):
        left, right = (renumber(value) for value in graph.nodes[node])
        if left < right:
            left, right = right, left
        own = 2 * order[node]
        for delta in (own - left, left - right):
            while delta >= 0x80:
                body.append(delta & 0x7F | 0x80)
                delta >>= 7
            body.append(delta)
    with open(path, "wb") as stream:
        stream.write(f"aig {next_index - 1} {len(inputs)} 0 {len(outputs)} {len(cone)}\n".encode())
        for name, literal in outputs:
            stream.write(f"{renumber(literal)}\n".encode())
        stream.write(bytes(body))
        for index, (name, literal) in enumerate(inputs):
            stream.write(f"i{index} {name}\n".encode())
        for index, (name, literal) in enumerate(outputs):
            stream.write(f"o{index} {name}\n".encode())
    return None


def trailing_indices(name):
    """name without its trailing bracket groups, and the groups"""
    groups = []
    while True:
        match = re.fullmatch(r"(.*)\[(-?\d+)\]", name)
        if not match:
            return name, groups
        name = match.group(1)
        groups.insert(0, match.group(2))


def library_registers(side, renames):
    """registers of a netlist by instance name, with the polarity of their state

    The two flops that the library makes of one cell hold the same next state. A flop that holds
    IQN stores the complement."""
    registers = {}
    instances = {}
    for name in side.registers:
        match = re.fullmatch(r"\$flatten\\(.*)\.\$auto\$liberty[^\\]*", name)
        if not match:
            fail(f"{side.label}: register {name} is not a flop of a library cell")
        register = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", renames.get(match.group(1), match.group(1)))
        registers.setdefault(register, []).append(name)
        instances.setdefault(register, set()).add(match.group(1))
    if set(renames) - {instance for found in instances.values() for instance in found}:
        fail(f"{side.label}: no instance {', '.join(sorted(set(renames) - set().union(*instances.values())))} to rename")
    twice = sorted(register for register, found in instances.items() if len(found) > 1)
    if twice:
        fail(f"{side.label}: {len(twice)} register names stand for more than one instance, first {twice[0]} for "
             f"{', '.join(sorted(instances[twice[0]]))}", 1)
    polarity = {}
    for register, found in instances.items():
        instance = next(iter(found))
        held = [name for name in ("IQN", "IQ") if f"{instance}.{name}" in side.module["netnames"]]
        if not held:
            fail(f"{side.label}: register {register} has neither IQ nor IQN")
        polarity[register] = int(held[0] == "IQN")
    return registers, polarity


netlist = Side("netlist", folder / "netlist_gates.json")
renames = {}
if arguments.rename:
    for line in Path(arguments.rename).read_text().splitlines():
        old, new = line.split()
        if old in renames:
            fail(f"netlist: instance {old} renamed twice in {arguments.rename}", 1)
        renames[old] = new
netlist_registers, inverted = library_registers(netlist, renames)
netlist_depth = {}
for register in netlist_registers:
    base, groups = trailing_indices(register)
    for count in range(len(groups) + 1):
        prefix = register if count == 0 else base + "".join(f"[{group}]" for group in groups[:len(groups) - count])
        netlist_depth.setdefault(prefix, set()).add(count)

# rtl registers, named as the netlist names them: a register's unpacked indices, then its bit
# counted from the lowest register bit of that element
words = json.loads((folder / "rtl_words.json").read_text())["modules"][top]
wires = {name: net for name, net in words["netnames"].items() if not net.get("hide_name")}
drivers = []
for name, cell in words["cells"].items():
    if cell["type"] != "$dff":
        continue
    if not name.startswith("$driver$"):
        fail(f"rtl: register cell {name} names no variable")
    wire, indices = name[len("$driver$"):], []
    while wire not in wires:
        wire, groups = trailing_indices(wire)
        if not groups:
            fail(f"rtl: register cell {name} drives no named variable")
        indices = groups[-1:] + indices
        wire = wire + "".join(f"[{group}]" for group in groups[:-1])
    positions = [wires[wire]["bits"].index(bit) for bit in cell["connections"]["Q"]]
    drivers.append((wire, indices, positions))


# the netlist writes a negative generate index -1 as m1
def netlist_style(name):
    return re.sub(r"\[-(\d+)\]", r"[m\1]", name)


def depth_of(wire):
    depth = netlist_depth.get(netlist_style(wire), {0 if len(wires[wire]["bits"]) == 1 else 1})
    if len(depth) != 1:
        fail(f"rtl: the netlist names {wire} with {sorted(depth)} indices")
    return next(iter(depth))


element_base = {}
for wire, indices, positions in drivers:
    unpacked = tuple(indices[:max(depth_of(wire) - 1, 0)])
    element_base[wire, unpacked] = min(positions + [element_base.get((wire, unpacked), len(wires[wire]["bits"]))])
rtl_names = {}
taken = set()
for wire, indices, positions in drivers:
    depth = depth_of(wire)
    unpacked = tuple(indices[:max(depth - 1, 0)])
    for position in positions:
        if depth == 0:
            register = wire
        else:
            register = wire + "".join(f"[{index}]" for index in unpacked) + f"[{position - element_base[wire, unpacked]}]"
        register = netlist_style(register)
        if register in taken:
            fail(f"rtl: two register bits named {register}")
        taken.add(register)
        rtl_names[wire, position] = register
del words

rtl = Side("rtl", folder / "rtl_gates.json")
rtl_registers = {}
for (wire, position), register in rtl_names.items():
    source = rtl.driver.get(rtl.module["netnames"][wire]["bits"][position])
    if source is None or source[0] != "register":
        fail(f"rtl: register bit {register} is not a flop after mapping")
    rtl_registers[register] = [source[1]]
if len(rtl_registers) != len(rtl.registers):
    fail(f"rtl: {len(rtl.registers) - len(rtl_registers)} flops carry no register name")

# pairing, checked both ways
paired = sorted(set(rtl_registers) & set(netlist_registers))
rtl_only = sorted(set(rtl_registers) - set(netlist_registers))
netlist_only = sorted(set(netlist_registers) - set(rtl_registers))
print(f"registers: rtl {len(rtl_registers)}, netlist {len(netlist_registers)}, paired by name {len(paired)}, "
      f"rtl only {len(rtl_only)}, netlist only {len(netlist_only)}")
with open(folder / "unpaired.txt", "w") as listing:
    for label, names in (("rtl", rtl_only), ("netlist", netlist_only)):
        for name in names:
            listing.write(f"{label} {name}\n")
        for name in names[:5]:
            print(f"  {label} only: {name}")
        if len(names) > 5:
            print(f"  {label} only: {len(names) - 5} more in {folder / 'unpaired.txt'}")


def group_of(output):
    kind, name = output.split(" ", 1)
    if kind == "port":
        return "ports"
    if kind == "macro":
        name = name.split(" ", 1)[1]
    return ".".join(name.split(".")[:-1]) or "top"


def inputs_of(side, registers, inverted, graph=None):
    """inputs of one side's logic: ports less the constants, register states and macro outputs"""
    graph = side.graph = graph or Graph()
    side.literals = {}
    side.own_inputs = set()

    def named_input(name):
        side.own_inputs.add(name)
        return graph.input(name)

    side.gate_cells = {name for name, cell in side.boxes.items() if cell["type"] in clock_gates}
    side.macros = {name: cell for name, cell in side.boxes.items() if name not in side.gate_cells}
    for name, (direction, bit) in sorted(side.ports.items()):
        if direction != "input":
            continue
        port, index = trailing_indices(name)
        if port in constants:
            side.literals[bit] = constants[port] >> int(index[0] if index else 0) & 1
        else:
            side.literals[bit] = named_input(f"port {name}")
    side.state = {}
    for register, cells in sorted(registers.items()):
        literal = side.state[register] = named_input(f"state {register}")
        for cell in cells:
            side.literals[side.registers[cell]["connections"]["Q"][0]] = literal ^ inverted.get(register, 0)
    for name, cell in sorted(side.macros.items()):
        for port, direction in sorted(cell["port_directions"].items()):
            bits = cell["connections"][port]
            if direction == "output":
                for index, bit in enumerate(bits):
                    side.literals[bit] = named_input(f"macro output {name}.{bit_name(port, index, len(bits))}")


def next_state(side, register, cells, inverted):
    first = side.registers[cells[0]]["connections"]
    for cell in cells[1:]:
        other = side.registers[cell]["connections"]
        if other["D"] != first["D"] or other["C"] != first["C"]:
            fail(f"{side.label}: the flops of register {register} differ in their data or clock")
    enable = side.clock(first["C"][0])
    if enable is None:
        fail(f"{side.label}: the clock of register {register} reaches neither {arguments.clock} nor a clock gate")
    data = side.literal(first["D"][0]) ^ inverted.get(register, 0)
    return side.graph.select(enable, data, side.state[register])


def outputs_of(side, registers, inverted, unit=None):
    """outputs of one side's logic: ports, next register states, macro inputs and macro clock enables"""
    result = {}
    for name, (direction, bit) in side.ports.items():
        if direction == "output" and trailing_indices(name)[0] not in arguments.drop_output and unit in (None, "ports"):
            result[f"port {name}"] = side.literal(bit)
    for register, cells in registers.items():
        result[f"next {register}"] = next_state(side, register, cells, inverted)
    for name, cell in side.macros.items():
        for port, direction in cell["port_directions"].items():
            bits = cell["connections"][port]
            if direction != "input" or unit not in (None, group_of(f"macro input {name}.{port}")):
                continue
            for index, bit in enumerate(bits):
                enable = side.clock(bit)
                if enable is not None:
                    result[f"macro input {name}.{bit_name(port, index, len(bits))} clock enable"] = enable
                else:
                    result[f"macro input {name}.{bit_name(port, index, len(bits))}"] = side.literal(bit)
    return result


# both sides over the same inputs and outputs, in name order
for side, registers, polarity in ((rtl, rtl_registers, {}), (netlist, netlist_registers, inverted)):
    inputs_of(side, registers, polarity)
    outputs = outputs_of(side, {name: registers[name] for name in paired}, polarity)
    side.outputs = outputs
rtl_inputs, netlist_inputs = set(rtl.graph.input_names), set(netlist.graph.input_names)
# undefined bits and unpaired registers are inputs of both sides, so that the proof shows that
# no compared output depends on them
free = sorted(rtl_inputs ^ netlist_inputs)
for name in free:
    if not re.match(r"(undefined|state) ", name):
        fail(f"input {name} of one side only")
    for side in (rtl, netlist):
        if name not in side.graph.input_names:
            side.graph.input(name)
common_inputs = sorted(rtl_inputs | netlist_inputs)
if set(rtl.outputs) != set(netlist.outputs):
    different = sorted(set(rtl.outputs) ^ set(netlist.outputs))
    fail(f"outputs of one side only: {', '.join(different[:10])}")
print(f"compared: {len(common_inputs)} inputs ({len(free)} of them on one side only) and {len(rtl.outputs)} outputs a side "
      f"({time.time() - started:.0f} s)")


def support(graph, literals):
    names = set()
    seen = set()
    stack = [literal >> 1 for literal in literals]
    while stack:
        node = stack.pop()
        if node == 0 or node in seen:
            continue
        seen.add(node)
        entry = graph.nodes[node]
        if entry[0] == "input":
            names.add(entry[1])
        else:
            stack.extend((entry[0] >> 1, entry[1] >> 1))
    return names, len(seen)


# one pair of files for each unit's outputs, so that the units are solved side by side
groups = {}
for output in rtl.outputs:
    groups.setdefault(group_of(output), []).append(output)
structural = sorted(set(arguments.structural))
if set(structural) - set(groups):
    fail(f"no unit {', '.join(sorted(set(structural) - set(groups)))} to compare by structure")
problems = []
jobs = []
boundary = {"units": 0, "registers": 0, "unpaired": [], "alone": []}
paired_set = set(paired)
(folder / "units").mkdir(exist_ok=True)
for number, (group, outputs) in enumerate(sorted(groups.items())):
    if arguments.units not in group or group in structural:
        continue
    outputs.sort()
    names = set()
    size = 0
    for side in (rtl, netlist):
        found, nodes = support(side.graph, [side.outputs[output] for output in outputs])
        names |= found
        size += nodes

    # boundary registers of the unit, each paired once by name on both sides
    # A register that one side holds alone is an input of both, so that the unit's proof shows
    # that its outputs do not depend on it.
    read = {name.split(" ", 1)[1] for name in names if name.startswith("state ")}
    written = {output.split(" ", 1)[1] for output in outputs if output.startswith("next ")}
    boundary["units"] += 1
    boundary["registers"] += len(read | written)
    boundary["unpaired"] += [(group, register) for register in sorted(written - paired_set)]
    boundary["alone"] += [(group, register) for register in sorted(read - paired_set)]

    paths = {}
    for side in (rtl, netlist):
        paths[side.label] = folder / "units" / f"{number:03d}_{side.label}.aig"
        outside = write_aiger(side.graph, [(name, side.graph.input_names[name]) for name in sorted(names)],
                              [(output, side.outputs[output]) for output in outputs], paths[side.label])
        if outside:
            fail(f"{side.label}: {outside} reaches unit {group} but is not one of its inputs")
    jobs.append((size, number, group, outputs, (paths["rtl"], paths["netlist"]), "units"))
alone_units = {group for group, register in boundary["alone"]}
alone_registers = {register for group, register in boundary["alone"]}
print(f"{len(jobs)} units written ({time.time() - started:.0f} s)")
print(f"boundary: {boundary['registers']} registers in {boundary['units']} units, "
      f"{boundary['registers'] - len(boundary['alone'])} paired once by name and "
      f"{len(alone_registers)} read by {len(alone_units)} units on the one side that holds them")
with open(folder / "boundary.txt", "w") as listing:
    for group, register in boundary["alone"]:
        listing.write(f"{group} reads {register}, {'rtl' if register in rtl_registers else 'netlist'} only\n")
for group, register in boundary["unpaired"][:10]:
    print(f"  unpaired: {register} at the boundary of {group}")
if boundary["unpaired"]:
    problems.append((1, f"{len(boundary['unpaired'])} registers written by the units compared with the RTL are unpaired"))


def design_modules(path):
    """modules of a design description by name, with their files and their text less comments"""
    design = json.loads(Path(path).read_text())
    modules = {}
    for name in design["files"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(name).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            if match.group(1) in modules:
                fail(f"{path}: module {match.group(1)} is defined twice")
            modules[match.group(1)] = (name, match.group(2))
    return design["top"], modules


def instances(modules, module):
    pattern = r"\b(%s)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(" % \
        "|".join(re.escape(name) for name in modules)
    return {match.group(2): match.group(1) for match in re.finditer(pattern, modules[module][1])}


def unchanged_rtl(unit, original, patched):
    """files of a unit's module, of all that it instantiates and of the modules above it that set its parameters"""
    top, modules = patched
    module, chain = top, [top]
    for element in unit.split("."):
        base = re.sub(r"\[[^\]]*\]$", "", element)
        below = instances(modules, module)
        if base in below:
            module = below[base]
            chain.append(module)
        elif not re.search(r"\bbegin\s*:\s*%s\b" % re.escape(base), modules[module][1]):
            return 2, f"{unit}: {element} is neither an instance nor a generate block of {module}"
    inside, stack = {module}, [module]
    while stack:
        for child in instances(modules, stack.pop()).values():
            if child not in inside:
                inside.add(child)
                stack.append(child)
    files = sorted({modules[name][0] for name in inside | set(chain)})
    for name in sorted(inside | set(chain)):
        if name not in original[1]:
            return 1, f"{unit}: module {name} is not in the original RTL"
        if Path(modules[name][0]).read_bytes() != Path(original[1][name][0]).read_bytes():
            return 1, f"{unit}: {modules[name][0]} differs from {original[1][name][0]}"
    return 0, (f"{unit} ({module}, {len(inside)} modules, {len(chain) - 1} above it): "
               f"{len(files)} files equal to the original")


def file_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def reference_proof():
    """the reference netlist's proof stands only for the netlist and RTL whose hashes it recorded"""
    path = Path(arguments.reference_proof)
    if not path.is_file():
        return 2, f"no record {path} of the reference netlist's proof"
    recorded = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](.+)", line)
        if not match:
            return 2, f"{path}: unparsed line {line!r}"
        recorded[os.path.realpath(match.group(2))] = match.group(1)
    expected = [arguments.reference_netlist] + json.loads(Path(arguments.original_design).read_text())["files"]
    for name in expected:
        if os.path.realpath(name) not in recorded:
            return 2, f"{path} does not name {name}"
        if file_hash(name) != recorded[os.path.realpath(name)]:
            return 2, f"{name} has changed since its proof ({path})"
    if set(recorded) - {os.path.realpath(name) for name in expected}:
        return 2, f"{path} names files other than the reference netlist and the original RTL"
    return 0, f"{arguments.reference_netlist} and {len(expected) - 1} RTL files as recorded in {path}"


compared = {"outputs": 0, "equal": 0, "registers": 0}
if structural:
    # the reference netlist's own proof, and the RTL of these units unchanged
    code, message = reference_proof()
    print(f"reference proof: {message}")
    if code:
        problems.append((code, "the reference netlist has no proof that stands"))
    original, patched = design_modules(arguments.original_design), design_modules(arguments.design)
    for unit in structural:
        code, message = unchanged_rtl(unit, original, patched)
        print(f"rtl unchanged: {message}" if code == 0 else f"  rtl changed: {message}")
        if code:
            problems.append((code, f"the RTL of {unit} is not shown unchanged"))

    # structural units in the netlist's own graph, so that equal cells and connections give equal literals
    reference = Side("reference", folder / "reference_gates.json")
    reference_registers, reference_inverted = library_registers(reference, {})
    inputs_of(reference, reference_registers, reference_inverted, netlist.graph)
    (folder / "structure").mkdir(exist_ok=True)
    for number, unit in enumerate(structural):
        if arguments.units not in unit:
            continue
        sides = {}
        for side, registers, polarity in ((netlist, netlist_registers, inverted),
                                          (reference, reference_registers, reference_inverted)):
            own = {register: cells for register, cells in registers.items() if group_of(f"next {register}") == unit}
            sides[side.label] = outputs_of(side, own, polarity, unit)
        mine, theirs = sides["netlist"], sides["reference"]
        names = set()
        for outputs in (mine, theirs):
            names |= support(netlist.graph, list(outputs.values()))[0]

        # boundary registers paired once by name, both ways
        read = {name.split(" ", 1)[1] for name in names if name.startswith("state ")}
        written = {output.split(" ", 1)[1] for output in set(mine) | set(theirs) if output.startswith("next ")}
        alone = sorted(f"netlist {name}" for name in names - netlist.own_inputs) + \
            sorted(f"reference {name}" for name in names - reference.own_inputs)
        alone += sorted(f"netlist output {name}" for name in set(theirs) - set(mine))
        alone += sorted(f"reference output {name}" for name in set(mine) - set(theirs))
        compared["registers"] += len(read | written)
        if alone:
            print(f"  unpaired: {unit}: {', '.join(alone[:5])}, {len(alone)} in all missing on the side named")
            problems.append((1, f"the boundary of {unit} is not paired one to one"))
            continue

        equal = [output for output in sorted(mine) if mine[output] == theirs[output]]
        rest = [output for output in sorted(mine) if mine[output] != theirs[output]]
        compared["outputs"] += len(mine)
        compared["equal"] += len(equal)
        print(f"structure: {unit}: {len(read | written)} boundary registers paired ({len(written)} written, "
              f"{len(read)} read), {len(equal)} of {len(mine)} outputs equal in structure")
        if rest:
            paths = []
            for label, outputs in (("reference", theirs), ("netlist", mine)):
                paths.append(folder / "structure" / f"{number:03d}_{label}.aig")
                write_aiger(netlist.graph, [(name, netlist.graph.input_names[name]) for name in sorted(names)],
                            [(output, outputs[output]) for output in rest], paths[-1])
            jobs.append((len(rest), number, unit, rest, tuple(paths), "structure"))
    del reference
if not jobs and not compared["outputs"] and not problems:
    fail("no unit to solve")
jobs.sort(reverse=True)


def solve(job):
    size, number, group, outputs, paths, kind = job
    log = folder / kind / f"{number:03d}.log"
    command = f"&r {paths[0]}; &cec -v -T {arguments.budget} {paths[1]}"
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["yosys-abc", "-c", command], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, timeout=arguments.budget + 120)
        except subprocess.TimeoutExpired:
            return job, "undecided", []
    text = log.read_text()
    if result.returncode == 0 and re.search(r"^Networks are equivalent", text, flags=re.M):
        return job, "equivalent", []
    if result.returncode == 0 and re.search(r"^Networks are NOT EQUIVALENT", text, flags=re.M):
        indices = sorted({int(index) for index in re.findall(r"(?:Output|zero-based number) (\d+)", text)})
        return job, "different", [outputs[index] for index in indices if index < len(outputs)]
    return job, "undecided", []


results = {kind: {"equivalent": [], "different": [], "undecided": []} for kind in ("units", "structure")}
with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
    for job, outcome, differing in pool.map(solve, jobs):
        results[job[5]][outcome].append((job, differing))
        if outcome != "equivalent":
            against = "the RTL" if job[5] == "units" else "the reference netlist"
            print(f"  {outcome}: {job[2]} ({len(job[3])} outputs) against {against}, see {folder / job[5] / f'{job[1]:03d}.log'}")
            for output in differing[:10]:
                print(f"    differs: {output}")
elapsed = time.time() - started
units = results["units"]
print(f"units: {len(units['equivalent'])} equivalent, {len(units['different'])} different, "
      f"{len(units['undecided'])} without an answer in {arguments.budget} s each")
if units["different"]:
    problems.append((1, f"the netlist differs from the RTL in {len(units['different'])} units"))
if units["undecided"]:
    problems.append((2, f"{len(units['undecided'])} units have no answer"))
if structural:
    solved = results["structure"]
    print(f"structure: {compared['registers']} boundary registers paired both ways, "
          f"{compared['equal']} of {compared['outputs']} outputs equal in structure, the other "
          f"{compared['outputs'] - compared['equal']} in {len(solved['equivalent'])} units equivalent by cec, "
          f"{len(solved['different'])} units different, {len(solved['undecided'])} without an answer")
    if solved["different"]:
        problems.append((1, f"the netlist differs from the reference netlist in {len(solved['different'])} units"))
    if solved["undecided"]:
        problems.append((2, f"{len(solved['undecided'])} units have no answer against the reference netlist"))
if problems:
    for code, message in problems[:-1]:
        print(f"  failed (exit {code}): {message}")
    fail(f"{problems[-1][1]}, in {elapsed:.0f} s", min(code for code, message in problems if code in (1, 2)))
if arguments.units:
    fail(f"only the units named with {arguments.units} were solved, in {elapsed:.0f} s", 3)
composed = (f"{len(structural)} of them equal to the reference netlist, whose own proof stands, and unchanged in the RTL, "
            if structural else "")
print(f"verdict: EQUIVALENT (exit 0): {len(rtl.outputs)} outputs a side in {len(groups)} units, {composed}"
      f"{len(paired)} registers paired by name, no output depends on the {len(rtl_only)} rtl and {len(netlist_only)} "
      f"netlist registers left unpaired ({len(alone_registers)} of them read by the side that holds them), {', '.join(arguments.constant)}, "
      f"in {elapsed:.0f} s")
