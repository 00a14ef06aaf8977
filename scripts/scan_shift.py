#!/usr/bin/env python3
"""Scan chain trace and shift judgement"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CHAINS = 17
FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
OWN_MODELS = re.compile(r"^(SDFH|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SEARCH_DEPTH = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def tokens(text):
    """Split Verilog text into identifiers, numbers and punctuation."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path):
    """Return the instances (name -> master, pins) and the net aliases of a flat netlist."""
    instances = {}
    aliases = []
    words = list(tokens(Path(path).read_text()))
    index = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    while index < len(words):
        word = words[index]

        # Skip declarations and the header
        if word in keywords:
            while index < len(words) and words[index] != ";" and words[index] != "endmodule":
                index += 1
            index += 1
            continue

        # Record assign a = b as an alias
        if word == "assign":
            end = words.index(";", index)
            equal = words.index("=", index)
            aliases.append(("".join(words[index + 1:equal]), "".join(words[equal + 1:end])))
            index = end + 1
            continue

        # Read one instance: master, name, named connections
        master, name = word, words[index + 1]
        index += 2
        if words[index] == "#":
            depth = 0
            while True:
                index += 1
                depth += words[index] == "("
                depth -= words[index] == ")"
                if depth == 0:
                    break
            name = words[index + 1]
            index += 1
        pins = {}
        index += 1
        while words[index] != ")":
            if words[index] == ".":
                pin = words[index + 1]
                index += 3
                net = []
                while words[index] != ")":
                    net.append(words[index])
                    index += 1
                pins[pin] = "".join(net) or None
            index += 1
        instances[name] = (master, pins)
        index += 2
    return instances, aliases


class Nets:
    """Union of nets joined by assign statements, with the pins on each."""

    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net is not None and pin not in OUTPUT_PINS:
                    self.loads.setdefault(self.find(net), []).append((name, pin))
        self.ports = {}
        for left, right in aliases:
            self.ports.setdefault(self.find(left), set()).update((left, right))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def names(self, net):
        root = self.find(net)
        return self.ports.get(root, set()) | {net, root}


def trace_chain(chain, instances, nets):
    """Follow scan_in[chain] through SI pins, buffers and inverters to scan_out[chain]."""
    port_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if port_out in nets.names(net):
            return {"length": len(flops), "inversions": inversions, "first": flops[0] if flops else None,
                    "last": flops[-1] if flops else None, "cut": None}

        # Search forward through buffers and inverters for the next SI pin or the port
        frontier = [(net, 0, [])]
        found = []
        for depth in range(SEARCH_DEPTH):
            following = []
            for current, inverted, path in frontier:
                if port_out in nets.names(current) and current != net:
                    found.append(("port", current, inverted, path))
                    continue
                for name, pin in nets.loads.get(nets.find(current), []):
                    master = instances[name][0]
                    if pin == "SI" and FLOP.match(master):
                        found.append(("flop", name, inverted, path))
                    elif pin == "A" and PASS_THROUGH.match(master):
                        output = instances[name][1].get("Y")
                        if output is not None and name not in path:
                            following.append((output, inverted + master.startswith(("INV", "CKINV")), path + [name]))
            if found:
                break
            frontier = following
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            reason = "no scan input or port follows" if not found else f"{len(found)} scan inputs follow"
            return {"length": len(flops), "inversions": inversions, "first": flops[0] if flops else None,
                    "last": where, "cut": f"{reason} {where}"}

        kind, target, inverted, path = found[0]
        inversions += inverted
        if kind == "port":
            net = target
            continue
        if target in seen:
            return {"length": len(flops), "inversions": inversions, "first": flops[0], "last": target,
                    "cut": f"loop back to {target}"}
        seen.add(target)
        flops.append(target)
        inversions += 1
        net = instances[target][1].get("QN")
        if net is None:
            return {"length": len(flops), "inversions": inversions, "first": flops[0], "last": target,
                    "cut": f"QN of {target} drives nothing"}


def write_cells(masters, out):
    """Write the kit's models of the masters in use, renamed for each threshold flavor."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    modules = {}
    for file_name in KIT_FILES:
        text = (kit / file_name).read_text()
        text = re.sub(r"primitive.*?endprimitive", "", text, flags=re.S)
        text = re.sub(r"specify.*?endspecify", "", text, flags=re.S)
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, flags=re.S | re.M):
            modules[match.group(1)] = match.group(0)
    written = []
    missing = []
    for master in sorted(masters):
        if OWN_MODELS.match(master) or master.startswith("fake"):
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base not in modules:
            missing.append(master)
            continue
        written.append(modules[base].replace(base, master, 1))
    out.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(written) + "\n")
    return missing


def prepare(args):
    print(f"scan-shift: reading {args.netlist}")
    instances, aliases = read_netlist(args.netlist)
    nets = Nets(instances, aliases)
    masters = {master for master, _ in instances.values()}
    flop_count = sum(1 for master, _ in instances.values() if FLOP.match(master))
    print(f"scan-shift: {len(instances)} instances, {flop_count} scan flops")

    # Trace every chain
    chains = []
    for chain in range(CHAINS):
        result = trace_chain(chain, instances, nets)
        chains.append(result)
        state = f"cut: {result['cut']}" if result["cut"] else "reaches its scan output"
        print(f"scan-shift: chain {chain}: {result['length']} flops, {result['inversions']} inversions, {state}")
    traced = sum(chain["length"] for chain in chains)
    print(f"scan-shift: {traced} of {flop_count} scan flops on the traced chains")

    # Write the cell models and the file list
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missing = write_cells(masters, out / "cells.v")
    if missing:
        print(f"scan-shift: no model for {', '.join(missing)}")
        return 1
    lengths = [chain["length"] for chain in chains]
    cycles = 2 * max(lengths) + 16
    summary = {"netlist": str(args.netlist), "flops": flop_count, "cycles": cycles, "chains": chains}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"scan-shift: {cycles} shift cycles will load and unload the longest chain")
    return 0


def find_delay(inputs, outputs, polarity):
    """Smallest delay at which the outputs repeat the inputs, or None."""
    flip = str.maketrans("01", "10")
    for delay in range(1, len(inputs) - 16):
        expected = inputs[: len(inputs) - delay]
        if polarity:
            expected = expected.translate(flip)
        if outputs[delay:] == expected:
            return delay
    return None


def judge(args):
    summary = json.loads(Path(args.chains).read_text())
    samples = {}
    for line in Path(args.log).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "shift":
            samples[int(fields[1])] = (fields[2], fields[3])
    cycles = summary["cycles"]
    if len(samples) != cycles:
        print(f"scan-shift: the log holds {len(samples)} of {cycles} shift cycles")
        return 1

    # Bits of each chain, one character a cycle, chain 0 rightmost in the log
    failures = 0
    for chain, expected in enumerate(summary["chains"]):
        inputs = "".join(samples[cycle][0][CHAINS - 1 - chain] for cycle in range(cycles))
        outputs = "".join(samples[cycle][1][CHAINS - 1 - chain] for cycle in range(cycles))
        observed = [(find_delay(inputs, outputs, polarity), polarity) for polarity in (0, 1)]
        observed = [item for item in observed if item[0] is not None]
        seen = ", ".join(f"returned after {delay} cycles{' inverted' if polarity else ''}"
                         for delay, polarity in observed)
        seen = seen or "never returned"
        length = expected["length"]
        polarity = expected["inversions"] % 2
        if expected["cut"] is None and (length, polarity) in observed and cycles - length >= length:
            print(f"scan-shift: chain {chain}: {length} bits returned after {length} cycles"
                  f"{' inverted' if polarity else ''}: pass")
        else:
            failures += 1
            traced = f"cut ({expected['cut']})" if expected["cut"] else \
                f"{length} flops, {expected['inversions']} inversions"
            print(f"scan-shift: chain {chain}: FAIL, netlist {traced}, pattern {seen}")
    print(f"scan-shift: {CHAINS - failures} of {CHAINS} chains pass")

    # Every scan flop must sit on one chain
    traced = sum(chain["length"] for chain in summary["chains"])
    if traced != summary["flops"]:
        print(f"scan-shift: FAIL, the chains hold {traced} of {summary['flops']} scan flops")
        failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the cell models")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge", help="compare the shifted bits with the traced chains")
    second.add_argument("--chains", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
