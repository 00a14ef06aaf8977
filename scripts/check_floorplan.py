#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
KEEPOUT_SIZE = 24.0
KEEPOUT_TOLERANCE = 0.001
SLVT_SHARE = 0.35
CORE_CHAINS = 16
CHAIN_SPREAD = 2
BLOCKED_LAYERS = [f"M{n}" for n in range(1, 8)]
SIGNAL_LAYERS = set(BLOCKED_LAYERS)
KEEPOUT_LAYERS = set(BLOCKED_LAYERS) | {f"V{n}" for n in range(1, 7)}
CORRIDOR_LAYERS = ["M2", "M4", "M6"]
CORRIDOR_CUTS = ["V3", "V4"]
CROSSING_LAYERS = ["M1", "M3", "M5", "M7"]
ROUTE_WORDS = {"RECT", "TAPER", "TAPERRULE", "STYLE", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_LAYERS = {"M8", "M9"}
MONITOR_LAYER = "M8"
MONITOR_CUT = "V8"
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

SIDES = [
    (re.compile(r"^(axi_|clk$|rst_n$)"), "south"),
    (re.compile(r"^in_"), "west"),
    (re.compile(r"^match_"), "east"),
    (re.compile(r"^(reg_|clk_reg$|rst_reg_n$|scan_)"), "north"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Views

def read_lefs(folder):
    sizes, classes = {}, {}
    for path in sorted(Path(folder).glob("*.lef")):
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_lef_tech(folder, scale):
    """Default width of each routing layer and the shapes of each fixed via, in DEF units."""
    widths, vias = {}, {}
    for path in sorted(Path(folder).glob("*.lef")):
        layer, via, via_layer = None, None, None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) > 1:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
                widths[layer] = round(float(words[1]) * scale)
            elif words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif words[0] == "VIA" and len(words) > 1:
                via, via_layer, layer = words[1], None, None
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer:
                vias[via].append((via_layer, tuple(round(float(v) * scale) for v in words[1:5])))
            elif via and words == ["END", via]:
                via = None
    return widths, vias


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for statement in re.split(r";\s*\n", body):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path, lef, watched):
    """The layout, with the slice's wiring kept only where it meets a watched box (in um)."""
    text = Path(path).read_text()
    design = {"scale": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    watched = [[round(value * design["scale"]) for value in box] for box in watched]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) for v in die.groups()]
    parts = sections(text)
    widths, vias = read_lef_tech(lef, design["scale"])

    components = {}
    for words in statements(parts.get("COMPONENTS", "")):
        name, master = unescape(words[0]), words[1]
        entry = {"master": master, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
                entry["orient"] = words[index + 5]
        components[name] = entry
    design["components"] = components

    pins = {}
    for words in statements(parts.get("PINS", "")):
        name = unescape(words[0])
        entry = {"layers": set(), "use": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].add(words[index + 1])
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
        pins[name] = entry
    design["pins"] = pins

    blockages = []
    for words in statements(parts.get("BLOCKAGES", "")):
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        kind = words[1] if words[0] == "LAYER" else "PLACEMENT"
        blockages.append((kind, numbers[-4:]))
    design["blockages"] = blockages

    for words in statements(parts.get("VIAS", "")):
        vias[words[0]] = def_via_shapes(words)
    design["vias"] = vias

    rules = {}
    for words in statements(parts.get("NONDEFAULTRULES", "")):
        rules[words[0]] = {words[index + 1]: int(words[index + 3]) for index, word in enumerate(words)
                           if word == "LAYER" and words[index + 2] == "WIDTH"}

    layout = Layout(widths, vias, watched)
    read_special(parts.get("SPECIALNETS", ""), layout)
    design["special"] = layout.shapes
    design["supply_layers"] = layout.wire_layers
    layout = Layout(widths, vias, watched)
    design["nets"] = read_nets(parts.get("NETS", ""), layout, rules)
    design["routed_layers"] = layout.layers
    design["wiring"] = layout.shapes
    return design


def def_via_shapes(words):
    """Shapes of a via of the DEF's VIAS section, given by rectangles or by a via rule."""
    shapes = []
    for index, word in enumerate(words):
        if word == "RECT":
            numbers = [int(v) for v in words[index + 3:index + 9] if v not in "()"]
            shapes.append((words[index + 1], tuple(numbers)))
    if "VIARULE" not in words:
        return shapes

    def numbers(key, count, default):
        if key not in words:
            return default
        index = words.index(key)
        return [int(v) for v in words[index + 1:index + 1 + count]]

    cut_x, cut_y = numbers("CUTSIZE", 2, None)
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    space_x, space_y = numbers("CUTSPACING", 2, [0, 0])
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4, [0, 0, 0, 0])
    rows, columns = numbers("ROWCOL", 2, [1, 1])
    origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
    offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2

    def box(grow_x, grow_y, shift_x, shift_y):
        return (round(origin_x + shift_x - half_x - grow_x), round(origin_y + shift_y - half_y - grow_y),
                round(origin_x + shift_x + half_x + grow_x), round(origin_y + shift_y + half_y + grow_y))

    # The cut array counts as one box
    shapes.append((cut, box(0, 0, 0, 0)))
    shapes.append((bottom, box(bottom_x, bottom_y, offsets[0], offsets[1])))
    shapes.append((top, box(top_x, top_y, offsets[2], offsets[3])))
    return shapes


class Layout:
    """Shapes of the slice's wiring on the watched boxes, and the layers that it uses."""

    def __init__(self, widths, vias, watched):
        self.widths = widths
        self.vias = vias
        self.watched = watched
        self.shapes = []
        self.layers = set()
        self.wire_layers = set()

    def add(self, kind, layer, box, net, axis=None):
        if any(overlaps(box, region) for region in self.watched):
            self.shapes.append({"kind": kind, "layer": layer, "box": box, "net": net, "axis": axis})

    def wire(self, layer, start, end, half_width, extension, net, kind="wire"):
        self.wire_layers.add(layer)
        if start == end:
            axis, across_x, across_y = None, half_width, half_width
        elif start[1] == end[1]:
            axis, across_x, across_y = "x", extension, half_width
        else:
            axis, across_x, across_y = "y", half_width, extension
        box = (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
               max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)
        self.add(kind, layer, box, net, axis)

    def via(self, name, point, net):
        if name not in self.vias:
            sys.exit(f"FAIL floorplan check: via {name} of net {net} is defined neither in the DEF nor in the LEF")
        for layer, box in self.vias[name]:
            self.add("via", layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]),
                     net)


SHAPE_WORDS = {"SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "PADRING", "BLOCKRING",
               "IOWIRE", "FILLWIRE", "DRCFILL", "USE", "POWER", "GROUND", "SIGNAL", "CLOCK", "+"}


def read_special(body, layout):
    """Supply wires and vias. Special wires end flush with their points, so only the width widens them."""
    for words in statements(body):
        net = unescape(words[0])
        layer, width, previous = None, 0, None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, width, previous = words[index + 1], int(words[index + 2]), None
                index += 3
                continue
            if word == "RECT" and words[index - 1] == "+":
                numbers = [int(v) for v in words[index + 2:index + 10] if v not in "()"]
                layout.add("special", words[index + 1], tuple(numbers), net)
                layout.wire_layers.add(words[index + 1])
                layer, previous = None, None
                index += 8
                continue
            if word in ("POLYGON", "SHIELD", "VIRTUAL"):
                sys.exit(f"FAIL floorplan check: special net {net} has a {word}, which this check does not read")
            if word == "(":
                close = words.index(")", index)
                if layer is not None:
                    values = words[index + 1:close]
                    point = (previous[0] if values[0] == "*" else int(values[0]),
                             previous[1] if values[1] == "*" else int(values[1]))
                    if previous is not None:
                        layout.wire(layer, previous, point, width // 2, 0, net, "special")
                    previous = point
                index = close + 1
                continue
            if word == "MASK":
                index += 2
                continue
            if word == "+" and words[index + 1:index + 2] != ["SHAPE"]:
                layer = None
            elif layer and previous and re.match(r"^[A-Za-z]", word) and word not in SHAPE_WORDS:
                layout.via(word, previous, net)
            index += 1


def read_nets(body, layout, rules):
    """Connections of each net, with its routed wires and vias on the watched boxes."""
    nets = {}
    for words in statements(body):
        name = unescape(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = connections
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in words else {}

        layer, previous, width, virtual = None, None, 0, False
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
                layer, previous, virtual = words[index + 1], None, False
                width = rule.get(layer, layout.widths.get(layer, 0))
                layout.layers.add(layer)
                index += 2
                continue
            if word == "+":
                layer = None
            elif word == "(" and layer is not None:
                close = words.index(")", index)
                values = words[index + 1:close]
                if words[index - 1] == "RECT":
                    offsets = [int(v) for v in values]
                    layout.add("patch", layer, (previous[0] + offsets[0], previous[1] + offsets[1],
                                                previous[0] + offsets[2], previous[1] + offsets[3]), name)
                    index = close + 1
                    continue
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                extension = int(values[2]) if len(values) > 2 else width // 2
                if previous is not None and not virtual:
                    layout.wire(layer, previous, point, width // 2, extension, name)
                previous, virtual = point, False
                index = close + 1
                continue
            elif word == "VIRTUAL":
                virtual = True
            elif word == "MASK":
                index += 2
                continue
            elif layer and previous and word not in ROUTE_WORDS and words[index - 1] != "TAPERRULE" \
                    and re.match(r"^[A-Za-z]", word):
                layout.via(word, previous, name)
            index += 1
    return nets


# Scan chains

class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.pin_net = {}
        self.net_ports = defaultdict(list)
        self.net_of = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.pin_net[pin] = net
                    self.net_ports[net].append(pin)
                else:
                    self.net_of[(inst, pin)] = net
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components.get(inst, {}).get("master", "")

    def driver(self, net):
        for inst, pin in self.loads[net]:
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                return inst, pin
        return None

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if self.net_ports[net]:
                return self.net_ports[net][0]
            driver = self.driver(net)
            if driver is None:
                return None
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = self.net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def behind_buffers(self, net):
        """Scan inputs and nets reached from a net, directly or through buffers and inverter pairs.

        Timing repair may put buffers, hold cells or pairs of inverters between a flop
        and the next scan input, so these are followed, and an odd count of inverters
        is reported as a fault."""
        scan_inputs, nets, queue = [], {net}, [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            for inst, pin in self.loads[current]:
                if pin == "SI":
                    scan_inputs.append((inst, inverted))
                elif pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", self.master(inst)):
                    following = self.net_of.get((inst, "Y"))
                    if following and following not in nets:
                        nets.add(following)
                        queue.append((following, inverted ^ ("INV" in self.master(inst))))
        return scan_inputs, nets

    def chain(self, index):
        net = self.pin_net.get(f"scan_in[{index}]")
        end_net = self.pin_net.get(f"scan_out[{index}]")
        if net is None or end_net is None:
            return None, "scan ports not connected"
        flops = []
        seen = set()
        while net is not None:
            scan_inputs, nets = self.behind_buffers(net)
            if len(scan_inputs) > 1:
                return None, f"net {net} feeds {len(scan_inputs)} scan inputs"
            if not scan_inputs:
                if end_net in nets:
                    return flops, None
                return None, f"chain stops at net {net} after {len(flops)} flops"
            flop, inverted = scan_inputs[0]
            if inverted:
                return None, f"an odd number of inverters lies ahead of {flop}/SI"
            if flop in seen:
                return None, "loop"
            seen.add(flop)
            flops.append(flop)
            net = self.net_of.get((flop, "QN"))
        return None, f"flop {flops[-1]} has no output net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="placed or routed DEF")
    parser.add_argument("--floorplan", type=Path, default=ROOT / "build" / "floorplan" / "floorplan.json")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--lef", type=Path, default=ROOT / "build" / "platform" / "asap7" / "lef")
    parser.add_argument("--crossings", type=Path, help="corridor crossings as JSON, beside the DEF unless given")
    parser.add_argument("--chain-group", type=int, default=0,
                        help="flops that an ECO put on one chain as a group, which the chains' spread may grow by")
    args = parser.parse_args()

    for path in (args.def_file, args.floorplan, args.config, args.lef):
        if not path.exists():
            sys.exit(f"FAIL floorplan check: missing {path}")
    plan = json.loads(args.floorplan.read_text())
    settings = read_settings(args.config)
    sizes, classes = read_lefs(args.lef)
    print(f"Reading {args.def_file}")
    design = read_def(args.def_file, args.lef, [plan["keepout"], plan["corridor"]])
    scale = design["scale"]
    report = Report()

    def um(box):
        return [round(value / scale, 3) for value in box]

    # Outline and utilization
    die = um(design["die"])
    report.check(all(abs(a - b) < 0.002 for a, b in zip(die, plan["die"])), "outline",
                 f"die {die[2]:.3f} x {die[3]:.3f} um, planned {plan['die'][2]:.3f} x {plan['die'][3]:.3f}")
    start = plan["utilization_start"]
    report.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at start",
                 f"{start:.1%} of the core from the synthesized netlist, target {UTILIZATION:.0%}")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed_area = 0.0
    unknown = set()
    for entry in design["components"].values():
        if entry["master"] not in sizes:
            unknown.add(entry["master"])
            continue
        width, height = sizes[entry["master"]]
        if not classes.get(entry["master"], "").startswith("CORE SPACER"):
            placed_area += width * height
    report.check(not unknown, "cell views", f"{len(unknown)} masters without a LEF {sorted(unknown)[:5]}")
    print(f"INFO placed utilization {placed_area / core_area:.1%} ({placed_area:.0f} um2 on {core_area:.0f} um2)")

    unplaced = [name for name, entry in design["components"].items() if entry["status"] is None]
    report.check(not unplaced, "placement", f"{len(unplaced)} instances unplaced {unplaced[:3]}")

    # Keep-out size and centre from the die
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    required = [die_width / 3 - KEEPOUT_SIZE / 2, die_height / 2 - KEEPOUT_SIZE / 2,
                die_width / 3 + KEEPOUT_SIZE / 2, die_height / 2 + KEEPOUT_SIZE / 2]
    keepout_off = max(abs(a - b) for a, b in zip(plan["keepout"], required))
    report.check(keepout_off <= KEEPOUT_TOLERANCE, "keepout position",
                 f"planned {plan['keepout']}, required {[round(value, 3) for value in required]} "
                 f"(24 um square centred at {die_width / 3:.3f}, {die_height / 2:.3f} um), off by {keepout_off:.3f} um")

    # Keep-out and corridor
    requirements = {
        "keepout": (["PLACEMENT"] + BLOCKED_LAYERS, KEEPOUT_LAYERS, "M1 to M7"),
        "corridor": (["PLACEMENT"] + CORRIDOR_LAYERS, set(CORRIDOR_LAYERS + CORRIDOR_CUTS), "M2, M4, M6, V3 and V4"),
    }
    for region_name, (needed, barred, barred_text) in requirements.items():
        region = [round(value * scale) for value in plan[region_name]]
        inside = []
        for name, entry in design["components"].items():
            if entry["status"] is None or entry["master"] not in sizes:
                continue
            width, height = sizes[entry["master"]]
            if entry["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (entry["x"], entry["y"], entry["x"] + round(width * scale), entry["y"] + round(height * scale))
            if overlaps(box, region):
                inside.append(name)
        report.check(not inside, f"{region_name} cells", f"{len(inside)} instances inside {inside[:3]}")

        # A routed layout may drop the routing blockages, as long as no wire enters
        covered = {kind for kind, box in design["blockages"]
                   if box[0] <= region[0] and box[1] <= region[1] and box[2] >= region[2] and box[3] >= region[3]}
        missing = [kind for kind in needed if kind not in covered]
        if design["routed_layers"]:
            missing = []
        report.check(not missing, f"{region_name} blockages", f"missing {missing}" if missing else
                     "routed layout" if design["routed_layers"] else
                     f"placement and {', '.join(sorted(covered - {'PLACEMENT'}))}")

        for kind, shapes in (("signal", design["wiring"]), ("supply", design["special"])):
            found = [(shape["layer"], shape["box"], shape["net"]) for shape in shapes
                     if shape["layer"] in barred and overlaps(shape["box"], region)]
            tally = ", ".join(f"{layer} {sum(1 for shape in found if shape[0] == layer)}"
                              for layer in sorted({shape[0] for shape in found}))
            report.check(not found, f"{region_name} {kind} wiring",
                         f"{len(found)} shapes inside ({tally}), first {found[:1]}" if found else
                         f"no shape on {barred_text}")

    # Slice wires across the corridor, for the card's monitor wiring
    corridor = [round(value * scale) for value in plan["corridor"]]
    crossings = {"signal": dict.fromkeys(CROSSING_LAYERS, 0), "supply": dict.fromkeys(CROSSING_LAYERS, 0)}
    others = 0
    for kind, shapes in (("signal", design["wiring"]), ("supply", design["special"])):
        for shape in shapes:
            box = shape["box"]
            if shape["layer"] not in CROSSING_LAYERS or not overlaps(box, corridor) or shape["kind"] == "via":
                continue
            if shape["axis"] == "y" and box[1] <= corridor[1] and box[3] >= corridor[3]:
                crossings[kind][shape["layer"]] += 1
            else:
                others += 1
    for kind, counts in crossings.items():
        print(f"INFO corridor crossings, {kind} wires: "
              + ", ".join(f"{layer} {count}" for layer, count in counts.items())
              + ("" if design["routed_layers"] or kind == "supply" else " (not routed)"))
    print(f"INFO corridor: {others} shapes on {', '.join(CROSSING_LAYERS)} that do not cross it")
    crossings_file = args.crossings or args.def_file.with_name(args.def_file.stem + "_corridor.json")
    crossings_file.write_text(json.dumps({"layout": args.def_file.name, "corridor": plan["corridor"],
                                          "routed": bool(design["routed_layers"]), **crossings,
                                          "other_shapes": others}, indent=1) + "\n")
    print(f"INFO wrote {crossings_file}")

    # Straps across the keep-out, where the card's monitor takes its supply
    keepout = [round(value * scale) for value in plan["keepout"]]
    for net in ("VDD", "VSS"):
        straps = sorted({shape["box"] for shape in design["special"]
                         if shape["kind"] == "special" and shape["layer"] == MONITOR_LAYER and shape["net"] == net
                         and shape["box"][0] <= keepout[0] and shape["box"][2] >= keepout[2]
                         and shape["box"][1] >= keepout[1] and shape["box"][3] <= keepout[3]})
        cuts = [((shape["box"][0] + shape["box"][2]) / 2, (shape["box"][1] + shape["box"][3]) / 2)
                for shape in design["special"] if shape["kind"] == "via" and shape["layer"] == MONITOR_CUT
                and shape["net"] == net]
        cuts = [point for point in cuts if keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]]
        fed = [strap for strap in straps if any(strap[1] <= point[1] <= strap[3] for point in cuts)]
        report.check(fed, f"monitor supply {net}",
                     f"{len(straps)} {MONITOR_LAYER} straps across the keep-out at y "
                     f"{[round((strap[1] + strap[3]) / 2 / scale, 3) for strap in straps]} um, "
                     f"{len(fed)} with a {MONITOR_CUT} via in the keep-out")

    # Pins
    wrong_side, wrong_layer, missing = [], [], []
    corridor = plan["corridor"]
    for name, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if "x" not in entry:
            missing.append(name)
            continue
        x, y = entry["x"] / scale, entry["y"] / scale
        side = min([("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)],
                   key=lambda item: item[1])[0]
        expected = next((wanted for pattern, wanted in SIDES if pattern.match(name)), None)
        if side != expected:
            wrong_side.append(f"{name} on {side}")
        if side == "west" and corridor[1] <= y <= corridor[3]:
            wrong_side.append(f"{name} in the corridor")
        if not entry["layers"] <= SIGNAL_LAYERS:
            wrong_layer.append(name)
    report.check(not missing, "pins placed", f"{len(missing)} unplaced {missing[:3]}")
    report.check(not wrong_side, "pin sides", f"{len(wrong_side)} wrong {wrong_side[:5]}" if wrong_side else
                 "AXI south, input west, match east, register port and scan north")

    # SRAMs
    wrong = []
    by_path = {name.replace(".", "/"): (name, entry) for name, entry in design["components"].items()
               if classes.get(entry["master"]) == "BLOCK"}
    for macro in plan["macros"]:
        if macro["path"] not in by_path:
            wrong.append(f"{macro['path']} missing")
            continue
        name, entry = by_path.pop(macro["path"])
        if entry["orient"] != ORIENT[macro["orient"]]:
            wrong.append(f"{name} is {entry['orient']}, planned {ORIENT[macro['orient']]}")
        if (abs(entry["x"] - round(macro["x"] * scale)) > 1 or abs(entry["y"] - round(macro["y"] * scale)) > 1
                or entry["status"] != "FIXED"):
            wrong.append(f"{name} at ({entry['x']} {entry['y']}) {entry['status']}")
    wrong += [f"{name} not planned" for name, _ in by_path.values()]
    report.check(not wrong, "SRAM placement", f"{len(wrong)} wrong {wrong[:4]}" if wrong else
                 f"{len(plan['macros'])} SRAMs fixed where planned, orientations as planned")

    # Scan chains
    netlist = Netlist(design)
    lengths = {}
    chained = set()
    problems = []
    for index in range(CORE_CHAINS + 1):
        flops, problem = netlist.chain(index)
        if problem:
            problems.append(f"chain {index}: {problem}")
            continue
        lengths[index] = len(flops)
        chained.update(flops)
        domain = "clk_reg" if index == CORE_CHAINS else "clk"
        foreign = [flop for flop in flops if netlist.clock_port(flop) != domain]
        if foreign:
            problems.append(f"chain {index}: {len(foreign)} flops not on {domain}, such as {foreign[0]}")
        if flops and "first_stage" in flops[-1]:
            problems.append(f"chain {index} ends on synchronizer stage {flops[-1]}")
    scan_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("SDF")}
    plain_flops = [name for name, entry in design["components"].items() if re.match(r"^DFF", entry["master"])]
    if scan_flops - chained:
        problems.append(f"{len(scan_flops - chained)} scan flops in no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    core_lengths = [lengths[i] for i in range(CORE_CHAINS) if i in lengths]
    spread = max(core_lengths) - min(core_lengths) if core_lengths else 0
    if spread > CHAIN_SPREAD + args.chain_group:
        problems.append(f"clk chains from {min(core_lengths)} to {max(core_lengths)} flops")
    report.check(not problems and len(lengths) == CORE_CHAINS + 1, "scan chains",
                 "; ".join(problems[:4]) if problems else
                 f"{len(lengths)} chains, clk {min(core_lengths)} to {max(core_lengths)} flops, "
                 f"clk_reg {lengths[CORE_CHAINS]}")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.check(top == "M7" and bottom in SIGNAL_LAYERS, "signal layers in the flow",
                 f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
    report.check(not (design["routed_layers"] - SIGNAL_LAYERS - {"VIA", None}) and not wrong_layer,
                 "signal layers in the layout",
                 f"routed on {sorted(design['routed_layers']) or 'nothing yet'}, pins above M7 {wrong_layer[:3]}")
    supply_pins = {layer for entry in design["pins"].values() if entry["use"] in ("POWER", "GROUND")
                   for layer in entry["layers"]}
    supply_layers = design["supply_layers"]
    report.check(supply_pins == {"M9"} and SUPPLY_LAYERS <= supply_layers, "supply layers",
                 f"supply pins on {sorted(supply_pins)}, straps on {sorted(supply_layers)}")

    # Threshold mix over logic cells and ties, as the SLVT share of the netlist counts them
    cells = [entry["master"] for entry in design["components"].values()
             if classes.get(entry["master"], "") in ("CORE", "CORE TIEHIGH", "CORE TIELOW")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    report.check(share <= SLVT_SHARE, "SLVT share", f"{share:.1%} of {len(cells)} cells, limit {SLVT_SHARE:.0%}")

    if report.failures:
        sys.exit(f"floorplan check: {report.failures} failed")
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
