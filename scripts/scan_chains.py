#!/usr/bin/env python3
"""Scan chain description"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CHAINS = 17
FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
DRIVING_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*|\[[^\]]*\]|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S)")


class ChainError(Exception):
    pass


def statements(path):
    """Yield the netlist's statements as lists of words, escapes removed."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    words = []
    for match in TOKEN.finditer(text):
        word = match.group(1) or match.group(2)
        if match.group(2) in (";", "endmodule"):
            if words:
                yield words
            words = []
            continue
        words.append(word)
    if words:
        raise ChainError(f"{path} ends inside a statement")


def bits(words):
    """Port bits of a declaration such as: output [16:0] scan_out, other."""
    width = None
    names = []
    for word in words[1:]:
        if word.startswith("["):
            high, low = (int(value) for value in word[1:-1].split(":"))
            width = range(min(high, low), max(high, low) + 1)
        elif word != ",":
            names.append(word)
    return [f"{name}[{bit}]" for name in names for bit in width] if width else names


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.parent = {}
        modules = 0
        for words in statements(path):
            kind = words[0]
            if kind == "module":
                modules += 1
                self.name = words[1]
            elif kind == "input":
                self.inputs.update(bits(words))
            elif kind == "output":
                self.outputs.update(bits(words))
            elif kind in ("wire", "inout", "supply0", "supply1"):
                continue
            elif kind == "assign":
                equal = words.index("=")
                self.join("".join(words[1:equal]), "".join(words[equal + 1:]))
            else:
                self.add_instance(words)
        if modules != 1:
            raise ChainError(f"{path} holds {modules} modules, not one flat module")

        # Index each net's ports and its driving pin
        self.ports = {}
        for port in self.inputs | self.outputs:
            self.ports.setdefault(self.find(port), set()).add(port)
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in DRIVING_PINS and net:
                    self.drivers.setdefault(self.find(net), []).append((name, pin))

    def add_instance(self, words):
        master, name = words[0], words[1]
        index = 2
        if words[index] == "#":
            raise ChainError(f"instance {name} ({master}) has parameters, which a flat netlist never has")
        pins = {}
        depth = 0
        pin = None
        net = []
        for word in words[index:]:
            if word == "(":
                depth += 1
                if depth == 2:
                    net = []
                continue
            if word == ")":
                depth -= 1
                if depth == 1 and pin is not None:
                    pins[pin] = "".join(net)
                    pin = None
                continue
            if depth == 1 and word not in (".", ","):
                pin = word
            elif depth == 2:
                net.append(word)
        self.instances[name] = (master, pins)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def driver(self, net):
        """The instance and pin that drive a net, or None at an input port."""
        root = self.find(net)
        if self.ports.get(root, set()) & self.inputs:
            return None
        found = self.drivers.get(root, [])
        if len(found) != 1:
            raise ChainError(f"net {net} has {len(found)} drivers")
        return found[0]


def trace_chain(netlist, chain):
    """Walk back from scan_out through buffers, inverters and QN to SI, then turn the walk round."""
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    for port, ports in ((scan_in, netlist.inputs), (scan_out, netlist.outputs)):
        if port not in ports:
            raise ChainError(f"chain {chain}: the netlist has no port {port}")

    steps = []
    seen = set()
    net = scan_out
    while True:
        driver = netlist.driver(net)
        if driver is None:
            reached = sorted(netlist.ports[netlist.find(net)] & netlist.inputs)
            if reached != [scan_in]:
                raise ChainError(f"chain {chain}: {scan_out} leads back to {', '.join(reached)}, not {scan_in}")
            break
        name, pin = driver
        master, pins = netlist.instances[name]
        if name in seen:
            raise ChainError(f"chain {chain}: the walk from {scan_out} comes back to {name}")
        seen.add(name)
        if FLOP.match(master) and pin == "QN":
            steps.append(("flop", name))
            net = pins.get("SI")
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            steps.append(("inverter" if INVERTER.match(master) else "buffer", name))
            net = pins.get("A")
        else:
            raise ChainError(f"chain {chain}: the path to {scan_out} passes through {name} ({master}, pin {pin})")
        if not net:
            raise ChainError(f"chain {chain}: {name} ({master}) has an open input on the chain")

    # Count inversions from scan_in: each inverter and each QN output turns the bit
    flops = []
    inverted = False
    for kind, name in reversed(steps):
        if kind == "flop":
            flops.append({"instance": name, "si_inverted": inverted})
        if kind != "buffer":
            inverted = not inverted
    if not flops:
        raise ChainError(f"chain {chain}: no scan flop lies between {scan_in} and {scan_out}")
    return {"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "length": len(flops),
            "scan_out_inverted": inverted, "flops": flops}


def clock_of(netlist, flop, cache):
    """Clock port and edge that a flop's CLK pin follows, through the tree and clock gates."""
    net = netlist.instances[flop][1].get("CLK")
    walked = []
    inverted = False
    while True:
        root = netlist.find(net)
        if root in cache:
            port, edge_inverted = cache[root]
            inverted ^= edge_inverted
            break
        walked.append((root, inverted))
        driver = netlist.driver(net)
        if driver is None:
            port = min(netlist.ports[root] & netlist.inputs)
            break
        name, pin = driver
        master, pins = netlist.instances[name]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            net = pins.get("CLK")
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            net = pins.get("A")
            inverted ^= bool(INVERTER.match(master))
        else:
            raise ChainError(f"the clock of {flop} comes from {name} ({master}), not from a port")
        if len(walked) > 64:
            raise ChainError(f"the clock of {flop} is more than 64 cells deep")

    # Remember every net of the walk with its own inversion to the port
    for root, before in walked:
        cache[root] = (port, inverted ^ before)
    return port, inverted


def read_complement(path, netlist):
    """Flops that synthesis lists as storing the complement of their RTL register."""
    names = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if len(name.split()) != 1:
            raise ChainError(f"{path} line {number} holds more than one name: {name}")
        if name not in netlist.instances:
            raise ChainError(f"{path} line {number} names {name}, which the netlist does not hold")
        master = netlist.instances[name][0]
        if not FLOP.match(master):
            raise ChainError(f"{path} line {number} names {name} ({master}), which is not a scan flop")
        if name in names:
            raise ChainError(f"{path} line {number} names {name} a second time")
        names.add(name)
    return names


def describe(netlist, complement):
    chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]
    for chain in chains:
        for flop in chain["flops"]:
            flop["complement"] = flop["instance"] in complement

    # Every scan flop on exactly one chain
    scan_flops = {name for name, (master, _) in netlist.instances.items() if FLOP.match(master)}
    placed = [flop["instance"] for chain in chains for flop in chain["flops"]]
    if len(placed) != len(set(placed)):
        raise ChainError("a scan flop lies on two chains")
    missing = sorted(scan_flops - set(placed))
    if missing:
        raise ChainError(f"{len(missing)} of {len(scan_flops)} scan flops lie on no chain, {missing[0]} first")

    # One shift clock a chain
    cache = {}
    for chain in chains:
        clocks = {clock_of(netlist, flop["instance"], cache) for flop in chain["flops"]}
        if len(clocks) != 1:
            names = ", ".join(f"{port} {'falling' if inverted else 'rising'}" for port, inverted in sorted(clocks))
            raise ChainError(f"chain {chain['chain']} shifts on more than one clock edge: {names}")
        port, inverted = clocks.pop()
        chain["clock"] = port
        chain["edge"] = "falling" if inverted else "rising"
    return chains


def yes_no(value):
    return "yes" if value else "no"


def write_text(path, chains, source, complement_source, design):
    lines = [
        f"# Scan chains of {design}",
        f"# Generated by make views from {source} and {complement_source}.",
        "# Do not edit, because make views writes it afresh.",
        "#",
        "# Each chain shifts one bit on every active edge of its clock while scan_en is 1.",
        "# Position 1 is the flop next to scan_in. 'yes' in the second column means that",
        "# the value at the flop's SI pin is the complement of the bit applied at scan_in.",
        "# scan_out_inverted says the same of the bit at scan_out. 'yes' in the third",
        "# column means that the flop stores the complement of its RTL register, as",
        "# synthesis made it, so the bit it shifts out is inverted once more. Instance",
        "# names are those of the netlist, without the Verilog escape.",
        "",
        f"chains {len(chains)}",
        f"flops {sum(chain['length'] for chain in chains)}",
    ]
    for chain in chains:
        lines += [
            "",
            f"chain {chain['chain']}",
            f"  scan_in            {chain['scan_in']}",
            f"  scan_out           {chain['scan_out']}",
            f"  clock              {chain['clock']}, {chain['edge']} edge",
            f"  length             {chain['length']}",
            f"  scan_out_inverted  {yes_no(chain['scan_out_inverted'])}",
            "  # position  si_inverted  complement  instance",
        ]
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f"  {position:<10}  {yes_no(flop['si_inverted']):<11}  "
                         f"{yes_no(flop['complement']):<10}  {flop['instance']}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_json(path, chains, source, complement_source, design):
    keys = ("chain", "scan_in", "scan_out", "clock", "edge", "length", "scan_out_inverted", "flops")
    description = {
        "generated": f"by make views from {source} and {complement_source}; do not edit",
        "design": design,
        "netlist": source,
        "complement": complement_source,
        "chains": [{key: chain[key] for key in keys} for chain in chains],
    }
    Path(path).write_text(json.dumps(description, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-inserted flat netlist")
    parser.add_argument("--text", required=True, help="description for the reader")
    parser.add_argument("--json", required=True, help="the same description as JSON")
    parser.add_argument("--complement", required=True, help="synthesis list of flops that store the complement")
    args = parser.parse_args()

    # Name the inputs as the build does, never by an absolute path
    source = os.path.relpath(args.netlist)
    complement_source = os.path.relpath(args.complement)
    print(f"scan-chains: reading {source} and {complement_source}")
    try:
        netlist = Netlist(args.netlist)
        complement = read_complement(args.complement, netlist)
        chains = describe(netlist, complement)
    except (ChainError, OSError) as error:
        print(f"scan-chains: FAIL, {error}")
        return 1
    print(f"scan-chains: {len(complement)} flops store the complement of their RTL register")
    for chain in chains:
        print(f"scan-chains: chain {chain['chain']}: {chain['length']} flops on {chain['clock']}, "
              f"scan_out {'inverted' if chain['scan_out_inverted'] else 'not inverted'}")

    # Write both files or neither
    try:
        write_text(args.text, chains, source, complement_source, netlist.name)
        write_json(args.json, chains, source, complement_source, netlist.name)
    except OSError:
        for path in (args.text, args.json):
            Path(path).unlink(missing_ok=True)
        raise
    print(f"scan-chains: wrote {os.path.relpath(args.text)} and {os.path.relpath(args.json)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
