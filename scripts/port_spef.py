#!/usr/bin/env python3
"""Write the parasitics of a block's port nets as nets of the top that instantiates it.

Read with -path, a block's SPEF leaves the nets at its ports unannotated at the top, because
their drivers or loads lie outside the block. This script copies those nets into a SPEF of the
top: each keeps the port's name, and every instance and internal net under it takes the instance
path as a prefix.
"""
import argparse
import re
import sys

SECTION = re.compile(r"^\*(CONN|CAP|RES|INDUC|END)\b")


class SpefError(Exception):
    pass


def read(path):
    """Header lines, name map, port names and the D_NET sections of a SPEF."""
    header, names, ports, nets = [], {}, [], []
    part = "header"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                part = "names"
                continue
            if line.startswith("*PORTS"):
                part = "ports"
                continue
            if line.startswith("*D_NET"):
                part = "net"
                fields = line.split()
                if len(fields) != 3:
                    raise SpefError("line %d: unparsed D_NET: %s" % (number, line))
                nets.append([fields[1], fields[2], []])
                continue
            if part == "header":
                header.append(line)
            elif part == "names":
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 2 or not fields[0].startswith("*"):
                    raise SpefError("line %d: unparsed name map entry: %s" % (number, line))
                names[fields[0]] = fields[1]
            elif part == "ports":
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) < 2:
                    raise SpefError("line %d: unparsed port: %s" % (number, line))
                ports.append(names.get(fields[0], fields[0]))
            elif part == "net":
                nets[-1][2].append((number, line))
    return header, names, ports, nets


def rename(node, names, ports, instance):
    """A node of the block's SPEF as the top sees it."""
    owner, colon, pin = node.partition(":")
    owner = names.get(owner, owner)
    if owner not in ports:
        owner = instance + "/" + owner
    return owner + colon + pin


def port_nets(path, instance, design):
    header, names, ports, nets = read(path)
    if not ports:
        raise SpefError("%s has no ports" % path)
    lines = []
    for line in header:
        if line.startswith("*DESIGN "):
            line = '*DESIGN "%s"' % design
        lines.append(line)
    found = set()
    for name, total, body in nets:
        net = names.get(name, name)
        if net not in ports:
            continue
        found.add(net)
        lines.append("*D_NET %s %s" % (net, total))
        for number, line in body:
            fields = line.split()
            if not fields:
                lines.append(line)
            elif SECTION.match(fields[0]):
                lines.append(line)
            elif fields[0] == "*P" and len(fields) >= 3:
                lines.append(" ".join([fields[0], rename(fields[1], names, ports, instance)] + fields[2:]))
            elif fields[0] == "*I" and len(fields) >= 3:
                fields[1] = rename(fields[1], names, ports, instance)
                lines.append(" ".join(fields))
            elif fields[0].isdigit() and len(fields) in (3, 4):
                nodes = [rename(node, names, ports, instance) for node in fields[1:-1]]
                lines.append(" ".join([fields[0]] + nodes + [fields[-1]]))
            else:
                raise SpefError("line %d: unparsed line in net %s: %s" % (number, net, line))
    missing = [port for port in ports if port not in found]
    if missing:
        raise SpefError("no net for %d ports: %s" % (len(missing), " ".join(missing[:10])))
    return lines, len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF of the block")
    parser.add_argument("instance", help="path of the block's instance in the top")
    parser.add_argument("design", help="name of the top")
    parser.add_argument("output", help="SPEF of the top to write")
    args = parser.parse_args()
    try:
        lines, count = port_nets(args.spef, args.instance, args.design)
    except (OSError, SpefError) as error:
        print("port_spef: %s" % error, file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d port nets of %s written to %s" % (count, args.instance, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
