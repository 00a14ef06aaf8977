#!/usr/bin/env python3
# Keep-out and corridor holes in the abstract

import argparse
import json
import re
import sys
from pathlib import Path

CUT_LAYERS = {f"M{n}" for n in range(1, 8)}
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


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("lef", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    floorplan = json.loads(args.floorplan.read_text())
    holes = [tuple(to_nm(v) for v in floorplan[name]) for name in ("keepout", "corridor")]
    die = tuple(to_nm(v) for v in floorplan["die"])
    print(f"abstract: holes {floorplan['keepout']} and {floorplan['corridor']} from {args.floorplan}")

    lines = args.lef.read_text().splitlines()
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None or (to_nm(size[1]), to_nm(size[3])) != (die[2] - die[0], die[3] - die[1]):
        sys.exit(f"abstract: FAIL, the LEF's size {size} is not the floorplan's die {floorplan['die']}")

    # Cut the holes out of every obstruction on M1 to M7
    out = []
    in_obstructions = False
    layer = None
    cut = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:1] == ["END"]:
            in_obstructions = False
        elif in_obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstructions and layer in CUT_LAYERS and RECT.match(line):
            match = RECT.match(line)
            pieces = [tuple(to_nm(v) for v in match.groups()[1:])]
            for hole in holes:
                pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
            cut[layer] = cut.get(layer, 0) + len(pieces)
            out += [f"{match.group(1)}RECT  {' '.join(microns(v) for v in piece)} ;" for piece in pieces]
            continue
        out.append(line)

    missing = sorted(CUT_LAYERS - set(cut))
    if missing:
        sys.exit(f"abstract: FAIL, no obstruction on {' '.join(missing)}")
    args.out.write_text("\n".join(out) + "\n")
    print(f"abstract: {sum(cut.values())} obstructions on M1 to M7 around the holes, wrote {args.out}")


if __name__ == "__main__":
    main()
