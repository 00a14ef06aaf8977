#!/usr/bin/env python3
"""Area recovery figures of the final layout"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV(x|xp)\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", re.M)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def count_cells(netlist):
    """Hold-repair cells and inverters whose input is a flop's output."""
    text = Path(netlist).read_text()
    drivers = {}
    inverter_inputs = []
    hold = defaultdict(int)
    instances = 0
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        instances += 1
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        if name.startswith("hold"):
            hold[master.split("_")[0]] += 1
        if FLOP.match(master) and "QN" in pins:
            drivers[pins["QN"]] = name
        if INVERTER.match(master) and "A" in pins:
            inverter_inputs.append(pins["A"])
    if instances == 0 or not drivers:
        sys.exit(f"recovery: FAIL, no cells or no flops read from {netlist}")
    behind = sum(1 for net in inverter_inputs if net in drivers)
    return instances, len(drivers), dict(hold), behind


def rowless_area(def_path, plan, halo_x, halo_y):
    """Core area that holds no row, outside the SRAMs, the keep-out and the corridor, with their halos."""
    head = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            head.append(line)
    text = "".join(head)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    rows = ROW.findall(text)
    if not units or not rows:
        sys.exit(f"recovery: FAIL, no units or rows in {def_path}")
    dbu = int(units.group(1))

    x0, y0, x1, y1 = plan["core"]
    columns = round((x1 - x0) / SITE_WIDTH)
    lines = round((y1 - y0) / ROW_HEIGHT)
    free = numpy.ones((lines, columns), dtype=bool)

    def clear(box):
        left = max(0, int((box[0] - x0) / SITE_WIDTH + 1e-6))
        right = min(columns, int(numpy.ceil((box[2] - x0) / SITE_WIDTH - 1e-6)))
        bottom = max(0, int((box[1] - y0) / ROW_HEIGHT + 1e-6))
        top = min(lines, int(numpy.ceil((box[3] - y0) / ROW_HEIGHT - 1e-6)))
        if left < right and bottom < top:
            free[bottom:top, left:right] = False

    # Mark rows, then what rows may not reach
    for x, y, count, _, step, _ in rows:
        left = int(x) / dbu
        bottom = int(y) / dbu
        clear((left, bottom, left + int(count) * int(step) / dbu, bottom + ROW_HEIGHT))
    for macro in plan["macros"]:
        clear((macro["x"] - halo_x, macro["y"] - halo_y,
               macro["x"] + macro["width"] + halo_x, macro["y"] + macro["height"] + halo_y))
    halo = plan["keepout_halo"]
    keepout = plan["keepout"]
    clear((keepout[0] - halo, keepout[1] - halo, keepout[2] + halo, keepout[3] + halo))
    corridor = plan["corridor"]
    clear((corridor[0], corridor[1] - ROW_HEIGHT, corridor[2], corridor[3] + ROW_HEIGHT))
    return float(free.sum()) * SITE_WIDTH * ROW_HEIGHT, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist")
    parser.add_argument("--halo", type=float, nargs=2, required=True, help="row halo round the SRAMs, x and y in um")
    parser.add_argument("--max-hold-cells", type=int, required=True)
    parser.add_argument("--max-inverters", type=int, required=True)
    parser.add_argument("--max-rowless-um2", type=float, required=True)
    parser.add_argument("--pending", type=Path, help="pending list, whose recovery-* rows name open misses")
    parser.add_argument("--json", type=Path, help="figures for the run record")
    parser.add_argument("def_path", type=Path, help="final DEF")
    args = parser.parse_args()

    plan = json.loads(args.floorplan.read_text())
    print(f"recovery: cells of {args.netlist}, rows of {args.def_path}")
    instances, flops, hold, behind = count_cells(args.netlist)
    hold_total = sum(hold.values())
    area, row_count = rowless_area(args.def_path, plan, *args.halo)

    results = [
        ("hold_cells", "hold-repair cells", hold_total, args.max_hold_cells,
         ", ".join(f"{count} {kind}" for kind, count in sorted(hold.items())) or "none"),
        ("inverters", "inverters behind a flop output", behind, args.max_inverters, f"of {flops} flops"),
        ("rowless_core", "row-less core outside the corridor", round(area, 1), args.max_rowless_um2,
         f"um2, from {row_count} rows"),
    ]
    # Misses listed as open items in the pending list, one row a key
    pending = {}
    if args.pending:
        for line in args.pending.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("recovery-"):
                pending[words[0][len("recovery-"):]] = words[1] if len(words) > 1 else ""

    failed = 0
    listed = 0
    for key, label, value, limit, detail in results:
        verdict = "pass" if value <= limit else "FAIL"
        if verdict == "FAIL" and key in pending:
            verdict = f"FAIL, open in {args.pending} as recovery-{key}"
            listed += 1
        elif verdict == "FAIL":
            failed += 1
        elif key in pending:
            verdict = f"pass, so remove recovery-{key} from {args.pending} FAIL"
            failed += 1
        print(f"recovery: {label} {value} (at most {limit}; {detail}) {verdict}")
    if args.json:
        args.json.write_text(json.dumps({"instances": instances, "hold_cells": hold_total,
                                         "inverters_behind_flops": behind,
                                         "rowless_um2": round(area, 1)}, indent=1) + "\n")
    # A listed miss leaves the check open, not passed, as sign-off's own
    # verdict does for its pending items
    print(f"recovery: {'FAIL' if failed else f'OPEN, {listed} miss listed' if listed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
