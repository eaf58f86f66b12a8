#!/usr/bin/env python3
"""Scan chains of a top whose chains pass through hardened blocks, and full scan over both levels."""
import argparse
import hashlib
import re
import sys

from scan_chains import (POLARITY, NetlistError, Netlist, Tracer, bits, check_pins, display, is_inverter,
                         read_description, scan_flops, single)

SEPARATOR = "/"
PLAIN = re.compile(r"(ASYNC_)?D(FF|HL|LL)\w*_ASAP7_75t_")


def combined_sha256(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def block_segments(block):
    """Segments of the block, scan_in[k] to scan_out[k]: the input's inversion and the flops."""
    check_pins(block)
    tracer = Tracer(block)
    owner = {}
    segments = {}
    for port in bits(block, "scan_in", "input"):
        index = int(port[len("scan_in["):-1])
        segment = tracer.chain(port, owner)
        if segment["out"] != f"scan_out[{index}]":
            raise NetlistError(f"{block.path}: segment from {port} ends at {segment['out']}")
        segments[index] = segment
    outputs = bits(block, "scan_out", "output")
    if len(outputs) != len(segments):
        raise NetlistError(f"{block.path}: {len(segments)} scan inputs and {len(outputs)} scan outputs")
    return segments


class TopTracer(Tracer):
    """The top's tracer, with the blocks' scan inputs as ends of a path and their outputs as starts."""

    def __init__(self, top, block_module):
        super().__init__(top)
        self.blocks = sorted(name for name, (cell, pins) in top.instances.items() if cell == block_module)
        if not self.blocks:
            raise NetlistError(f"{top.path}: no instance of {block_module}")
        self.block_inputs = {}
        self.block_outputs = {}
        for name in self.blocks:
            if SEPARATOR in display(name):
                raise NetlistError(f"{top.path}: block instance {display(name)} has '{SEPARATOR}' in its name")
            pins = top.instances[name][1]
            for pin, table in (("scan_in", self.block_inputs), ("scan_out", self.block_outputs)):
                nets = pins.get(pin, [])
                if not nets:
                    raise NetlistError(f"{top.path}: {display(name)} has no {pin} connection")
                for position, net in enumerate(nets):
                    index = len(nets) - 1 - position
                    if net is None:
                        raise NetlistError(f"{top.path}: {display(name)} {pin}[{index}] is tied to a constant")
                    table[(name, index)] = net
            for (owner, index), net in self.block_inputs.items():
                if owner == name:
                    self.loads[net].append(("block", (name, index)))

    def ends(self, start):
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
                elif pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "block":
                    found.append(("block", name, inversions))
                else:
                    cell = self.netlist.instances[name][0]
                    output = single(self.netlist, name, "Y")
                    if output:
                        pending.append((output, inversions + is_inverter(cell)))
        return found


def where(end):
    kind, target, inversions = end
    if kind == "block":
        return f"{display(target[0])} scan_in[{target[1]}]"
    return display(target)


def top_chain(tracer, segments, port, owner, used):
    """Flops from a scan input of the top to a scan output, through the blocks' segments."""
    flops = []
    input_inverts = None

    def close_stage(inversions):
        nonlocal input_inverts
        if flops:
            flops[-1][1] = inversions % 2 == 1
        else:
            input_inverts = inversions % 2 == 1

    def next_end(net, what):
        found = tracer.ends(net)
        if not found:
            raise NetlistError(f"chain from {port}: {what} reaches no SI pin, block scan input or scan output")
        if len(found) > 1:
            raise NetlistError(f"chain from {port}: {what} forks into {', '.join(where(end) for end in found)}")
        return found[0]

    kind, target, inversions = next_end(port, port)
    pending = inversions
    while kind != "port":
        if kind == "flop":
            name = display(target)
            if SEPARATOR in name:
                raise NetlistError(f"{tracer.netlist.path}: flop {name} has '{SEPARATOR}' in its name")
            if name in owner:
                raise NetlistError(f"chain from {port} meets the chain from {owner[name]} at {name}")
            owner[name] = port
            close_stage(pending)
            flops.append([name, None])
            output = single(tracer.netlist, target, "QN") or single(tracer.netlist, target, "Q")
            if not output:
                raise NetlistError(f"chain from {port}: stops at {name}, whose output is open")
            pending = single(tracer.netlist, target, "QN") is not None
            kind, target, inversions = next_end(output, name)
            pending += inversions
            continue
        instance, index = target
        if target in used:
            raise NetlistError(f"chain from {port} meets the chain from {used[target]} at {where((kind, target, 0))}")
        used[target] = port
        if index not in segments:
            raise NetlistError(f"chain from {port}: {display(instance)} has no segment {index}")
        segment = segments[index]
        close_stage(pending + segment["input_inverts"])
        for flop, inverts in segment["flops"]:
            flops.append([f"{display(instance)}{SEPARATOR}{flop}", inverts])
        pending = flops[-1][1]
        output = tracer.block_outputs[(instance, index)]
        kind, target, inversions = next_end(output, f"{display(instance)} scan_out[{index}]")
        pending += inversions
    close_stage(pending)
    if not flops:
        raise NetlistError(f"chain from {port} reaches {target} through no flop")
    return {"in": port, "out": target, "input_inverts": input_inverts,
            "flops": [(flop, inverts) for flop, inverts in flops], "blocks": []}


def describe(top, block, block_module):
    segments = block_segments(block)
    check_pins(top)
    tracer = TopTracer(top, block_module)
    owner = {}
    used = {}
    chains = [top_chain(tracer, segments, port, owner, used) for port in bits(top, "scan_in", "input")]
    outputs = [chain["out"] for chain in chains]
    for port in bits(top, "scan_out", "output"):
        if outputs.count(port) != 1:
            raise NetlistError(f"{port} ends {outputs.count(port)} chains")
    unused = sorted(set(tracer.block_inputs) - set(used))
    if unused:
        raise NetlistError("segments on no chain: " + ", ".join(f"{display(name)} {index}" for name, index in unused))
    for chain in chains:
        chain["blocks"] = [f"{display(name)} {index}" for (name, index), port in sorted(used.items())
                           if port == chain["in"]]
    return tracer.blocks, segments, chains


def check_order(blocks, chains, per_block):
    for index, chain in enumerate(chains):
        expected = [f"{display(blocks[index // per_block])} {index % per_block}"] if index // per_block < len(blocks) else []
        if chain["blocks"] != expected:
            raise NetlistError(f"chain {index} passes {', '.join(chain['blocks']) or 'no segment'}, "
                               f"not {', '.join(expected) or 'none'}")


def write(top, block, blocks, chains, path):
    total = sum(len(chain["flops"]) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        f"# scan chains of {top.module} with its {block.module} blocks, written by scripts/hier_scan.py",
        "# Flops are listed in shift order, the first after scan_in first, and a block's flop is named",
        f"# INSTANCE{SEPARATOR}FLOP. The polarity of a stage is invert when the value reaching the next SI",
        "# (or scan_out) after a shift is the complement of the value at this flop's SI, and keep when",
        "# it is the same value. The sha256 is that of the top's netlist followed by the block's.",
        f"# block {block.module} {block.path}",
        f"# instances {' '.join(display(name) for name in blocks)}",
        f"design {top.module}",
        f"netlist {top.path}",
        f"sha256 {combined_sha256([top.path, block.path])}",
        f"chains {len(chains)}",
        f"flops {total}",
        f"longest {longest}",
    ]
    for index, chain in enumerate(chains):
        lines += [
            "",
            f"chain {index}",
            f"# segments {', '.join(chain['blocks']) or 'none'}",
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


def full_scan(top_path, block_path, block_module, description_path):
    top = Netlist(top_path)
    block = Netlist(block_path)
    header, chains = read_description(description_path)
    sha256 = combined_sha256([top_path, block_path])
    if header["sha256"] != sha256:
        raise NetlistError(f"{description_path} was written from other netlists (sha256 {header['sha256'][:12]}, "
                           f"{top_path} and {block_path} {sha256[:12]})")

    instances = sorted(display(name) for name, (cell, pins) in top.instances.items() if cell == block_module)
    if not instances:
        raise NetlistError(f"{top_path}: no instance of {block_module}")
    top_flops = scan_flops(top)
    block_flops = scan_flops(block)
    plain = [f"{display(name)} ({cell})" for name, (cell, pins) in top.instances.items() if PLAIN.match(cell)]
    plain += [f"{instance}{SEPARATOR}{display(name)} ({cell})" for instance in instances
              for name, (cell, pins) in block.instances.items() if PLAIN.match(cell)]
    required = top_flops + [f"{instance}{SEPARATOR}{flop}" for instance in instances for flop in block_flops]
    listed = [flop for chain in chains for flop, inverts in chain["flops"]]
    counts = {}
    for flop in listed:
        counts[flop] = counts.get(flop, 0) + 1
    required_set = set(required)
    missing = sorted(required_set - set(listed))
    extra = sorted(set(listed) - required_set)
    twice = sorted(flop for flop, count in counts.items() if count > 1)

    print(f"{top_path}: {len(top_flops)} scan flops drive a net")
    print(f"{block_path}: {len(block_flops)} scan flops drive a net, in each of {', '.join(instances)}")
    print(f"{description_path}: {len(listed)} flops on {len(chains)} chains")
    for flop in missing:
        print(f"missing  {flop}")
    for flop in extra:
        print(f"extra    {flop}")
    for flop in twice:
        print(f"twice    {flop}")
    for flop in plain:
        print(f"no scan  {flop}")
    if missing or extra or twice or plain:
        print(f"full scan: FAIL ({len(missing)} missing, {len(extra)} extra, {len(twice)} listed twice, "
              f"{len(plain)} flops or latches without scan)")
        return 1
    print(f"full scan: pass ({len(required)} scan flops, {len(top_flops)} in the top and {len(block_flops)} in each "
          f"of {len(instances)} blocks, each on one chain)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["describe", "full-scan"])
    parser.add_argument("top", help="netlist of the top")
    parser.add_argument("block", help="netlist of the block")
    parser.add_argument("description")
    parser.add_argument("--block-module", default="mdr_lane_back")
    parser.add_argument("--segments-per-block", type=int, default=None,
                        help="chain c must pass segment c modulo this of the block that comes c divided by it in name order")
    args = parser.parse_args()
    try:
        if args.action == "full-scan":
            return full_scan(args.top, args.block, args.block_module, args.description)
        top = Netlist(args.top)
        block = Netlist(args.block)
        if block.module != args.block_module:
            raise NetlistError(f"{args.block} holds module {block.module}, not {args.block_module}")
        blocks, segments, chains = describe(top, block, args.block_module)
        if args.segments_per_block:
            check_order(blocks, chains, args.segments_per_block)
        total, longest = write(top, block, blocks, chains, args.description)
        lengths = sorted({len(chain["flops"]) for chain in chains})
        segment_lengths = sorted({len(segment["flops"]) for segment in segments.values()})
        print(f"{args.description}: {len(chains)} chains of {' or '.join(map(str, lengths))} flops, {total} flops, "
              f"longest {longest}; {len(segments)} segments of {' or '.join(map(str, segment_lengths))} flops "
              f"in each of {len(blocks)} blocks")
        return 0
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: FAIL {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
