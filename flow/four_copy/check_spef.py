#!/usr/bin/env python3
# Signal net connectivity of the extracted trial top

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def top_ports(netlist):
    """Every bit of every port of the top module."""
    ports = []
    for line in netlist.read_text().splitlines():
        match = PORT.match(line)
        if not match:
            continue
        _, high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
    return ports


def read_spef(path):
    """Pins and resistor graph of every net, with names unmapped."""
    names = {}
    nets = {}
    section = None
    net = None

    def unmap(token):
        head, colon, tail = token.partition(":")
        head = names.get(head, head)
        return f"{head}:{tail}" if colon else head

    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*NAME_MAP":
            section = "map"
        elif key == "*D_NET":
            net = unmap(words[1])
            nets[net] = {"pins": [], "edges": []}
            section = None
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*END":
            net = None
            section = None
        elif section == "map" and len(words) == 2 and key[1:].isdigit():
            names[key] = words[1]
        elif net and section == "*CONN" and key in ("*P", "*I"):
            nets[net]["pins"].append(unmap(words[1]))
        elif net and section == "*RES" and len(words) >= 4:
            nets[net]["edges"].append((unmap(words[1]), unmap(words[2])))
        elif section == "map" and key.startswith("*"):
            section = None
    return nets


def joined(pins, edges):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins}) == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("spef", type=Path)
    args = parser.parse_args()

    ports = top_ports(args.netlist)
    nets = read_spef(args.spef)
    if not ports:
        sys.exit(f"four-copy: no ports found in {args.netlist} FAIL")

    missing = [port for port in ports if port not in nets]
    single = [port for port in ports if port in nets and len(nets[port]["pins"]) < 2]
    opens = [port for port in ports if port in nets and len(nets[port]["pins"]) >= 2
             and not joined(nets[port]["pins"], nets[port]["edges"])]
    for label, names in (("not extracted", missing), ("with one pin", single), ("open", opens)):
        if names:
            print(f"four-copy: {len(names)} nets {label}: {' '.join(names[:8])}")
    ok = not (missing or single or opens)
    print(f"four-copy: {len(ports) - len(missing) - len(single) - len(opens)} of {len(ports)} signal nets "
          f"join all their pins in the extracted wiring {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
