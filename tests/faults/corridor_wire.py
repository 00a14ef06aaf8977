#!/usr/bin/env python3
# Slice wiring in the monitor corridor

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--floorplan", type=Path, default=Path("build/floorplan/floorplan.json"))
    parser.add_argument("--via", action="store_true", help="a V4 via instead of an M4 wire")
    parser.add_argument("--out", type=Path, help="write here instead of over the DEF")
    args = parser.parse_args()

    text = args.def_file.read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corridor = [round(value * scale) for value in json.loads(args.floorplan.read_text())["corridor"]]

    # Take the first signal net
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if nets is None:
        sys.exit(f"corridor fault: no NETS section in {args.def_file}")
    statement = re.compile(r"^    - (\S+) ([^;]*?) ;\n", re.M)
    net = next((match for match in statement.finditer(text, nets.end()) if "+ USE SIGNAL" in match.group(2)), None)
    if net is None:
        sys.exit(f"corridor fault: no signal net in {args.def_file}")

    # Put a wire along the middle of the corridor, or a via at its middle
    middle_x = (corridor[0] + corridor[2]) // 2
    middle_y = (corridor[1] + corridor[3]) // 2
    if args.via:
        route = f"M4 ( {middle_x} {middle_y} ) VIA45"
        what = f"a VIA45 at ({middle_x} {middle_y})"
    else:
        start_x = corridor[0] + (corridor[2] - corridor[0]) // 4
        route = f"M4 ( {start_x} {middle_y} ) ( {middle_x} * )"
        what = f"an M4 wire from ({start_x} {middle_y}) to ({middle_x} {middle_y})"
    routed = "ROUTED" in net.group(2)
    addition = f"\n      NEW {route}" if routed else f"\n      + ROUTED {route}"
    text = text[:net.end(2)] + addition + text[net.end(2):]

    out = args.out or args.def_file
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"corridor fault: net {net.group(1)} has {what} in the corridor, in {out}")


if __name__ == "__main__":
    main()
