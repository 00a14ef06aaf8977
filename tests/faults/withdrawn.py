#!/usr/bin/env python3
# Withdrawn SRAM planted in the build

import os
import re
import shutil
import sys
from pathlib import Path

# Put the name together as the checks do, so that no file spells it out
SHAPE = "x".join(str(2 ** 8) for _ in range(2))

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NETLIST = Path("build/synth/lmf.v")
PLATFORM_LEF = Path("build/platform/asap7/lef")
MACRO = r"\u_cache.u_slot0.u_way0.u_macro"


def main():
    # Run this only in a copy of the project and its build, as the faults check
    # does, because it damages the synthesized netlist in place.

    # Find the kit's view of the withdrawn shape
    views = sorted(KIT.glob(f"lef/fake*_{SHAPE}.lef"))
    if len(views) != 1:
        sys.exit(f"withdrawn fault: expected one LEF of the shape in {KIT / 'lef'}, found {len(views)}")
    view = views[0]

    # Put the view back into the platform copy
    PLATFORM_LEF.mkdir(parents=True, exist_ok=True)
    shutil.copy(view, PLATFORM_LEF / view.name)
    print(f"withdrawn fault: copied {view.name} into {PLATFORM_LEF}")

    # Map one bucket-data way of the synthesized netlist onto it
    text = NETLIST.read_text()
    pattern = re.compile(r"^(\s*)fake\w+(\s+" + re.escape(MACRO) + r"\s)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + view.stem + match.group(2), text)
    if count != 1:
        sys.exit(f"withdrawn fault: {MACRO} not found in {NETLIST}")
    NETLIST.write_text(text)
    print(f"withdrawn fault: {MACRO} of {NETLIST} is now a {view.stem}")


if __name__ == "__main__":
    main()
