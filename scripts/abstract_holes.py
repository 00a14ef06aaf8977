#!/usr/bin/env python3
# Keep-out and corridor holes in the abstract

import argparse
import json
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
MONITOR_LAYER = "M8"
CORRIDOR_LAYER = "M4"
SUPPLIES = ("VDD", "VSS")
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def to_nm(value):
    return round(float(value) * 1000)


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = [
        (x1, y1, x2, max(y1, hy1)),
        (x1, min(y2, hy2), x2, y2),
        (x1, max(y1, hy1), max(x1, hx1), min(y2, hy2)),
        (min(x2, hx2), max(y1, hy1), x2, min(y2, hy2)),
    ]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def clip(rect, box):
    clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def merge_along_x(rects):
    merged = []
    for rect in sorted(set(rects), key=lambda rect: (rect[1], rect[3], rect[0])):
        last = merged[-1] if merged else None
        if last and last[1] == rect[1] and last[3] == rect[3] and rect[0] <= last[2]:
            merged[-1] = (last[0], last[1], max(last[2], rect[2]), last[3])
        else:
            merged.append(rect)
    return merged


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def rect_line(indent, rect):
    return f"{indent}RECT  {' '.join(microns(v) for v in rect)} ;"


def monitor_pins(supply, keepout):
    """Parts of each net's M8 straps inside the keep-out, in nm."""
    scale = 1000 / supply["dbu"]
    pins = {}
    for net in SUPPLIES:
        straps = [tuple(round(v * scale) for v in box) for box in supply["m8"].get(net, [])]
        pins[net] = merge_along_x([piece for box in straps if (piece := clip(box, keepout))])
        spanning = [pin for pin in pins[net] if pin[0] == keepout[0] and pin[2] == keepout[2]]
        if not spanning:
            sys.exit(f"abstract: FAIL, no {net} strap on {MONITOR_LAYER} crosses the keep-out "
                     f"({len(straps)} straps on the net)")
        rows = ", ".join(f"{microns(pin[1])} to {microns(pin[3])}" for pin in pins[net])
        print(f"abstract: {net} pins on {MONITOR_LAYER} in the keep-out at y {rows} um")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--supply", type=Path, required=True, help="M8 straps and layers under M1 of the layout")
    parser.add_argument("--header", required=True, help="first line of the written abstract")
    parser.add_argument("lef", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    floorplan = json.loads(args.floorplan.read_text())
    supply = json.loads(args.supply.read_text())
    keepout, corridor = [tuple(to_nm(v) for v in floorplan[name]) for name in ("keepout", "corridor")]
    die = tuple(to_nm(v) for v in floorplan["die"])
    cut_layers = SIGNAL_LAYERS | set(supply["below_m1"])
    holes = {layer: [keepout] for layer in cut_layers}
    holes[CORRIDOR_LAYER].append(corridor)
    print(f"abstract: keep-out {floorplan['keepout']} open on M1 to M7 and under M1, corridor {floorplan['corridor']} "
          f"open on {CORRIDOR_LAYER}, from {args.floorplan}")

    lines = args.lef.read_text().splitlines()
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None or (to_nm(size[1]), to_nm(size[3])) != (die[2] - die[0], die[3] - die[1]):
        sys.exit(f"abstract: FAIL, the LEF's size {size} is not the floorplan's die {floorplan['die']}")

    pins = monitor_pins(supply, keepout)
    pin_rects = [rect for net in SUPPLIES for rect in pins[net]]

    # Replace the writer's leading comments by the project's header
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    out = [args.header]

    # Cut the keep-out out of M1 to M7 and the layers under M1, the corridor out of
    # M4, and the pins out of M8
    section = None
    pin = None
    layer = None
    cut = {}
    ports = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section, pin = "pin", words[1]
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif section == "pin" and words == ["END", pin]:
            if pin in pins:
                out += ["    PORT", f"      LAYER {MONITOR_LAYER} ;"]
                out += [rect_line("        ", rect) for rect in pins[pin]]
                out.append("    END")
                ports.add(pin)
            section = None
        elif section == "obs" and words[:1] == ["END"]:
            section = None
        elif section == "obs" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "obs" and RECT.match(line) and (layer in cut_layers or layer == MONITOR_LAYER):
            match = RECT.match(line)
            pieces = [tuple(to_nm(v) for v in match.groups()[1:])]
            for hole in holes[layer] if layer in cut_layers else pin_rects:
                pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
            cut[layer] = cut.get(layer, 0) + len(pieces)
            out += [rect_line(match.group(1), piece) for piece in pieces]
            continue
        out.append(line)

    missing = sorted((SIGNAL_LAYERS | {MONITOR_LAYER}) - set(cut))
    if missing:
        sys.exit(f"abstract: FAIL, no obstruction on {' '.join(missing)}")
    if ports != set(SUPPLIES):
        sys.exit(f"abstract: FAIL, no supply pin to take the {MONITOR_LAYER} port of {sorted(set(SUPPLIES) - ports)}")
    below = [name for name in supply["below_m1"] if name in cut]
    args.out.write_text("\n".join(out) + "\n")
    print(f"abstract: {sum(cut[name] for name in cut if name in SIGNAL_LAYERS)} obstructions on M1 to M7 "
          f"and {sum(cut[name] for name in below)} on {' '.join(below) or 'no layer'} under M1 around the holes, "
          f"{cut[MONITOR_LAYER]} on {MONITOR_LAYER} around the pins, wrote {args.out}")


if __name__ == "__main__":
    main()
