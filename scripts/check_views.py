#!/usr/bin/env python3
# Hand-off views check

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORNERS = ("slow", "fast")
BLOCKED_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The name is put together here so that no file of the project spells it out
WITHDRAWN_SHAPE = "x".join(str(2 ** 8) for _ in range(2))
WITHDRAWN = re.compile(r"fake[a-z]*\d*_" + WITHDRAWN_SHAPE + r"(?![0-9])")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def to_nm(value):
    return round(float(value) * 1000)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, box):
    clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# Netlist

def read_ports(path):
    text = path.read_text()
    start = re.search(r"^module\s+lmf\b", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(text, start.end(), end):
        width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        for name in match.group(4).split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = match.group(1)
    return ports


# LEF

def read_lef(path):
    lef = {"macros": [], "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            lef["macros"].append(words[1])
        elif words[0] == "SIZE" and section is None:
            lef["size"] = (to_nm(words[1]), to_nm(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "layers": set()}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] in lef["pins"]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "pin":
                pin["layers"].add(layer)
        elif words[0] == "RECT" and section == "obs":
            lef["obstructions"].setdefault(layer, []).append(tuple(to_nm(value) for value in words[1:5]))
    return lef


def check_lef(report, path, die, holes, ports):
    if not path.is_file():
        report.check(False, "lef", f"no abstract at {path}")
        return
    text = path.read_text()
    lef = read_lef(path)
    print(f"views: {path} has {len(lef['pins'])} pins")

    report.check(lef["macros"] == ["lmf"], "lef macro", f"macros {lef['macros']}")
    die_size = (die[2] - die[0], die[3] - die[1])
    report.check(lef["size"] == die_size, "lef outline",
                 f"size {lef['size']} nm against the die's {die_size} nm")

    signal_pins = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    report.check(not missing and not extra, "lef pins",
                 f"{len(ports)} netlist ports, {len(missing)} without a pin {missing[:5]}, "
                 f"{len(extra)} pins not in the netlist {extra[:5]}")

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        layers = sorted(pin["layers"]) if pin else []
        report.check(pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER], f"lef supply {name}",
                     f"use {pin['use'] if pin else None} on {layers}")

    hole_area = union_area(holes)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in BLOCKED_LAYERS:
        rects = [clipped for rect in lef["obstructions"].get(layer, []) if (clipped := clip(rect, die))]
        inside = [rect for rect in rects if any(overlaps(rect, hole) for hole in holes)]
        report.check(not inside, f"lef holes {layer}",
                     f"{len(inside)} obstructions reach into the keep-out or corridor {inside[:2]}")
        blocked = union_area(rects)
        report.check(blocked == die_area - hole_area, f"lef blocked {layer}",
                     f"{blocked / 1e6:.1f} um2 blocked of {(die_area - hole_area) / 1e6:.1f} um2 outside the holes")

    withdrawn = WITHDRAWN.search(text)
    report.check(withdrawn is None, "lef withdrawn SRAM", "named" if withdrawn else "not named")


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.tables = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\(\s*(?P<group_name>[^)]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<simple>\w+)\s*:\s*(?P<value>[^;]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?P<arguments>[^)]*)\)\s*;', re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_name").strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) > 1:
                stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
        elif match.group("complex") == "values":
            numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", match.group("arguments"))]
            stack[-1].tables.setdefault("values", []).extend(numbers)
    return root


def liberty_pins(cell):
    pins = {pin.name: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.name: pin for pin in bus.find("pin")})
    return pins


def clock_to_output(pins):
    delays = {}
    for name, pin in pins.items():
        values = []
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge"):
                for table in timing.children:
                    if table.kind in ("cell_rise", "cell_fall"):
                        values += table.tables.get("values", [])
        if values:
            delays[name] = sum(values) / len(values)
    return delays


def check_liberty(report, path, corner, ports):
    if not path.is_file():
        report.check(False, f"lib {corner}", f"no timing view at {path}")
        return None
    cells = [cell for library in read_liberty(path).find("library") for cell in library.find("cell")]
    lmf = [cell for cell in cells if cell.name == "lmf"]
    report.check(len(lmf) == 1, f"lib {corner} cell", f"cells {[cell.name for cell in cells]}")
    if len(lmf) != 1:
        return None
    pins = liberty_pins(lmf[0])
    print(f"views: {path} has {len(pins)} pins")

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    report.check(not missing and not extra, f"lib {corner} pins",
                 f"{len(missing)} netlist ports without a pin {missing[:5]}, {len(extra)} pins not in the netlist {extra[:5]}")

    kinds = {}
    for pin in pins.values():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            kinds[kind] = kinds.get(kind, 0) + 1
    arcs = {kind: kinds.get(kind, 0) for kind in ("setup_rising", "hold_rising", "rising_edge")}
    report.check(all(arcs.values()), f"lib {corner} arcs", ", ".join(f"{count} {kind}" for kind, count in arcs.items()))

    withdrawn = WITHDRAWN.search(path.read_text())
    report.check(withdrawn is None, f"lib {corner} withdrawn SRAM", "named" if withdrawn else "not named")
    return clock_to_output(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=Path, default=ROOT / "build/floorplan/floorplan.json")
    parser.add_argument("views", type=Path, nargs="?", default=ROOT / "build/flow/views")
    args = parser.parse_args()

    report = Report()
    if not args.floorplan.is_file() or not (args.views / "lmf.v").is_file():
        sys.exit(f"views: FAIL, need {args.floorplan} and {args.views / 'lmf.v'}")
    floorplan = json.loads(args.floorplan.read_text())
    die = tuple(to_nm(value) for value in floorplan["die"])
    holes = [tuple(to_nm(value) for value in floorplan[name]) for name in ("keepout", "corridor")]

    ports = read_ports(args.views / "lmf.v")
    report.check(bool(ports), "netlist ports", f"{len(ports or {})} port bits of lmf")
    ports = ports or {}

    print(f"views: abstract against the die {floorplan['die']}, keep-out {floorplan['keepout']} "
          f"and corridor {floorplan['corridor']}")
    check_lef(report, args.views / "lmf.lef", die, holes, ports)

    delays = {corner: check_liberty(report, args.views / f"lmf_{corner}.lib", corner, ports) for corner in CORNERS}

    # The fast view must not carry the slow corner's clock-to-output
    slow, fast = delays["slow"], delays["fast"]
    if slow and fast:
        common = sorted(set(slow) & set(fast))
        late = [name for name in common if fast[name] >= slow[name]]
        ratio = max(fast[name] / slow[name] for name in common) if common else 0.0
        report.check(common and not late and set(slow) == set(fast), "lib clock to output",
                     f"{len(common)} outputs, fast at most {ratio:.2f} of slow, {len(late)} not faster {late[:5]}")
    else:
        report.check(False, "lib clock to output", "no clock-to-output arcs to compare")

    if report.failures:
        sys.exit(f"views: FAIL, {report.failures} checks failed")
    print("views: PASS")


if __name__ == "__main__":
    main()
