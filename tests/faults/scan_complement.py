#!/usr/bin/env python3
# Wrong complement mark in the scan description

import argparse
import json
import re
import sys
from pathlib import Path

FLIP = {"yes": "no", "no": "yes"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=Path("build/flow/views"))
    parser.add_argument("--instance", default="u_core_reset.reset$_DFF_P_",
                        help="a flop that the RTL resets to a known value")
    args = parser.parse_args()
    text_path = args.views / "lmf_scan.txt"
    json_path = args.views / "lmf_scan.json"

    # Flip the third column of the flop's line in the text
    line = re.compile(r"^(\s+\d+\s+(?:yes|no)\s+)(yes|no)(\s+" + re.escape(args.instance) + r")$", re.M)
    text = text_path.read_text()
    found = line.findall(text)
    if len(found) != 1:
        sys.exit(f"scan fault: {text_path} lists {args.instance} {len(found)} times, not once")
    mark = found[0][1]
    text = line.sub(lambda match: match.group(1) + FLIP[match.group(2)] + match.group(3), text)

    # Flip the same mark in the JSON twin
    description = json.loads(json_path.read_text())
    flops = [flop for chain in description["chains"] for flop in chain["flops"] if flop["instance"] == args.instance]
    if len(flops) != 1 or flops[0]["complement"] != (mark == "yes"):
        sys.exit(f"scan fault: {json_path} does not list {args.instance} once with complement {mark}")
    flops[0]["complement"] = not flops[0]["complement"]

    text_path.write_text(text)
    json_path.write_text(json.dumps(description, indent=1) + "\n")
    print(f"scan fault: complement mark of {args.instance} turned from {mark} to {FLIP[mark]} "
          f"in {text_path} and {json_path}")


if __name__ == "__main__":
    main()
