#!/usr/bin/env python3
"""ECO 1 tap finder"""

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fake")


def say(text):
    print(f"find-taps: {text}", flush=True)


def read_functions(liberty_dir):
    functions = {}
    paths = glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_SS_*.lib*"))
    if not paths:
        sys.exit(f"find-taps: no slow-corner Liberty in {liberty_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    expression = function.group(1)
                    for old, new in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
                        expression = expression.replace(old, new)
                    pins[pin.group(1)] = compile(expression.strip(), cell_match.group(1), "eval")
            functions[cell_match.group(1)] = pins
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


class Netlist:
    def __init__(self, path, functions):
        self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.start_memo = {}
        say(f"{len(self.cells)} cells in {path}")

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def register(self, name):
        return next((cell for cell in self.cells if cell.startswith(name + "$")), None)

    def starts(self, net):
        # Registers and ports whose values reach a net
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.start_memo:
                found |= self.start_memo[current]
                continue
            driver = self.driver.get(current)
            if driver is None:
                found.add("port " + current)
            elif self.sequential(driver[0]):
                found.add(driver[0])
            else:
                stack += [n for p, n in self.cells[driver[0]][1].items() if p not in OUTPUTS]
        self.start_memo[net] = frozenset(found)
        return self.start_memo[net]

    def value(self, net, registers, memo):
        if net in memo:
            return memo[net]
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        if self.sequential(name):
            stored = registers[name]
            result = (not stored) if pin == "QN" else stored
        elif master.startswith("TIEHI"):
            result = True
        elif master.startswith("TIELO"):
            result = False
        else:
            code = self.functions[master][pin]
            result = bool(eval(code, {}, {name: self.value(pins[name], registers, memo) for name in code.co_names}))
        memo[net] = result
        return result

    def starts_through(self, net, others):
        # Other nets of a set that reach this net's driver through logic
        found = set()
        stack = [n for p, n in self.cells[self.driver[net][0]][1].items() if p not in OUTPUTS]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in others and current != net:
                found.add(current)
                continue
            driver = self.driver.get(current)
            if driver is None or self.sequential(driver[0]):
                continue
            stack += [n for p, n in self.cells[driver[0]][1].items() if p not in OUTPUTS]
        return found

    def fanin_nets(self, root, stop):
        # Nets of the cone behind root, not entered past a net that stop accepts
        order = []
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                continue
            if net != root and stop(net):
                order.append(net)
                continue
            stack += [n for p, n in self.cells[driver[0]][1].items() if p not in OUTPUTS]
        return order

    def exclusive_cone(self, nets, keep):
        # The drivers of nets and every cell that drives only removed cells
        removed = {self.driver[net][0] for net in nets}
        changed = True
        while changed:
            changed = False
            for cell in list(removed):
                for pin, input_net in self.cells[cell][1].items():
                    if pin in OUTPUTS:
                        continue
                    driver = self.driver.get(input_net)
                    if driver is None or driver[0] in removed or self.sequential(driver[0]) or input_net in keep:
                        continue
                    outputs = [n for p, n in self.cells[driver[0]][1].items() if p in OUTPUTS]
                    if all(self.loads[n] and all(load[0] in removed for load in self.loads[n]) for n in outputs):
                        removed.add(driver[0])
                        changed = True
        return sorted(removed)


def record_push(netlist, trials):
    # Find the net of the scorer that carries record_push, in either polarity
    sources = re.compile(r"u_scorer\.(select_valid|select_last|select_length|best_length)")
    # Every register and clock gate of the record queue that record_push
    # reaches: the valid bits, the count, the slots' data selects and gates
    queue = re.compile(r"u_scorer\.(slot_valid|queue_count|g_record_slot)\b")
    roots = [pins["D"] for name, (master, pins) in sorted(netlist.cells.items())
             if queue.match(name) and netlist.sequential(name) and "D" in pins]
    roots += [netlist.cells[f"u_scorer.g_record_slot[{slot}].u_gate.u_icg"][1]["ENA"] for slot in range(4)]
    if len(roots) < 4 * 87 + 8:
        sys.exit(f"find-taps: only {len(roots)} inputs of the record queue found")

    def accept(net):
        starts = netlist.starts(net)
        return (starts and all(sources.match(name) for name in starts)
                and any("select_valid" in name for name in starts) and any("select_last" in name for name in starts))

    candidates = []
    for root in roots:
        for net in netlist.fanin_nets(root, accept):
            if net not in candidates:
                candidates.append(net)
    if not candidates:
        sys.exit("find-taps: no net of the scorer carries record_push")

    registers = {}
    for name in ("select_valid", "select_last"):
        registers[name] = netlist.register(f"u_scorer.{name}")
    for bit in range(7):
        registers[f"select_length[{bit}]"] = netlist.register(f"u_scorer.select_length[{bit}]")
        registers[f"best_length[{bit}]"] = netlist.register(f"u_scorer.best_length[{bit}]")
    generator = random.Random(1)
    found = []
    for net in candidates:
        polarity = set()
        for trial in range(trials):
            select = generator.choice([0, 31, 32, 33, 63, 64, generator.randint(0, 64)])
            best = generator.choice([0, 31, 32, 33, 63, 64, generator.randint(0, 64)])
            valid = generator.random() < 0.8
            last = generator.random() < 0.8
            state = {registers["select_valid"]: valid, registers["select_last"]: last}
            for bit in range(7):
                state[registers[f"select_length[{bit}]"]] = bool(select >> bit & 1)
                state[registers[f"best_length[{bit}]"]] = bool(best >> bit & 1)
            expected = valid and last and max(select, best) >= 32
            polarity.add(netlist.value(net, state, {}) == expected)
        if len(polarity) == 1:
            found.append((net, not polarity.pop()))
        else:
            say(f"candidate {net} does not match record_push in {trials} states")
    if not found:
        sys.exit("find-taps: no candidate net matches record_push")
    return found


def database_name(name):
    # The database keeps bus brackets escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--scan", required=True, help="scan chain description of the released netlist, JSON")
    parser.add_argument("--trials", type=int, default=3000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, read_functions(arguments.liberty_dir))

    # Replace every record_push net that no other one drives: synthesis and
    # the layout's repair can leave parallel copies, in either polarity, and
    # each of them must take the new rule
    pushes = record_push(netlist, arguments.trials)
    for net, inverted in pushes:
        say(f"record_push {'inverted ' if inverted else ''}on {net}, driven by {netlist.driver[net][0]}, "
            f"{len(netlist.loads[net])} loads")
    push_nets = {net for net, _ in pushes}
    roots = []
    for net, inverted in pushes:
        driver_inputs = netlist.starts_through(net, push_nets)
        if not driver_inputs:
            roots.append((net, inverted))
    if not roots:
        sys.exit("find-taps: every record_push net is driven by another one")
    keep = push_nets - {net for net, _ in roots}
    removed = netlist.exclusive_cone([net for net, _ in roots], keep)
    say(f"record_push replaced on {' '.join(net for net, _ in roots)}; cells removed: {' '.join(removed)}")

    # Access strobe and configuration write rule of the register unit
    access = netlist.cells["u_regs.u_response_hold_gate.u_icg"][1]["ENA"]
    access_starts = {name.split("$")[0] for name in netlist.starts(access)}
    expected_access = {"u_regs.armed", "u_regs.u_request_sync.q", "u_regs.ack_level"}
    if not expected_access <= access_starts or any("command" in name for name in access_starts):
        sys.exit(f"find-taps: access strobe {access} has sources {sorted(access_starts)}")
    say(f"access on {access}")

    stage_enable = netlist.cells["u_regs.u_table_stage_gate.u_icg"][1]["ENA"]
    stage_driver = netlist.cells[netlist.driver[stage_enable][0]]
    writable = []
    for pin, net in sorted(stage_driver[1].items()):
        if pin in OUTPUTS:
            continue
        starts = {name.split("$")[0] for name in netlist.starts(net)}
        if "u_regs.enable" in starts and not any(name.startswith("u_regs.command") for name in starts) \
                and "u_regs.armed" not in starts:
            writable.append(net)
    if len(writable) != 1 or stage_driver[0].split("_ASAP7")[0] not in ("AND3x1", "AND3x2", "AND3x4"):
        sys.exit(f"find-taps: configuration write rule not found at {stage_driver[0]} ({writable})")
    say(f"config_writable on {writable[0]}")

    # Scan chains of the released netlist, in shift order
    import json
    with open(arguments.scan) as handle:
        chains = json.load(handle)["chains"]
    if not chains:
        sys.exit(f"find-taps: no scan chains in {arguments.scan}")
    for chain in chains:
        missing = [flop["instance"] for flop in chain["flops"] if flop["instance"] not in netlist.cells]
        if missing or len(chain["flops"]) != chain["length"]:
            sys.exit(f"find-taps: chain {chain['chain']} does not match the netlist ({len(missing)} flops missing)")
    say(f"{len(chains)} scan chains, {sum(chain['length'] for chain in chains)} flops")

    with open(arguments.out, "w") as handle:
        handle.write("# ECO 1 taps of this layout's netlist\n")
        handle.write(f"# Written by eco/find_taps.py from {arguments.netlist}. Do not edit.\n")
        handle.write(f"set eco_tap(record_push) {{{' '.join(net for net, _ in roots)}}}\n")
        handle.write(f"set eco_tap(record_push_inverted) {{{' '.join(str(int(inv)) for _, inv in roots)}}}\n")
        handle.write(f"set eco_tap(record_push_removed) {{{' '.join(removed)}}}\n")
        handle.write(f"set eco_tap(access) {{{access}}}\n")
        handle.write(f"set eco_tap(config_writable) {{{writable[0]}}}\n")
        handle.write("set eco_chains {}\n")
        for chain in chains:
            names = " ".join(database_name(flop["instance"]) for flop in chain["flops"])
            handle.write(f"dict set eco_chains {chain['chain']} {{clock {chain['clock']} flops {{{names}}}}}\n")
    say(f"taps written to {arguments.out}")


if __name__ == "__main__":
    main()
