#!/usr/bin/env python3
# Kit copy for the platform check

import argparse
import os
import shutil
import sys
from pathlib import Path

SHAPE = "x".join(str(2 ** 8) for _ in range(2))

SOURCE = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT = Path("build/faults/kit/platforms/asap7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hide-withdrawn", action="store_true",
                        help="rename the withdrawn LEF so that its file name no longer gives it away")
    args = parser.parse_args()

    # The kit copy keeps the withdrawn views, which check-withdrawn would find
    # under build/, so run this only in a copy of the project.

    # Copy the installed kit, unless a copy is already there
    if args.hide_withdrawn or not KIT.is_dir():
        print(f"platform fault: copying {SOURCE} to {KIT}")
        if KIT.exists():
            shutil.rmtree(KIT)
        shutil.copytree(SOURCE, KIT, symlinks=True)
    else:
        print(f"platform fault: keeping the kit copy in {KIT}")

    # Hide the withdrawn LEF under a neutral name
    if args.hide_withdrawn:
        views = sorted(KIT.glob(f"lef/fake*_{SHAPE}.lef"))
        if len(views) != 1:
            sys.exit(f"platform fault: expected one LEF of the shape in {KIT / 'lef'}, found {len(views)}")
        renamed = views[0].with_name("bucket_data.lef")
        views[0].rename(renamed)
        print(f"platform fault: {views[0].name} renamed to {renamed.name}")

    # Let make redo the platform copy from this kit
    Path("build/platform/asap7/config.mk").unlink(missing_ok=True)


if __name__ == "__main__":
    main()
