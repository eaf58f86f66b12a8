#!/usr/bin/env python3
"""Scan chain description of a flat netlist, and the full-scan check against it."""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

FLOP_INPUTS = {"D", "SI", "SE", "CLK"}
FLOP_OUTPUTS = {"Q", "QN"}
POLARITY = {False: "keep", True: "invert"}


class NetlistError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


def is_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def tokens(text, path):
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Netlist:
    """One flat module: ports, instances with their pin connections, and assigns."""

    def __init__(self, path):
        self.path = path
        with open(path, "rb") as handle:
            data = handle.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        self.stream = tokens(data.decode(), path)
        self.look = None
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    # tokens
    def peek(self):
        if self.look is None:
            self.look = next(self.stream, (None, None, None))
        return self.look

    def take(self, expected=None):
        token = self.peek()
        self.look = None
        if token[0] is None:
            raise NetlistError(f"{self.path}: ends inside module {self.module}")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "constant" or not value.isdigit():
            raise NetlistError(f"{self.path}:{line}: expected a number, found {value!r}")
        return int(value)

    # module
    def parse(self):
        kind, value, line = self.peek()
        if value != "module":
            raise NetlistError(f"{self.path}:{line or 1}: no module")
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.declaration(value)
            elif value == "wire":
                self.declaration(None)
            elif value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise NetlistError(f"{self.path}:{line}: cannot read {value!r} in module {self.module}")
        kind, value, line = self.peek()
        if kind is not None:
            raise NetlistError(f"{self.path}:{line}: {value!r} after the module, a flat netlist has one module")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        left = self.number()
        self.take(":")
        right = self.number()
        self.take("]")
        return left, right

    def declaration(self, direction):
        self.take()
        bits = self.range()
        while True:
            name = self.identifier()
            if direction:
                if bits:
                    low, high = sorted(bits)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
            if self.take()[1] == ";":
                return

    def expression(self):
        """Nets of a connection, most significant first; constants become None."""
        kind, value, line = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression()
                if self.take()[1] == "}":
                    return nets
        if kind == "constant":
            self.take()
            return [None]
        name = self.identifier()
        if self.peek()[1] != "[":
            return [name]
        self.take("[")
        left = self.number()
        if self.peek()[1] == "]":
            self.take("]")
            return [f"{name}[{left}]"]
        self.take(":")
        right = self.number()
        self.take("]")
        step = -1 if left > right else 1
        return [f"{name}[{bit}]" for bit in range(left, right + step, step)]

    def assign(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        self.assigns += zip(target, source)

    def instance(self):
        cell = self.identifier()
        kind, value, line = self.peek()
        if value == "#":
            raise NetlistError(f"{self.path}:{line}: parameters on an instance of {cell}")
        name = self.identifier()
        if name in self.instances:
            raise NetlistError(f"{self.path}:{line}: instance {display(name)} twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            kind, value, line = self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = self.expression()
            self.take(")")
            if pin in pins:
                raise NetlistError(f"{self.path}:{line}: pin {pin} of {display(name)} connected twice")
            pins[pin] = nets
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


def single(netlist, name, pin):
    cell, pins = netlist.instances[name]
    nets = pins.get(pin, [])
    if len(nets) > 1:
        raise NetlistError(f"{display(name)} ({cell}): pin {pin} takes {len(nets)} bits")
    return nets[0] if nets else None


def check_pins(netlist):
    """Pins of the cells that a chain can pass through, so that none is misread."""
    for name, (cell, pins) in netlist.instances.items():
        if is_flop(cell):
            known = FLOP_INPUTS | FLOP_OUTPUTS
        elif is_buffer(cell) or is_inverter(cell):
            known = {"A", "Y"}
        else:
            continue
        unknown = set(pins) - known
        if unknown:
            raise NetlistError(f"{display(name)} ({cell}): unknown pins {', '.join(sorted(unknown))}")
        for pin in pins:
            single(netlist, name, pin)


def scan_flops(netlist):
    """Scan flops with an output on a net, read from the instances alone."""
    flops = []
    for name, (cell, pins) in netlist.instances.items():
        if is_flop(cell) and any(net for pin in FLOP_OUTPUTS for net in pins.get(pin, [])):
            flops.append(display(name))
    return flops


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            if is_flop(cell):
                net = single(netlist, name, "SI")
                if net:
                    self.loads[net].append(("SI", name))
            elif is_buffer(cell) or is_inverter(cell):
                net = single(netlist, name, "A")
                if net:
                    self.loads[net].append(("A", name))
        for target, source in netlist.assigns:
            if source:
                self.loads[source].append(("assign", target))

    def ends(self, start):
        """SI pins and scan outputs reached from a net through buffers and inverters, with the
        number of inversions on the way."""
        found = []
        seen = set()
        pending = [(start, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                raise NetlistError(f"loop through buffers at net {display(net)}")
            seen.add(net)
            if net.startswith("scan_out[") and self.netlist.ports.get(net) == "output":
                found.append(("port", net, inversions))
            for pin, name in self.loads.get(net, []):
                if pin == "assign":
                    pending.append((name, inversions))
                    continue
                if pin == "SI":
                    found.append(("flop", name, inversions))
                    continue
                cell = self.netlist.instances[name][0]
                output = single(self.netlist, name, "Y")
                if output:
                    pending.append((output, inversions + is_inverter(cell)))
        return found

    def chain(self, port, owner):
        """Flops from a scan input to a scan output, each with its stage's inversion."""
        flops = []
        found = self.ends(port)
        if not found:
            raise NetlistError(f"chain from {port}: reaches no SI pin or scan output")
        if len(found) > 1:
            raise NetlistError(f"chain from {port}: forks into {', '.join(display(end[1]) for end in found)}")
        kind, end, inversions = found[0]
        input_inverts = inversions % 2 == 1
        while kind == "flop":
            if end in owner:
                other = owner[end]
                what = "loops back to" if other == port else f"meets the chain from {other} at"
                raise NetlistError(f"chain from {port} {what} {display(end)}")
            owner[end] = port
            flop = end
            output = single(self.netlist, flop, "QN") or single(self.netlist, flop, "Q")
            if not output:
                raise NetlistError(f"chain from {port}: stops at {display(flop)}, whose output is open")
            found = self.ends(output)
            if not found:
                raise NetlistError(f"chain from {port}: {display(flop)} reaches no SI pin or scan output")
            if len(found) > 1:
                raise NetlistError(f"chain from {port}: {display(flop)} forks into "
                                   f"{', '.join(display(end[1]) for end in found)}")
            kind, end, inversions = found[0]
            inverted_output = single(self.netlist, flop, "QN") is not None
            flops.append((display(flop), (inversions + inverted_output) % 2 == 1))
        if not flops:
            raise NetlistError(f"chain from {port} reaches {end} through no flop")
        return {"in": port, "out": end, "input_inverts": input_inverts, "flops": flops}


def bits(netlist, name, direction):
    found = sorted((int(port[len(name) + 1:-1]), port) for port, kind in netlist.ports.items()
                   if port.startswith(name + "[") and kind == direction)
    if not found:
        raise NetlistError(f"{netlist.path}: no {direction} {name}")
    return [port for index, port in found]


def describe(netlist):
    check_pins(netlist)
    tracer = Tracer(netlist)
    owner = {}
    chains = [tracer.chain(port, owner) for port in bits(netlist, "scan_in", "input")]
    outputs = [chain["out"] for chain in chains]
    for port in bits(netlist, "scan_out", "output"):
        if outputs.count(port) != 1:
            raise NetlistError(f"{port} ends {outputs.count(port)} chains")
    return chains


def write(netlist, chains, path):
    total = sum(len(chain["flops"]) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        f"# scan chains of {netlist.module}, written by scripts/scan_chains.py",
        "# Flops are listed in shift order, the first after scan_in first. The polarity of a",
        "# stage is invert when the value reaching the next SI (or scan_out) after a shift is the",
        "# complement of the value at this flop's SI, and keep when it is the same value.",
        f"design {netlist.module}",
        f"netlist {netlist.path}",
        f"sha256 {netlist.sha256}",
        f"chains {len(chains)}",
        f"flops {total}",
        f"longest {longest}",
    ]
    for index, chain in enumerate(chains):
        lines += [
            "",
            f"chain {index}",
            f"scan_in {chain['in']}",
            f"scan_out {chain['out']}",
            f"length {len(chain['flops'])}",
            f"input {POLARITY[chain['input_inverts']]}",
        ]
        lines += [f"{position} {POLARITY[inverts]} {flop}"
                  for position, (flop, inverts) in enumerate(chain["flops"], 1)]
        lines.append(f"end chain {index}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return total, longest


def read_description(path):
    """Header fields and chains of a description, every line checked."""
    header = {}
    chains = []
    chain = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if chain is None:
                if words[0] == "chain" and len(words) == 2:
                    chain = {"index": int(words[1]), "flops": []}
                elif len(words) == 2 and words[0] in ("design", "netlist", "sha256", "chains", "flops", "longest"):
                    header[words[0]] = words[1]
                else:
                    raise NetlistError(f"{where}: cannot read {line.strip()!r}")
            elif words[0] in ("scan_in", "scan_out", "length", "input") and len(words) == 2:
                chain[words[0]] = words[1]
            elif words[:2] == ["end", "chain"] and len(words) == 3:
                if int(words[2]) != chain["index"]:
                    raise NetlistError(f"{where}: ends chain {words[2]} inside chain {chain['index']}")
                if int(chain.get("length", -1)) != len(chain["flops"]):
                    raise NetlistError(f"{where}: chain {chain['index']} gives length {chain.get('length')} "
                                       f"and lists {len(chain['flops'])} flops")
                chains.append(chain)
                chain = None
            elif len(words) == 3 and words[0].isdigit() and words[1] in POLARITY.values():
                if int(words[0]) != len(chain["flops"]) + 1:
                    raise NetlistError(f"{where}: position {words[0]} out of order")
                chain["flops"].append((words[2], words[1] == "invert"))
            else:
                raise NetlistError(f"{where}: cannot read {line.strip()!r}")
    if chain is not None:
        raise NetlistError(f"{path}: chain {chain['index']} has no end")
    for key in ("design", "sha256", "chains", "flops", "longest"):
        if key not in header:
            raise NetlistError(f"{path}: no {key} line")
    for chain in chains:
        for key in ("scan_in", "scan_out", "input"):
            if key not in chain:
                raise NetlistError(f"{path}: chain {chain['index']} has no {key} line")
    if int(header["chains"]) != len(chains):
        raise NetlistError(f"{path}: {header['chains']} chains given, {len(chains)} listed")
    return header, chains


def full_scan(netlist_path, description_path):
    netlist = Netlist(netlist_path)
    header, chains = read_description(description_path)
    if header["sha256"] != netlist.sha256:
        raise NetlistError(f"{description_path} was written from another netlist (sha256 {header['sha256'][:12]}, "
                           f"{netlist_path} {netlist.sha256[:12]})")

    required = scan_flops(netlist)
    listed = [flop for chain in chains for flop, inverts in chain["flops"]]
    counts = defaultdict(int)
    for flop in listed:
        counts[flop] += 1
    required_set = set(required)
    missing = sorted(required_set - set(listed))
    extra = sorted(set(listed) - required_set)
    twice = sorted(flop for flop, count in counts.items() if count > 1)

    print(f"{netlist_path}: {len(required)} scan flops drive a net")
    print(f"{description_path}: {len(listed)} flops on {len(chains)} chains")
    for flop in missing:
        print(f"missing  {flop}")
    for flop in extra:
        print(f"extra    {flop}")
    for flop in twice:
        print(f"twice    {flop}")
    if missing or extra or twice:
        print(f"full scan: FAIL ({len(missing)} missing, {len(extra)} extra, {len(twice)} listed twice)")
        return 1
    print(f"full scan: pass ({len(required)} scan flops, each on one chain)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["describe", "full-scan"])
    parser.add_argument("netlist")
    parser.add_argument("description")
    args = parser.parse_args()
    try:
        if args.action == "full-scan":
            return full_scan(args.netlist, args.description)
        netlist = Netlist(args.netlist)
        chains = describe(netlist)
        total, longest = write(netlist, chains, args.description)
        lengths = sorted({len(chain["flops"]) for chain in chains})
        print(f"{args.description}: {len(chains)} chains of {' or '.join(map(str, lengths))} flops, "
              f"{total} flops, longest {longest}")
        return 0
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: FAIL {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
