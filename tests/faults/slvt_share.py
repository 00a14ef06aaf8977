#!/usr/bin/env python3
# Netlist just over the SLVT limit

import argparse
import math
import re
import sys
from pathlib import Path

TARGET_SHARE = 0.3506
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, help="write here instead of over the netlist")
    args = parser.parse_args()

    # Count the standard cells by flavor, as the share check does
    lines = args.netlist.read_text().splitlines(keepends=True)
    cells = []
    slvt = 0
    for number, line in enumerate(lines):
        words = line.split(maxsplit=1)
        if not words or SKIPPED.match(words[0]) or "_ASAP7_75t_" not in words[0]:
            continue
        if words[0].endswith("_75t_SL"):
            slvt += 1
        else:
            cells.append(number)
    total = len(cells) + slvt
    if total == 0:
        sys.exit(f"slvt fault: no standard cells in {args.netlist}")

    # Turn RVT and LVT cells into SLVT until the share passes the target
    wanted = math.ceil(TARGET_SHARE * total) - slvt
    if wanted > len(cells):
        sys.exit(f"slvt fault: only {len(cells)} cells to turn")
    for number in cells[:max(wanted, 0)]:
        lines[number] = re.sub(r"_75t_[RL](?=\s)", "_75t_SL", lines[number], count=1)
    out = args.out or args.netlist
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(lines))
    print(f"slvt fault: {max(wanted, 0)} of {total} cells turned to SLVT, "
          f"{100 * (slvt + max(wanted, 0)) / total:.2f}% in {out}")


if __name__ == "__main__":
    main()
