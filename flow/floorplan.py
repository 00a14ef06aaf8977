#!/usr/bin/env python3
# LMF floorplan generator

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = 0.52
ASPECT = 1.6

# Rows and tracks
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro origins sit on rows and put the M4 pins on tracks: lcm(0.27, 0.048)
MACRO_GRID_Y = 2.16
CORE_MARGIN = 2.16

# Keep-out and monitor corridor
KEEPOUT_SIZE = 24.0
KEEPOUT_HALO = 4.32
CORRIDOR_WIDTH = 4.0

# Macro arrangement
SLOT_CHANNEL = 8.64
CLUSTER_GAP = 2.16
ROW_PAIR_GAP = 1.2
SCORER_STRIP = 21.6
RETURN_BUFFER_Y = 21.6

TAP_DISTANCE = 25.0
TAP_AREA = 0.108 * ROW_HEIGHT

PIN_LAYERS = {"south": "M5", "north": "M5", "west": "M4", "east": "M4"}
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_SPACING_MIN = 0.288

MACRO_ROLES = [
    (re.compile(r"u_cache[./]u_slot(\d)[./]u_way(\d)[./]u_macro$"), "way"),
    (re.compile(r"u_cache[./]u_tag_ram[./]u_macro$"), "tag"),
    (re.compile(r"u_return[./]u_ram[./]u_macro$"), "return"),
    (re.compile(r"u_lookahead[./]u_bank(\d)[./]u_macro$"), "lookahead"),
]


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def snap(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def r3(value):
    return round(value + 0.0, 4)


# Library views

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


# Netlist

def read_netlist(path, masters):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, flags=re.S):
        modules[match.group(1)] = match.group(0)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M | re.S)

    def collect(module, prefix, found):
        for match in instance.finditer(modules[module]):
            kind, name = match.group(1), match.group(2).lstrip("\\")
            if kind in masters:
                found.append((prefix + name, kind))
            elif kind in modules and kind != module:
                collect(kind, prefix + name + "/", found)

    tops = [name for name in modules if not any(re.search(r"^\s*" + re.escape(name) + r"\s", body, re.M)
                                                 for other, body in modules.items() if other != name)]
    if "lmf" in modules:
        top = "lmf"
    elif len(tops) == 1:
        top = tops[0]
    else:
        sys.exit(f"floorplan: cannot tell the top module of {path}")
    found = []
    collect(top, "", found)
    return top, found


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        match = pattern.search(name.replace("\\", ""))
        if match:
            return (role,) + tuple(int(group) for group in match.groups())
    return None


# Outline

def derive_core(content_area, rows_needed=None):
    """Core width and height on the site and row grids for the target utilization."""
    core_area = content_area / UTILIZATION
    # Die is ASPECT:1 and the core sits CORE_MARGIN inside it
    a = ASPECT
    b = -2 * CORE_MARGIN * (ASPECT + 1)
    c = 4 * CORE_MARGIN ** 2 - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    height = die_height - 2 * CORE_MARGIN
    if rows_needed:
        height = max(height, rows_needed * ROW_HEIGHT)
    rows = math.ceil(height / ROW_HEIGHT - 1e-9)
    height = rows * ROW_HEIGHT
    die_width = ASPECT * (height + 2 * CORE_MARGIN)
    sites = round((die_width - 2 * CORE_MARGIN) / SITE_WIDTH)
    return sites * SITE_WIDTH, height, rows


def flow_setting(name):
    """A number set in config.mk, so that the estimate follows the flow."""
    text = (ROOT / "flow" / "config.mk").read_text()
    return float(re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M).group(1))


def tap_estimate(plan):
    """Tap and end cap area: an end cap at each end of every row piece, taps in a checkerboard."""
    halo_x = flow_setting("MACRO_ROWS_HALO_X")
    halo_y = flow_setting("MACRO_ROWS_HALO_Y")
    shortest = flow_setting("TAP_ROW_MIN_WIDTH")
    boxes = [(m["x"] - halo_x, m["y"] - halo_y, m["x"] + m["width"] + halo_x, m["y"] + m["height"] + halo_y)
             for m in plan.macros]
    boxes += [tuple(plan.keepout), tuple(plan.corridor)]
    count = 0
    for row in range(round(plan.height / ROW_HEIGHT)):
        low = plan.y0 + row * ROW_HEIGHT
        blocked = sorted((box[0], box[2]) for box in boxes if box[1] < low + ROW_HEIGHT and box[3] > low)
        start = plan.x0
        pieces = []
        for left, right in blocked + [(plan.right, plan.right)]:
            if left > start:
                pieces.append(left - start)
            start = max(start, right)
        for piece in pieces:
            if piece >= shortest:
                count += 2 + piece / (4 * TAP_DISTANCE)
    return count * TAP_AREA


class Plan:
    def __init__(self, width, height, sizes):
        self.width = width
        self.height = height
        self.x0 = CORE_MARGIN
        self.y0 = CORE_MARGIN
        self.sizes = sizes
        self.macros = []

    @property
    def top(self):
        return self.y0 + self.height

    @property
    def right(self):
        return self.x0 + self.width

    def site_x(self, x):
        return snap(x, SITE_WIDTH, self.x0)

    def macro_y_below(self, top_edge, height):
        return snap_down(top_edge - height, MACRO_GRID_Y)

    def add(self, path, master, x, y, orient):
        width, height = self.sizes[master]
        self.macros.append({"path": path, "master": master, "x": r3(x), "y": r3(y),
                            "orient": orient, "width": width, "height": height})

    def layout(self):
        ram_w, ram_h = self.sizes["fakeram_256x64"]
        rf_w, rf_h = self.sizes["fakeregfile_128x64"]
        rb_w, rb_h = self.sizes["fakeram7_64x256"]
        cluster = 2 * ram_w + SLOT_CHANNEL

        # Centre the keep-out one third of the die's width from its west edge, at
        # mid-height. Its edges stay off the site and row grids, because the
        # card's monitor is placed at exactly that centre.
        centre_x = (self.width + 2 * CORE_MARGIN) / 3
        centre_y = (self.height + 2 * CORE_MARGIN) / 2
        ko_x = centre_x - KEEPOUT_SIZE / 2
        ko_y = centre_y - KEEPOUT_SIZE / 2
        self.keepout = [r3(ko_x), r3(ko_y), r3(ko_x + KEEPOUT_SIZE), r3(ko_y + KEEPOUT_SIZE)]
        # Run the corridor along the keep-out's south edge, so that slot 0's two rows clear it
        self.corridor = [0.0, r3(ko_y), r3(ko_x), r3(ko_y + CORRIDOR_WIDTH)]

        # Band rows along the north edge
        top_y = self.macro_y_below(self.top, ram_h)
        low_y = top_y - (ram_h + ROW_PAIR_GAP)
        self.band_bottom = low_y

        def slot(index, x):
            left = self.site_x(x)
            right = self.site_x(x + ram_w + SLOT_CHANNEL)
            for way in range(4):
                column = way % 2
                y = top_y if way < 2 else low_y
                self.add(f"u_cache/u_slot{index}/u_way{way}/u_macro", "fakeram_256x64",
                         right if column else left, y, "R0" if column else "MY")
            return {"slot": index, "channel": [r3(left + ram_w), r3(right)]}

        # Slot 0 west of the keep-out, its channel opening south
        channels = [slot(0, self.keepout[0] - CLUSTER_GAP - cluster)]
        self.slot0_clearance = r3(low_y - self.corridor[3])

        # Tag SRAM over the keep-out, pins east towards the cache control
        tag_x = self.site_x(centre_x - ram_w / 2)
        self.add("u_cache/u_tag_ram/u_macro", "fakeram_256x64", tag_x, top_y, "MY")
        tag_channel = [r3(tag_x + ram_w), r3(tag_x + ram_w + SLOT_CHANNEL)]

        # Slots 1 to 3 east of the keep-out
        x = max(tag_x + ram_w + SLOT_CHANNEL, self.keepout[2] + CLUSTER_GAP)
        for index in (1, 2, 3):
            channels.append(slot(index, x))
            x += cluster + CLUSTER_GAP
        band_end = x - CLUSTER_GAP

        # Lookahead banks as a 2x2 group in the north-east corner, none of them
        # mirrored, because the router left spacing faults at the pins of
        # mirrored register files. One column's pins face west, the other's
        # face the channel between the columns.
        look_x = self.site_x(self.right - (2 * rf_w + SLOT_CHANNEL))
        look_right = self.site_x(look_x + rf_w + SLOT_CHANNEL)
        look_top = self.macro_y_below(self.top, rf_h)
        look_low = look_top - snap_up(rf_h, MACRO_GRID_Y)
        for bank in range(4):
            self.add(f"u_lookahead/u_bank{bank}/u_macro", "fakeregfile_128x64",
                     look_right if bank % 2 else look_x, look_top if bank < 2 else look_low, "R0")
        self.east_gap = r3(look_x - band_end)
        look_channel = [r3(look_x + rf_w), r3(look_right)]

        # Return buffer at the east end, pins east into the scorer strip
        rb_x = self.site_x(self.right - SCORER_STRIP - rb_w)
        rb_y = snap_up(self.y0 + RETURN_BUFFER_Y, MACRO_GRID_Y)
        self.add("u_return/u_ram/u_macro", "fakeram7_64x256", rb_x, rb_y, "MY")
        self.return_top = rb_y + rb_h

        # North-edge openings between macros, west to east
        self.openings = [[0.0, r3(channels[0]["channel"][0] - ram_w - 1.0)]]
        self.openings += [channel["channel"] for channel in channels[:1]]
        self.openings.append(tag_channel)
        self.openings += [channel["channel"] for channel in channels[1:]]
        if self.east_gap > 2.0:
            self.openings.append([r3(band_end), r3(look_x)])
        self.openings.append(look_channel)
        self.channels = channels

    def fits(self):
        problems = []
        if self.slot0_clearance < 0:
            problems.append(f"slot 0 overlaps the corridor by {-self.slot0_clearance:.2f} um")
        if self.macros and min(m["x"] for m in self.macros) < self.x0:
            problems.append("slot 0 passes the west core edge")
        if self.east_gap < 0:
            problems.append(f"slot 3 overlaps the lookahead by {-self.east_gap:.2f} um")
        if self.return_top > self.band_bottom - 2.0:
            problems.append("the return buffer reaches the band")
        return problems


# Pins

def spread(names, start, end, layer):
    """Even positions on the layer's tracks from start to end."""
    if len(names) == 0:
        return []
    offset, pitch = TRACK[layer]
    step = (end - start) / max(len(names) - 1, 1)
    if abs(step) < PIN_SPACING_MIN:
        sys.exit(f"floorplan: {len(names)} pins do not fit between {start:.2f} and {end:.2f} um on {layer}")
    positions = []
    for index, name in enumerate(names):
        along = snap(start + index * step, pitch, offset)
        positions.append((name, along))
    return positions


def bits(name, width, reverse=False):
    order = range(width - 1, -1, -1) if reverse else range(width)
    return [f"{name}[{bit}]" for bit in order]


def place_pins(plan, die_width, die_height):
    pins = []

    def add(side, positions):
        layer = PIN_LAYERS[side]
        for name, along in positions:
            if side == "south":
                x, y = along, 0.0
            elif side == "north":
                x, y = along, die_height
            elif side == "west":
                x, y = 0.0, along
            else:
                x, y = die_width, along
            pins.append({"name": name, "side": side, "layer": layer, "x": r3(x), "y": r3(y)})

    # South: write-back and B on the west half, clock and reset, then AR and R towards the return buffer
    south = (["axi_bready", "axi_bvalid"] + bits("axi_bresp", 2) + ["axi_bid"]
             + ["axi_awready", "axi_awvalid", "axi_awid"] + bits("axi_awlen", 8) + bits("axi_awsize", 3)
             + bits("axi_awburst", 2) + bits("axi_awaddr", 40)
             + ["axi_wready", "axi_wvalid", "axi_wlast"] + bits("axi_wstrb", 32) + bits("axi_wdata", 256)
             + ["clk", "rst_n"]
             + ["axi_arready", "axi_arvalid", "axi_arid"] + bits("axi_arlen", 8) + bits("axi_arsize", 3)
             + bits("axi_arburst", 2) + bits("axi_araddr", 40)
             + ["axi_rready", "axi_rvalid", "axi_rlast"] + bits("axi_rresp", 2) + ["axi_rid"]
             + bits("axi_rdata", 256))
    add("south", spread(south, plan.x0 + 0.02 * plan.width, plan.right - 0.01 * plan.width, "M5"))

    # West: the input stream below the monitor corridor
    west = ["in_valid", "in_ready"] + bits("in_data", 64)
    add("west", spread(west, plan.corridor[1] - 3.0, plan.y0 + 0.08 * plan.height, "M4"))

    # East: match records beside the scorer strip
    east = ["match_ready", "match_valid"] + bits("match_data", 128)
    add("east", spread(east, plan.band_bottom - 3.0, plan.y0 + 0.06 * plan.height, "M4"))

    # North: register port and the clk_reg scan chain in the north-west corner
    register_port = (["rst_reg_n", "clk_reg", "reg_req", "reg_we"] + bits("reg_addr", 6) + bits("reg_wdata", 32)
                     + ["reg_ack", "reg_err"] + bits("reg_rdata", 32) + ["scan_in[16]", "scan_out[16]"])
    opening = plan.openings[0]
    add("north", spread(register_port, opening[0] + 1.0, opening[1] - 1.0, "M5"))

    # North: scan_en and chains 0 to 15 in the channel openings nearest their strips
    openings = plan.openings[1:]
    load = {index: [] for index in range(len(openings))}
    centre = [(opening[0] + opening[1]) / 2 for opening in openings]
    tag_index = min(range(len(openings)), key=lambda i: abs(centre[i] - (plan.keepout[0] + plan.keepout[2]) / 2))
    load[tag_index].append("scan_en")
    for chain in range(16):
        strip = plan.x0 + (chain + 0.5) * plan.width / 16
        index = min(range(len(openings)), key=lambda i: abs(centre[i] - strip))
        load[index] += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    for index, names in load.items():
        if names:
            low, high = openings[index]
            add("north", spread(names, low + 1.0, high - 1.0, "M5"))
    return pins


# Output

def write_tcl(path, data):
    lines = ["# Generated by flow/floorplan.py", ""]
    lines.append(f"set floorplan_die {{{data['die'][0]} {data['die'][1]} {data['die'][2]} {data['die'][3]}}}")
    lines.append(f"set floorplan_core {{{' '.join(str(v) for v in data['core'])}}}")
    lines.append(f"set floorplan_keepout {{{' '.join(str(v) for v in data['keepout'])}}}")
    lines.append(f"set floorplan_corridor {{{' '.join(str(v) for v in data['corridor'])}}}")
    lines.append(f"set floorplan_keepout_halo {data['keepout_halo']}")
    lines.append("")
    lines.append("set floorplan_macros {")
    for macro in data["macros"]:
        lines.append(f"  {{{macro['path']} {macro['master']} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines.append("}")
    lines.append("")
    lines.append("set floorplan_pins {")
    for pin in data["pins"]:
        lines.append(f"  {{{pin['name']} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "synth" / "lmf.v")
    parser.add_argument("--platform", type=Path, default=ROOT / "build" / "platform" / "asap7")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "floorplan")
    parser.add_argument("--frozen", type=Path, default=ROOT / "flow" / "outline.mk",
                        help="outline fixed at RTL freeze; used in place of the derived one when present")
    parser.add_argument("--freeze", action="store_true", help="write the derived outline to the frozen file")
    args = parser.parse_args()

    # Cell and macro sizes
    lefs = sorted((args.platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [args.platform / "lef" / f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64")]
    for lef in lefs:
        if not lef.is_file():
            sys.exit(f"floorplan: missing {lef}; run flow/platform.py first")
    sizes, classes = read_lef_sizes(lefs)
    print(f"floorplan: {len(sizes)} cell and macro sizes from {len(lefs)} LEFs")

    # Netlist content
    if not args.netlist.is_file():
        sys.exit(f"floorplan: no netlist {args.netlist}")
    top, instances = read_netlist(args.netlist, sizes)
    cell_area = 0.0
    macro_area = 0.0
    cell_count = 0
    roles = {}
    for name, master in instances:
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
            role = macro_role(name)
            if role is None:
                sys.exit(f"floorplan: macro {name} ({master}) has no place in the floorplan")
            roles[role] = name
        else:
            cell_area += width * height
            cell_count += 1
    expected = ([("way", e, w) for e in range(4) for w in range(4)] + [("tag",), ("return",)]
                + [("lookahead", k) for k in range(4)])
    missing = [role for role in expected if role not in roles]
    if missing or len(roles) != 22:
        sys.exit(f"floorplan: expected the 22 SRAMs of the specification, missing {missing}")
    print(f"floorplan: {top}: {cell_count} cells of {cell_area:.1f} um2, 22 SRAMs of {macro_area:.1f} um2")

    # Outline from the utilization target, or the frozen one
    frozen = None
    if args.frozen.is_file() and not args.freeze:
        values = dict(re.findall(r"^(?:export\s+)?(\w+)\s*=\s*(.+)$", args.frozen.read_text(), re.M))
        frozen = [float(v) for v in values["CORE_AREA"].split()]
        frozen_utilization = float(values["START_UTILIZATION"])
        width, height = frozen[2] - frozen[0], frozen[3] - frozen[1]
        print(f"floorplan: outline frozen in {args.frozen}")
        plan = Plan(width, height, sizes)
        plan.layout()
    else:
        taps = 0.0
        for _ in range(3):
            width, height, rows = derive_core(cell_area + macro_area + taps)
            plan = Plan(width, height, sizes)
            plan.layout()
            taps = tap_estimate(plan)
        target_height = height
        while plan.fits():
            rows += 1
            width, height, rows = derive_core(cell_area + macro_area + taps, rows)
            plan = Plan(width, height, sizes)
            plan.layout()
        if height > target_height:
            print(f"floorplan: WARNING the core at {UTILIZATION:.0%} is {target_height:.2f} um high, but the two rows "
                  f"of slot 0 clear the corridor only in a core {height:.2f} um high")
    problems = plan.fits()
    if problems:
        sys.exit("floorplan: " + "; ".join(problems))

    taps = tap_estimate(plan)
    core_area = plan.width * plan.height
    utilization = (cell_area + macro_area + taps) / core_area
    die_width = plan.width + 2 * CORE_MARGIN
    die_height = plan.height + 2 * CORE_MARGIN
    print(f"floorplan: content {cell_area:.0f} + {macro_area:.0f} + taps {taps:.0f} um2 "
          f"on a core of {plan.width:.3f} x {plan.height:.3f} um ({core_area:.0f} um2)")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.3f}, "
          f"utilization {utilization:.1%}")
    print(f"floorplan: keep-out {plan.keepout}, corridor {plan.corridor}")
    print(f"floorplan: slot 0 clears the corridor by {plan.slot0_clearance:.2f} um, "
          f"{plan.east_gap:.2f} um between slot 3 and the lookahead")

    pins = place_pins(plan, die_width, die_height)
    data = {
        "design": top,
        "die": [0.0, 0.0, r3(die_width), r3(die_height)],
        "core": [r3(plan.x0), r3(plan.y0), r3(plan.right), r3(plan.top)],
        "utilization_target": UTILIZATION,
        "aspect_target": ASPECT,
        "cell_area": r3(cell_area),
        "macro_area": r3(macro_area),
        "tap_area_estimate": r3(taps),
        "utilization_start": round(frozen_utilization if frozen else utilization, 4),
        "utilization_netlist": round(utilization, 4),
        "keepout": plan.keepout,
        "corridor": plan.corridor,
        "keepout_halo": KEEPOUT_HALO,
        "band_bottom": r3(plan.band_bottom),
        "macros": plan.macros,
        "pins": pins,
        "netlist": str(args.netlist),
    }

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.json").write_text(json.dumps(data, indent=1) + "\n")
    write_tcl(args.out / "floorplan.tcl", data)
    outline = (f"export DIE_AREA = {' '.join(str(v) for v in data['die'])}\n"
               f"export CORE_AREA = {' '.join(str(v) for v in data['core'])}\n")
    (args.out / "outline.mk").write_text(outline)
    if args.freeze:
        args.frozen.write_text("# Outline fixed at RTL freeze\n" + outline
                               + f"START_UTILIZATION = {utilization:.4f}\n")
        print(f"floorplan: outline frozen in {args.frozen}")
    print(f"floorplan: wrote {args.out}/floorplan.json, floorplan.tcl and outline.mk")


if __name__ == "__main__":
    main()
