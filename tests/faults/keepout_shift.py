#!/usr/bin/env python3
# Keep-out moved off its centre

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("floorplan", type=Path)
parser.add_argument("--east", type=float, default=0.696, help="shift in um")
args = parser.parse_args()

# Shift the planned keep-out east, as a generator that centres it on the core would
plan = json.loads(args.floorplan.read_text())
before = plan["keepout"]
plan["keepout"] = [round(before[0] + args.east, 3), before[1], round(before[2] + args.east, 3), before[3]]
args.floorplan.write_text(json.dumps(plan, indent=1))
print(f"keepout-shift: keep-out {before} moved to {plan['keepout']} in {args.floorplan}")
