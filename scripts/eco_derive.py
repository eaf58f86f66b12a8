#!/usr/bin/env python3
"""Finds the registers whose next state differs between two netlists of the block, and the
nets of the old netlist at which the new next-state functions can be reached by one change."""
import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

import layout_files

CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP_PREFIXES = ("SDFH", "SDFL", "DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ")
PATTERN_BITS = 16384


# liberty functions

def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                if "pin (" in pin.group(2) or "pin(" in pin.group(2):
                    continue
                pins[pin.group(1)] = pin.group(3)
            if pins:
                functions[cell.group(1)] = pins
    return functions


def compile_function(expression):
    if expression.strip() in ("0", "1"):
        return (lambda v, M: M) if expression.strip() == "1" else (lambda v, M: 0)
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M ^ %s)" % primary()
        if token == "(":
            inner = disjunction()
            take()
            result = inner
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(M ^ %s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    code = disjunction()
    return eval("lambda v, M: " + code)


# netlist

class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.inputs = []
        for port in PORT_RE.finditer(text):
            if port.group(1) != "input":
                continue
            if port.group(2):
                high, low = int(port.group(3)), int(port.group(4))
                self.inputs += ["%s[%d]" % (port.group(5), bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                self.inputs.append(port.group(5))
        self.cells = {}
        for match in CELL_RE.finditer(text):
            kind, name = match.group(1), match.group(2).strip()
            if kind in ("module", "input", "output", "wire"):
                continue
            connections = {pin.group(1): pin.group(2).strip() for pin in PIN_RE.finditer(match.group(3))}
            if connections:
                self.cells[name] = (kind, connections)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.flops = {name for name, (kind, _) in self.cells.items() if kind.startswith(FLOP_PREFIXES)}
        self.macros = {name for name, (kind, _) in self.cells.items() if kind.startswith("fakeram")}
        self.gates = {name for name, (kind, _) in self.cells.items()
                      if kind in functions and name not in self.flops}
        unknown = {kind for name, (kind, _) in self.cells.items()
                   if name not in self.flops and name not in self.macros and name not in self.gates
                   and not kind.startswith("ICG")}
        if unknown:
            sys.exit("no function for cells: " + " ".join(sorted(unknown)))
        self.functions = functions
        self.order = self.topological(self.gates)
        self.register_of = {flop: self.register(flop) for flop in self.flops}
        self.flop_of = {register: flop for flop, register in self.register_of.items()}
        self.gate_of = {flop: self.clock_enable(flop) for flop in self.flops}

    def topological(self, names):
        pending = {}
        users = collections.defaultdict(list)
        for name in names:
            kind, connections = self.cells[name]
            count = 0
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    continue
                source = self.driver.get(net)
                if source and source[0] in names:
                    count += 1
                    users[source[0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(names):
            sys.exit("combinational loop among %d cells" % (len(names) - len(order)))
        return order

    def register(self, name):
        return re.sub(r"\$_\w+$", "", name)

    def clock_enable(self, flop):
        net = self.cells[flop][1].get("CLK")
        while net in self.driver:
            name, pin = self.driver[net]
            kind, connections = self.cells[name]
            if kind.startswith("ICG"):
                return name
            if not kind.startswith(("BUF", "HB", "CKINV")):
                return None
            net = connections["A"]
        return None


def evaluate(netlist, sources, mask, forced=None, order=None):
    values = dict(sources)
    for name in order or netlist.order:
        kind, connections = netlist.cells[name]
        pins = {pin: values.get(net, 0) for pin, net in connections.items() if pin not in OUTPUT_PINS}
        for pin, function in netlist.functions[kind].items():
            if pin in connections:
                net = connections[pin]
                values[net] = function(pins, mask)
                if forced and net in forced:
                    values[net] = forced[net]
    return values


def next_states(netlist, values, state, mask, registers=None):
    result = {}
    flops = netlist.flops if registers is None else [netlist.flop_of[name] for name in registers]
    for flop in flops:
        kind, connections = netlist.cells[flop]
        data = values.get(connections.get("D"), 0)
        if "SE" in connections:
            select = values.get(connections["SE"], 0)
            data = (select & values.get(connections["SI"], 0)) | ((mask ^ select) & data)
        gate = netlist.gate_of[flop]
        if gate:
            pins = netlist.cells[gate][1]
            enable = values.get(pins["ENA"], 0) | values.get(pins.get("SE"), 0)
            data = (enable & data) | ((mask ^ enable) & state[netlist.register_of[flop]])
        result[netlist.register_of[flop]] = data
    return result


def source_values(netlist, state, inputs, macro_outputs, mask, held):
    values = {}
    for net in netlist.inputs:
        values[net] = held.get(net, inputs.setdefault(net, None))
    for flop in netlist.flops:
        kind, connections = netlist.cells[flop]
        for pin in ("Q", "QN"):
            if pin in connections:
                bits = state[netlist.register(flop)]
                values[connections[pin]] = bits if pin == "Q" else mask ^ bits
    for macro in netlist.macros:
        kind, connections = netlist.cells[macro]
        for pin, net in connections.items():
            if pin.startswith("rd_out"):
                values[net] = macro_outputs["%s/%s" % (macro, pin)]
    for name, (kind, connections) in netlist.cells.items():
        if kind.startswith("TIELO"):
            values[connections["L"]] = 0
        if kind.startswith("TIEHI"):
            values[connections["H"]] = mask
    values["1'b0"] = 0
    values["1'b1"] = mask
    return values


def group_of(net):
    match = re.match(r"(.*)\[(\d+)\]$", net)
    if match:
        return "%s/%d" % (match.group(1), int(match.group(2)) // 8)
    return net


def stimulus(generator, names):
    # each group of eight bits is zero, sparse, uniform, dense or all ones in a pattern, so
    # that all-zero fields and single decoded addresses occur
    mask = (1 << PATTERN_BITS) - 1
    selectors = {}
    values = {}
    for name in names:
        group = group_of(name)
        if group not in selectors:
            first, second, third = (generator.getrandbits(PATTERN_BITS) for _ in range(3))
            zero = (mask ^ (first ^ second)) & (mask ^ (first ^ third))
            sparse = (first ^ third) & (mask ^ (first ^ second)) | (first & second & (mask ^ third))
            dense = first & (mask ^ second) & (mask ^ third)
            ones = first & (mask ^ second) & third
            selectors[group] = (zero, sparse, dense, ones)
        zero, sparse, dense, ones = selectors[group]
        words = [generator.getrandbits(PATTERN_BITS) for _ in range(3)]
        few = words[0] & words[1] & words[2]
        many = words[0] | words[1] | words[2]
        uniform = generator.getrandbits(PATTERN_BITS)
        other = mask ^ (zero | sparse | dense | ones)
        values[name] = (sparse & few) | (dense & many) | ones | (other & uniform)
    return values


def main():
    parser = argparse.ArgumentParser(description="registers changed between two netlists, and single-net fixes")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a value")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reach", type=int, default=64, help="most registers downstream of a net that is tried")
    args = parser.parse_args()

    folder = os.path.join(layout_files.platform_dir(), "lib", "NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        paths += sorted(glob.glob(folder + "/asap7sc7p5t_*_%s_SS_nldm_*.lib*" % vt))
    functions = {cell: {pin: compile_function(text) for pin, text in pins.items()}
                 for cell, pins in liberty_functions(paths).items()}

    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    mask = (1 << PATTERN_BITS) - 1
    held = {}
    for item in args.hold:
        net, value = item.split("=")
        held[net] = mask if int(value) else 0

    old_registers = {old.register(flop) for flop in old.flops}
    new_registers = {new.register(flop) for flop in new.flops}
    common = sorted(old_registers & new_registers)
    print("registers: old %d, new %d, common %d" % (len(old_registers), len(new_registers), len(common)))
    for name in sorted(new_registers - old_registers):
        print("only in new: %s" % name)
    extra = sorted(old_registers - new_registers)
    print("only in old: %d (%s)" % (len(extra), ", ".join(extra[:4]) + (" ..." if len(extra) > 4 else "")))

    generator = random.Random(args.seed)
    rounds = []
    changed = set()
    for round_index in range(args.rounds):
        names = [re.sub(r"^\\", "", name) for name in sorted(old_registers | new_registers)]
        state = dict(zip(sorted(old_registers | new_registers), stimulus(generator, names).values()))
        inputs = stimulus(generator, sorted(set(old.inputs) | set(new.inputs)))
        macro_outputs = collections.defaultdict(lambda: generator.getrandbits(PATTERN_BITS))
        old_sources = source_values(old, state, inputs, macro_outputs, mask, held)
        new_sources = source_values(new, state, inputs, macro_outputs, mask, held)
        old_values = evaluate(old, old_sources, mask)
        new_values = evaluate(new, new_sources, mask)
        old_next = next_states(old, old_values, state, mask)
        new_next = next_states(new, new_values, state, mask)
        for name in common:
            if old_next[name] != new_next[name]:
                changed.add(name)
        rounds.append((old_sources, old_values, new_values, old_next, new_next, state))

    print("changed registers: %d" % len(changed))
    for name in sorted(changed):
        print("  %s" % name)
    if not changed:
        return 0

    # the old cone of the changed registers, and each net's registers downstream
    def fan_in(netlist, registers):
        cone = set()
        stack = []
        for flop in netlist.flops:
            if netlist.register(flop) in registers:
                kind, connections = netlist.cells[flop]
                stack += [net for pin, net in connections.items() if pin in ("D", "SE", "SI")]
                gate = netlist.clock_enable(flop)
                if gate:
                    stack += [netlist.cells[gate][1]["ENA"], netlist.cells[gate][1].get("SE")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = netlist.driver.get(net)
            if source and source[0] in netlist.gates:
                cone.add(source[0])
                kind, connections = netlist.cells[source[0]]
                stack += [n for pin, n in connections.items() if pin not in OUTPUT_PINS]
        return cone

    def fan_out_registers(netlist, net, gated):
        registers = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in netlist.loads.get(current, []):
                if name in netlist.flops:
                    registers.add(netlist.register(name))
                elif name in gated:
                    registers |= gated[name]
                elif name in netlist.gates:
                    kind, connections = netlist.cells[name]
                    stack += [n for p, n in connections.items() if p in OUTPUT_PINS]
        return registers

    def fan_out_gates(netlist, net):
        gates = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in netlist.loads.get(current, []):
                if name in netlist.gates and name not in gates:
                    gates.add(name)
                    kind, connections = netlist.cells[name]
                    stack += [n for p, n in connections.items() if p in OUTPUT_PINS]
        return gates

    gated = collections.defaultdict(set)
    for flop in old.flops:
        gate = old.clock_enable(flop)
        if gate:
            gated[gate].add(old.register(flop))

    cone = fan_in(old, changed)
    cone_order = [name for name in old.order if name in cone]
    new_cone = fan_in(new, changed)
    print("old cone: %d gates, new cone: %d gates" % (len(cone), len(new_cone)))

    # candidate replacement values: new cone nets, old nets, constants
    candidates = []
    for name in sorted(new_cone):
        for pin, net in new.cells[name][1].items():
            if pin in OUTPUT_PINS:
                candidates.append(("new", net))
    for name in cone_order:
        for pin, net in old.cells[name][1].items():
            if pin in OUTPUT_PINS:
                candidates.append(("old", net))
    candidates.append(("constant", "0"))
    candidates.append(("constant", "1"))

    def candidate_values(round_data, candidate):
        old_sources, old_values, new_values, *_ = round_data
        kind, net = candidate
        if kind == "new":
            return new_values.get(net, 0)
        if kind == "old":
            return old_values.get(net, 0)
        return mask if net == "1" else 0

    results = []
    skipped = 0
    for name in cone_order:
        kind, connections = old.cells[name]
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                continue
            downstream = fan_out_registers(old, net, gated) & set(common)
            if not downstream & changed:
                continue
            if len(downstream) > args.reach:
                skipped += 1
                continue
            affected = fan_out_gates(old, net) | {name}
            order = [gate for gate in old.order if gate in affected]
            good = {}
            for index, round_data in enumerate(rounds):
                old_sources, old_values, new_values, old_next, new_next, state = round_data
                for level in (0, 1):
                    forced = {net: mask if level else 0}
                    values = evaluate(old, old_values, mask, forced, order)
                    forced_next = next_states(old, values, state, mask, downstream)
                    for register in downstream:
                        good[(index, register, level)] = mask ^ (forced_next[register] ^ new_next[register])
            for candidate in candidates:
                if candidate[1] == net:
                    continue
                fixed = set(downstream)
                for index, round_data in enumerate(rounds):
                    value = candidate_values(round_data, candidate)
                    for register in list(fixed):
                        miss = ((mask ^ value) & (mask ^ good[(index, register, 0)])) | \
                               (value & (mask ^ good[(index, register, 1)]))
                        if miss:
                            fixed.discard(register)
                if downstream - changed <= fixed and fixed & changed:
                    results.append((len(fixed & changed), name, net, candidate, sorted(fixed & changed)))
    results.sort(key=lambda item: (-item[0], item[3][0] != "old", item[3][0] != "constant"))
    print("nets skipped, feeding more than %d registers: %d" % (args.reach, skipped))
    print("single-net fixes: %d" % len(results))
    shown = collections.Counter()
    for count, name, net, candidate, registers in results:
        if shown[count] >= 12:
            continue
        shown[count] += 1
        print("  net %s (driver %s %s) <- %s %s: fixes %d: %s" %
              (net, old.cells[name][0], name, candidate[0], candidate[1], count, " ".join(registers)[:160]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
