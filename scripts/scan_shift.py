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
PROBE_EDGES = 32
REPORT_LIMIT = 10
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

    def result(last, cut):
        return {"length": len(flops), "inversions": inversions, "first": flops[0][0] if flops else None,
                "last": last, "cut": cut, "flops": flops}

    while True:
        if port_out in nets.names(net):
            return result(flops[-1][0] if flops else None, None)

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
            where = flops[-1][0] if flops else f"scan_in[{chain}]"
            reason = "no scan input or port follows" if not found else f"{len(found)} scan inputs follow"
            return result(where, f"{reason} {where}")

        kind, target, inverted, path = found[0]
        inversions += inverted
        if kind == "port":
            net = target
            continue
        if target in seen:
            return result(target, f"loop back to {target}")
        seen.add(target)

        # Keep the order and whether the bit arrives at SI inverted
        flops.append([target, inversions % 2])
        inversions += 1
        net = instances[target][1].get("QN")
        if net is None:
            return result(target, f"QN of {target} drives nothing")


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


def write_probe(chains, first, path):
    """Write a module that prints every traced flop's SI value on the edges of the probe window."""
    tb = "lmf_scan_shift_tb"
    lines = [
        "// Scan inputs of the traced flops, written by scan_shift.py prepare",
        "",
        "`timescale 1ns/1ps",
        "",
        "module lmf_scan_probe;",
        "",
        "    int edge_count = 0;",
        "",
        "    // Sample before the flops update, so every value is the one the edge takes in.",
        "    // Count shift edges only, because the reset edges move no bit along a chain.",
        f"    always @(posedge {tb}.clk) if ({tb}.scan_en) begin",
        "        edge_count++;",
        f'        $display("probe in %0d %b", edge_count, {tb}.scan_in);',
        f"        if (edge_count >= {first} && edge_count < {first + PROBE_EDGES}) begin",
    ]
    for index, chain in enumerate(chains):
        if not chain["flops"]:
            continue
        pins = ", ".join(f"{tb}.dut.\\{name} .SI" for name, _ in chain["flops"])
        lines.append(f'            $display("probe si %0d {index} %b", edge_count, {{{pins}}});')
    lines += ["        end", "    end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


REGISTER_NAME = re.compile(r"(?P<path>(?:[A-Za-z_]\w*(?:\[\d+\])*\.)*)(?P<name>[A-Za-z_]\w*)"
                           r"(?P<indices>(?:\[\d+\])*)\$_\w+_")


def rtl_register(instance):
    """Register, element and packed bit of a flop named by synthesis.

    Synthesis names a bit of an unpacked array by element, then by its bit in the
    packed word (u_fetch.entry_age[3][1]), and a packed array or struct as one
    vector (u_cache.fill_order[96]).
    """
    match = REGISTER_NAME.fullmatch(instance)
    if match is None:
        return None
    register = match.group("path") + match.group("name")
    indices = re.findall(r"\[\d+\]", match.group("indices"))
    if not indices:
        return register, register, None
    return register, register + "".join(indices[:-1]), int(indices[-1][1:-1])


def write_reset_probe(chains, path):
    """Write a module that prints every register element that holds a traced flop, when the resets are released."""
    tb = "lmf_scan_shift_tb"
    elements = {}
    for chain in chains:
        for flop, _ in chain["flops"]:
            register, element, _ = rtl_register(flop)
            elements[element] = register
    lines = [
        "// RTL registers of the traced flops after reset, written by scan_shift.py prepare",
        "",
        "`timescale 1ns/1ps",
        "",
        "module lmf_reset_probe;",
        "",
        "    // Read the registers as scan_en rises, before the first shift edge",
        f"    always @(posedge {tb}.scan_en) begin",
    ]

    # Bounds of each unpacked index, because a read past them gives x, not an error
    for register in sorted(set(elements.values())):
        dimensions = max(element.count("[") - register.count("[")
                         for element, owner in elements.items() if owner == register)
        reference = f"{tb}.dut.{register}"
        lines.append(f'        $display("dimensions {register} %0d", $unpacked_dimensions({reference}));')
        for dimension in range(1, dimensions + 1):
            lines.append(f'        $display("range {register} {dimension} %0d %0d", '
                         f'$low({reference}, {dimension}), $high({reference}, {dimension}));')

    # Each element as one word, with its packed range
    for element in sorted(elements):
        reference = f"{tb}.dut.{element}"
        lines.append(f'        $display("element {element} %0d %0d %0d %b", '
                     f'$left({reference}), $right({reference}), $bits({reference}), {reference});')
    lines += ["    end", "", "endmodule", ""]
    path.write_text("\n".join(lines))
    return len(set(elements.values())), len(elements)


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

    # Write the cell models and the probe of the traced flops
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missing = write_cells(masters, out / "cells.v")
    if missing:
        print(f"scan-shift: no model for {', '.join(missing)}")
        return 1
    lengths = [chain["length"] for chain in chains]
    cycles = 2 * max(lengths) + 16
    first = max(lengths) + 2
    write_probe(chains, first, out / "probe.sv")

    # Map every traced flop to its RTL register
    unnamed = [flop for chain in chains for flop, _ in chain["flops"] if rtl_register(flop) is None]
    if unnamed:
        print(f"scan-shift: {len(unnamed)} flops have no RTL register name, {unnamed[0]} first")
        return 1
    registers, elements = write_reset_probe(chains, out / "reset_probe.sv")
    print(f"scan-shift: the RTL run reads {traced} flops from {elements} words of {registers} registers after reset")
    summary = {"netlist": str(args.netlist), "flops": flop_count, "cycles": cycles,
               "probe": {"first": first, "edges": PROBE_EDGES}, "chains": chains}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"scan-shift: {cycles} shift cycles will load and unload the longest chain")
    print(f"scan-shift: every traced flop's scan input is sampled on edges {first} to {first + PROBE_EDGES - 1}")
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


class DescriptionError(Exception):
    pass


MARKS = {"yes": True, "no": False}


def read_text_description(path):
    """Chains of the plain-text description, in the form that make views writes."""
    chains = []
    header = {}
    keys = ("scan_in", "scan_out", "clock", "length", "scan_out_inverted")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] in ("chains", "flops") and len(words) == 2 and not chains:
                header[words[0]] = int(words[1])
            elif words[0] == "chain" and len(words) == 2:
                chains.append({"chain": int(words[1]), "flops": []})
            elif words[0] in keys and len(words) >= 2 and chains:
                value = " ".join(words[1:])
                if words[0] == "length":
                    value = int(value)
                elif words[0] == "scan_out_inverted":
                    value = MARKS[value]
                chains[-1][words[0]] = value
            elif words[0].isdigit() and len(words) == 4 and chains:
                if int(words[0]) != len(chains[-1]["flops"]) + 1:
                    raise ValueError(f"position {words[0]} out of order")
                chains[-1]["flops"].append((words[3], MARKS[words[1]], MARKS[words[2]]))
            else:
                raise ValueError("unknown line")
        except (ValueError, KeyError) as error:
            raise DescriptionError(f"{path} line {number} unread ({error}): {line.strip()}")
    missing = [f"chain {chain['chain']} {key}" for chain in chains for key in keys if key not in chain]
    if missing:
        raise DescriptionError(f"{path} lacks {', '.join(missing[:3])}")
    if header.get("chains") != len(chains):
        raise DescriptionError(f"{path} announces {header.get('chains')} chains and holds {len(chains)}")
    listed = sum(len(chain["flops"]) for chain in chains)
    if header.get("flops") != listed:
        raise DescriptionError(f"{path} announces {header.get('flops')} flops and lists {listed}")
    return chains


def read_json_description(path):
    """Chains of the JSON twin, in the same form as the text's."""
    try:
        chains = json.loads(Path(path).read_text())["chains"]
        for chain in chains:
            chain["flops"] = [(flop["instance"], flop["si_inverted"], flop["complement"]) for flop in chain["flops"]]
            if any(not isinstance(mark, bool) for flop in chain["flops"] for mark in flop[1:]):
                raise ValueError(f"chain {chain.get('chain')} holds a mark that is not true or false")
    except (ValueError, KeyError, TypeError) as error:
        raise DescriptionError(f"{path} unread ({error})")
    return chains


def read_description(path):
    if not Path(path).is_file():
        raise DescriptionError(f"no chain description at {path} (make views writes it)")
    return read_json_description(path) if path.endswith(".json") else read_text_description(path)


def inversion(value):
    return "inverted" if value else "not inverted"


def against_trace(name, described, chain, traced):
    """First difference between a described chain and the traced one, or None."""
    for key, expected in (("scan_in", f"scan_in[{chain}]"), ("scan_out", f"scan_out[{chain}]"),
                          ("length", traced["length"]), ("scan_out_inverted", bool(traced["inversions"] % 2))):
        if described.get(key) != expected:
            return f"{name} gives {key} {described.get(key)}, the netlist {expected}"
    for position, ((instance, inverted, _), (flop, parity)) in enumerate(zip(described["flops"], traced["flops"]), 1):
        if instance != flop:
            return f"{name} lists {instance} at position {position}, the netlist {flop}"
        if inverted != bool(parity):
            return f"{name} gives {instance} at position {position} {inversion(inverted)} at SI, " \
                   f"the netlist {inversion(parity)}"
    if len(described["flops"]) != traced["length"]:
        return f"{name} lists {len(described['flops'])} flops, the netlist holds {traced['length']}"
    return None


def probe_matches(values, inputs, edges, delay, inverted):
    """Whether a flop's SI values follow the chain's input bits after delay edges."""
    for value, edge in zip(values, edges):
        bit = inputs.get(edge - delay)
        if value not in ("0", "1") or bit not in ("0", "1") or (value != bit) != inverted:
            return False
    return True


def against_simulation(name, described, chain, values_by_flop, inputs, edges, observed):
    """First difference between a described chain and what the shift simulation saw, or None."""
    length = described["length"]
    inverted = described["scan_out_inverted"]
    if (length, int(inverted)) not in observed[chain]:
        seen = ", ".join(f"after {delay} cycles {inversion(polarity)}" for delay, polarity in observed[chain])
        return f"{name} has scan_out return the bits after {length} cycles {inversion(inverted)}, " \
               f"the simulation {seen or 'never'}"
    for position, (instance, inverted, _) in enumerate(described["flops"], 1):
        values = values_by_flop.get(instance)
        if values is None:
            return f"{name} lists {instance} at position {position}, which the simulation did not sample"
        if probe_matches(values, inputs[chain], edges, position - 1, inverted):
            continue
        seen = [f"the bit of position {delay + 1} {inversion(polarity)}"
                for delay in range(edges[0]) for polarity in (False, True)
                if probe_matches(values, inputs[chain], edges, delay, polarity)]
        return f"{name} gives position {position} ({instance}) {inversion(inverted)} at SI, " \
               f"the simulation shows {seen[0] if seen else 'no bit of the chain'} there"
    return None


def read_reset_log(path, summary):
    """RTL value of every traced flop after reset, by instance, and what the log lacks."""
    dimensions = {}
    bounds = {}
    elements = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "dimensions":
            dimensions[fields[1]] = int(fields[2])
        elif len(fields) == 5 and fields[0] == "range":
            bounds[(fields[1], int(fields[2]))] = (int(fields[3]), int(fields[4]))
        elif len(fields) == 6 and fields[0] == "element":
            left, right, width = (int(field) for field in fields[2:5])
            elements[fields[1]] = (left, right, width, fields[5].lower())

    by_flop = {}
    problems = []
    for traced in summary["chains"]:
        for flop, _ in traced["flops"]:
            register, element, bit = rtl_register(flop)
            if element not in elements or register not in dimensions:
                problems.append(f"the RTL run did not print {element}")
                continue

            # Unpacked indices inside their bounds
            indices = [int(index) for index in re.findall(r"\d+", element[len(register):])]
            if dimensions[register] != len(indices):
                problems.append(f"{flop} names {len(indices)} unpacked indices of {register}, "
                                f"which has {dimensions[register]}")
                continue
            for dimension, index in enumerate(indices, 1):
                low, high = bounds.get((register, dimension), (1, 0))
                if not low <= index <= high:
                    problems.append(f"{flop} reads index {index} of {register}, outside {low} to {high}")

            # Packed bit by its declared index, or counted from 0 in a word of several dimensions
            left, right, width, value = elements[element]
            if len(value) != width:
                problems.append(f"the RTL run printed {len(value)} bits of {element}, not {width}")
                continue
            if bit is None:
                place = 0 if width == 1 else None
            elif width == abs(left - right) + 1:
                place = abs(bit - left) if min(left, right) <= bit <= max(left, right) else None
            else:
                place = width - 1 - bit if 0 <= bit < width else None
            if place is None:
                problems.append(f"{flop} reads bit {bit} of {element}, declared [{left}:{right}], {width} bits")
                continue
            by_flop[flop] = value[place]
    return by_flop, problems


def yes_no(value):
    return "yes" if value else "no"


def against_reset(name, described, unloaded, reset_values):
    """Count the flops compared with their RTL reset value and those left out, and list the differences.

    A register without a reset can read as known in the RTL after reset where an
    unknown select or condition takes one branch (fp_value, data_register), while
    the netlist keeps x. Such a flop is left out and counted on its own.
    """
    compared = unknown = netlist_unknown = 0
    differences = []
    length = len(described["flops"])
    for position, (instance, inverted, complement) in enumerate(described["flops"], 1):
        expected = reset_values.get(instance)
        if expected is None:
            differences.append(f"{name} lists {instance} at position {position}, which the RTL run did not read")
            continue
        if expected not in ("0", "1"):
            unknown += 1
            continue

        bit = unloaded[length - position]
        if bit not in ("0", "1"):
            netlist_unknown += 1
            continue
        compared += 1

        # Undo the inversions of the path to scan_out, then the flop's own
        value = str(int(bit) ^ inverted ^ described["scan_out_inverted"] ^ complement)
        if value != expected:
            differences.append(f"{name} marks {instance} at position {position} complement {yes_no(complement)}, "
                               f"so it holds {value} after reset, the RTL {expected}")
    return compared, unknown, netlist_unknown, differences


def judge(args):
    summary = json.loads(Path(args.chains).read_text())
    samples = {}
    inputs = {}
    probes = {}
    unloads = []
    for line in Path(args.log).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "unload":
            unloads.append(fields[1])
        elif len(fields) == 4 and fields[0] == "shift":
            samples[int(fields[1])] = (fields[2], fields[3])
        elif len(fields) == 4 and fields[:2] == ["probe", "in"]:
            inputs[int(fields[2])] = fields[3]
        elif len(fields) == 5 and fields[:2] == ["probe", "si"]:
            probes[(int(fields[2]), int(fields[3]))] = fields[4]
    cycles = summary["cycles"]
    if len(samples) != cycles:
        print(f"scan-shift: the log holds {len(samples)} of {cycles} shift cycles")
        return 1
    if len(unloads) != 1 or len(unloads[0]) != CHAINS:
        print(f"scan-shift: the log holds {len(unloads)} unload lines, not one of {CHAINS} bits")
        return 1
    reset_values, problems = read_reset_log(args.reset_log, summary)
    for problem in problems[:REPORT_LIMIT]:
        print(f"scan-shift: FAIL, {problem}")
    if problems:
        print(f"scan-shift: the RTL run in {args.reset_log} can't be read ({len(problems)} problems)")
        return 1
    known = sum(value in ("0", "1") for value in reset_values.values())
    print(f"scan-shift: the RTL run gives {known} of {len(reset_values)} traced flops a reset value")
    first = summary["probe"]["first"]
    edges = list(range(first, first + summary["probe"]["edges"]))
    wanted = [(edge, chain) for edge in edges for chain, traced in enumerate(summary["chains"]) if traced["flops"]]
    got = [key for key in wanted if key in probes and len(probes[key]) == len(summary["chains"][key[1]]["flops"])]
    if len(got) != len(wanted) or any(edge not in inputs for edge in range(1, edges[-1] + 1)):
        print(f"scan-shift: the log holds {len(got)} of {len(wanted)} scan input samples "
              f"and {len(inputs)} of {edges[-1]} input edges")
        return 1

    # Bits of each chain, one character a cycle, chain 0 rightmost in the log
    failures = 0
    observed = []
    for chain, expected in enumerate(summary["chains"]):
        chain_inputs = "".join(samples[cycle][0][CHAINS - 1 - chain] for cycle in range(cycles))
        outputs = "".join(samples[cycle][1][CHAINS - 1 - chain] for cycle in range(cycles))
        found = [(find_delay(chain_inputs, outputs, polarity), polarity) for polarity in (0, 1)]
        found = [item for item in found if item[0] is not None]
        observed.append(found)
        seen = ", ".join(f"returned after {delay} cycles{' inverted' if polarity else ''}"
                         for delay, polarity in found)
        seen = seen or "never returned"
        length = expected["length"]
        polarity = expected["inversions"] % 2
        if expected["cut"] is None and (length, polarity) in found and cycles - length >= length:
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

    # Regroup the sampled SI values by flop, and the input bits by chain and edge
    by_flop = {}
    for chain, traced in enumerate(summary["chains"]):
        for column, (flop, _) in enumerate(traced["flops"]):
            by_flop[flop] = "".join(probes[(edge, chain)][column] for edge in edges)
    by_chain = [{edge: inputs[edge][CHAINS - 1 - chain] for edge in inputs} for chain in range(CHAINS)]

    # Unloaded bits of each chain, the last flop's first, shown before the first shift edge
    unloaded = []
    for chain in range(CHAINS):
        shifted = "".join(samples[cycle][1][CHAINS - 1 - chain] for cycle in range(cycles))
        unloaded.append(unloads[0][CHAINS - 1 - chain] + shifted)

    # Each description against the netlist trace and the simulation
    if not args.description:
        print("scan-shift: no chain description given, so none is compared")
    for path in args.description:
        name = Path(path).name
        try:
            described = read_description(path)
        except DescriptionError as error:
            print(f"scan-shift: FAIL, {error}")
            failures += 1
            continue
        if [chain.get("chain") for chain in described] != list(range(CHAINS)):
            print(f"scan-shift: FAIL, {name} describes chains {[chain.get('chain') for chain in described]}, "
                  f"not 0 to {CHAINS - 1}")
            failures += 1
            continue
        differing = 0
        for chain, (chain_described, chain_traced) in enumerate(zip(described, summary["chains"])):
            for difference in (against_trace(name, chain_described, chain, chain_traced),
                               against_simulation(name, chain_described, chain, by_flop, by_chain, edges, observed)):
                if difference:
                    print(f"scan-shift: chain {chain}: FAIL, {difference}")
                    differing += 1
        state = f"{differing} differences" if differing else "agrees with the trace and the simulation"
        print(f"scan-shift: {name}: {state}")
        failures += differing

        # Reset values unloaded through the description's marks against the RTL
        compared = unknown = netlist_unknown = wrong = 0
        for chain, chain_described in enumerate(described):
            counts = against_reset(name, chain_described, unloaded[chain], reset_values)
            compared += counts[0]
            unknown += counts[1]
            netlist_unknown += counts[2]
            for difference in counts[3]:
                if wrong < REPORT_LIMIT:
                    print(f"scan-shift: chain {chain}: FAIL, {difference}")
                wrong += 1
        print(f"scan-shift: {name}: {compared} flops compared with their RTL value after reset, {wrong} differ; "
              f"not compared: {unknown} unknown in the RTL, {netlist_unknown} known in the RTL but unknown "
              f"in the netlist")
        if compared == 0:
            print(f"scan-shift: FAIL, {name}: no flop could be compared with its reset value")
            wrong += 1
        failures += wrong
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the cell models and the probe")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge", help="compare the shifted bits with the traced chains and descriptions")
    second.add_argument("--chains", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--reset-log", required=True, help="log of the RTL run through the same reset")
    second.add_argument("--description", action="append", default=[], help="chain description, text or JSON")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
