#!/usr/bin/env python3
# Setup endpoints by class and unit

import argparse
import csv
import math
import sys
from collections import Counter, defaultdict

CLASSES = ["sram_to_register", "register_to_sram", "register_to_register", "port", "gate_enable",
           "crossing", "sram_to_sram", "sram_to_gate", "register_to_gate"]
NUMBERS = ["slack", "cell", "wire", "rvt", "lvt", "slvt", "sram", "launch_latency"]


def read_rows(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"grade-paths: no endpoints in {path}")
    for number, row in enumerate(rows, start=2):
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
        except (KeyError, ValueError) as error:
            sys.exit(f"grade-paths: line {number} of {path} not read: {error}")
    return rows


def share(part, whole):
    return f"{100 * part / whole:.0f}%" if whole > 0 else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="endpoint table of grade_paths.tcl")
    parser.add_argument("--aim", type=float, default=20.0, help="setup aim in ps")
    parser.add_argument("--bin", type=float, default=10.0, help="histogram bin in ps")
    args = parser.parse_args()
    rows = read_rows(args.paths)
    failing = [row for row in rows if row["slack"] < 0]
    under_aim = [row for row in rows if row["slack"] < args.aim]

    # Count by class and by unit
    print(f"{len(rows)} endpoints read, {len(failing)} failing, {len(under_aim)} under the aim of {args.aim:g} ps")
    print(f"worst slack {min(row['slack'] for row in rows):.1f} ps, "
          f"total negative slack {sum(row['slack'] for row in failing):.1f} ps")
    print()
    print(f"{'class':24} {'failing':>8} {'under aim':>10} {'worst ps':>9}")
    classes = sorted({row["class"] for row in rows}, key=lambda name: CLASSES.index(name) if name in CLASSES else 99)
    for name in classes:
        members = [row for row in rows if row["class"] == name]
        print(f"{name:24} {sum(row['slack'] < 0 for row in members):8d} "
              f"{sum(row['slack'] < args.aim for row in members):10d} {min(row['slack'] for row in members):9.1f}")
    print()
    by_unit = defaultdict(Counter)
    for row in under_aim:
        by_unit[row["unit"]][row["class"]] += 1
    print(f"{'unit (ends under aim)':24} {'failing':>8} {'under aim':>10}  classes")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        count_failing = sum(1 for row in failing if row["unit"] == unit)
        detail = ", ".join(f"{name} {count}" for name, count in by_unit[unit].most_common())
        print(f"{unit:24} {count_failing:8d} {sum(by_unit[unit].values()):10d}  {detail}")

    # Slack histogram
    print()
    print("slack histogram, ps")
    low = math.floor(min(row["slack"] for row in rows) / args.bin) * args.bin
    high = max(row["slack"] for row in rows)
    histogram = Counter(math.floor((row["slack"] - low) / args.bin) for row in rows)
    for index in range(int((high - low) // args.bin) + 1):
        start = low + index * args.bin
        count = histogram.get(index, 0)
        print(f"{start:7.0f} to {start + args.bin:5.0f} {count:6d} {'#' * min(60, math.ceil(count / 20))}")

    # Worst path of each class
    print()
    print("worst path of each class: cell and wire share of the data path, threshold share of the cell delay")
    for name in classes:
        worst = min((row for row in rows if row["class"] == name), key=lambda row: row["slack"])
        path = worst["cell"] + worst["wire"]
        print(f"{name}: {worst['slack']:.1f} ps, {worst['start']} -> {worst['end']}")
        print(f"  data path {path:.1f} ps: cells {share(worst['cell'], path)}, wires {share(worst['wire'], path)}; "
              f"cells RVT {share(worst['rvt'], worst['cell'])}, LVT {share(worst['lvt'], worst['cell'])}, "
              f"SLVT {share(worst['slvt'], worst['cell'])}, SRAM {share(worst['sram'], worst['cell'])}")

    # Shares over every endpoint under the aim
    totals = {key: sum(row[key] for row in under_aim) for key in ("cell", "wire", "rvt", "lvt", "slvt", "sram")}
    path = totals["cell"] + totals["wire"]
    print()
    print(f"over the {len(under_aim)} ends under the aim: cells {share(totals['cell'], path)}, "
          f"wires {share(totals['wire'], path)}; cells RVT {share(totals['rvt'], totals['cell'])}, "
          f"LVT {share(totals['lvt'], totals['cell'])}, SLVT {share(totals['slvt'], totals['cell'])}, "
          f"SRAM {share(totals['sram'], totals['cell'])}")


if __name__ == "__main__":
    main()
