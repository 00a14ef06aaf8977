#!/usr/bin/env python3
# Supply drop at the keep-out's M8 straps

import argparse
import csv
import json
import re
import sys
from pathlib import Path


def via_ohms(script, layer):
    text = script.read_text()
    found = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    if not found:
        sys.exit(f"keepout-drop: no layer resistances in {script}")
    words = [word.strip('"') for word in found.group(1).split()]
    table = dict(zip(words[0::2], words[1::2]))
    if layer not in table:
        sys.exit(f"keepout-drop: {script} gives no resistance for {layer}")
    return float(table[layer])


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--ir", type=Path, required=True, help="ir folder of a sign-off run")
    parser.add_argument("--volts", type=float, default=0.63)
    args = parser.parse_args()
    box = json.loads(args.floorplan.read_text())["keepout"]

    # Read each rail's V8 branches whose M8 end lies in the keep-out
    for net in ("VDD", "VSS"):
        ohms = via_ohms(args.ir / f"{net}.tcl", "V8")
        branches = 0
        worst = (0.0, None)
        total = 0.0
        with open(args.ir / f"{net}.current.csv", newline="") as stream:
            for number, row in enumerate(csv.reader(stream), start=1):
                if number == 1:
                    continue
                if len(row) != 7:
                    sys.exit(f"keepout-drop: line {number} of {net}.current.csv not read")
                layers = (row[0], row[3])
                if sorted(layers) != ["M8", "M9"]:
                    continue
                end = 0 if row[0] == "M8" else 3
                x, y = float(row[end + 1]), float(row[end + 2])
                if not inside(box, x, y):
                    continue
                current = abs(float(row[6]))
                branches += 1
                total += current
                if current * ohms > worst[0]:
                    worst = (current * ohms, (x, y))
        if branches == 0:
            sys.exit(f"keepout-drop: no V8 branch of {net} in the keep-out {box}")
        drop_mv = 1000 * worst[0]
        print(f"keepout-drop: {net}: {branches} V8 branches in the keep-out carry {1000 * total:.3f} mA; "
              f"worst branch drop {drop_mv:.3f} mV at ({worst[1][0]:.3f}, {worst[1][1]:.3f}) um "
              f"with one cut of {ohms} Ohm, {100 * worst[0] / args.volts:.3f}% of {args.volts} V")


if __name__ == "__main__":
    main()
