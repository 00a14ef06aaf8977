#!/usr/bin/env python3
# Broken scan chain

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, help="write here instead of over the netlist")
    args = parser.parse_args()

    # Take the first and the last scan flop of the netlist
    text = args.netlist.read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit(f"scan fault: fewer than two scan flops in {args.netlist}")
    first, last = flops[0], flops[-1]
    first_input = SCAN_INPUT.search(first.group(2))
    last_input = SCAN_INPUT.search(last.group(2))
    if first_input is None or last_input is None:
        sys.exit("scan fault: a scan flop without an SI connection")

    # Move the first flop's scan input onto the net of the last one's
    start = first.start(2) + first_input.start(1)
    end = first.start(2) + first_input.end(1)
    text = text[:start] + last_input.group(1) + text[end:]
    out = args.out or args.netlist
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"scan fault: SI of {first.group(1)} moved from {first_input.group(1).strip()} "
          f"to {last_input.group(1).strip()}, the SI net of {last.group(1)}, in {out}")


if __name__ == "__main__":
    main()
