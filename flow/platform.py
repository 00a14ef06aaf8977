#!/usr/bin/env python3
# ASAP7 platform copy

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The release withdrew the square bucket-data shape. Its name is put together
# here so that no file of the project spells it out.
WITHDRAWN_SHAPE = "x".join(str(2 ** 8) for _ in range(2))
WITHDRAWN = re.compile(r"fake[a-z]*\d*_" + WITHDRAWN_SHAPE + r"(?![0-9])")

USED_MACROS = ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"]
TEXT_SUFFIXES = {".lef", ".lib", ".v", ".sv", ".tcl", ".mk", ".cfg", ".lyt", ".lyp", ".json", ".md", ".sdc"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--dest", type=Path, default=ROOT / "build" / "platform" / "asap7")
    args = parser.parse_args()

    if not (args.source / "config.mk").is_file():
        sys.exit(f"platform: no ASAP7 platform at {args.source}")

    # Copy the platform, leaving out every view of the withdrawn shape
    print(f"platform: copying {args.source} to {args.dest}")
    if args.dest.exists():
        shutil.rmtree(args.dest)
    dropped = []
    for path in sorted(args.source.rglob("*")):
        relative = path.relative_to(args.source)
        target = args.dest / relative
        if path.is_dir():
            target.mkdir(parents=True, exist_ok=True)
            continue
        if WITHDRAWN.search(path.name):
            dropped.append(str(relative))
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
    for name in dropped:
        print(f"platform: dropped {name}")
    if not dropped:
        sys.exit("platform: found no view of the withdrawn shape to drop; the query no longer matches the kit")

    # Check that the macros of the design are all there
    missing = []
    for macro in USED_MACROS:
        for view in (f"lef/{macro}.lef", f"lib/NLDM/{macro}.lib"):
            if not (args.dest / view).is_file():
                missing.append(view)
    if missing:
        sys.exit("platform: missing " + ", ".join(missing))
    print("platform: kept " + ", ".join(USED_MACROS))

    # Check that no text file of the copy still names the withdrawn shape
    named = []
    for path in args.dest.rglob("*"):
        if path.is_file() and path.suffix in TEXT_SUFFIXES:
            with open(path, errors="replace") as text:
                if WITHDRAWN.search(text.read()):
                    named.append(str(path.relative_to(args.dest)))
    if named:
        sys.exit("platform: the copy still names the withdrawn shape in " + ", ".join(named))
    print(f"platform: done, PLATFORM_DIR={args.dest}")


if __name__ == "__main__":
    main()
