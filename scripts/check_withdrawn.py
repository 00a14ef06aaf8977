#!/usr/bin/env python3
# Withdrawn SRAM check

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The name is put together here so that no file of the project spells it out
WITHDRAWN_SHAPE = "x".join(str(2 ** 8) for _ in range(2))
WITHDRAWN = re.compile(rb"fake[a-z]*\d*_" + WITHDRAWN_SHAPE.encode() + rb"(?![0-9])")

CHECKED = (".v", ".sv", ".def", ".lef", ".v.gz", ".def.gz", ".lef.gz")


def names_withdrawn(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rb") as stream:
        tail = b""
        while True:
            block = stream.read(1 << 20)
            if not block:
                return False
            if WITHDRAWN.search(tail + block):
                return True
            tail = block[-64:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", nargs="?", type=Path, default=ROOT / "build")
    args = parser.parse_args()

    if not args.root.is_dir():
        sys.exit(f"withdrawn: FAIL, no folder {args.root}")

    scanned = 0
    found = []
    for folder, _, files in os.walk(args.root):
        for name in files:
            if not name.endswith(CHECKED):
                continue
            path = Path(folder) / name
            scanned += 1
            if names_withdrawn(path):
                found.append(path)
                print(f"withdrawn: {path} names the withdrawn SRAM")
    print(f"withdrawn: {scanned} netlists, DEFs and LEFs read under {args.root}")

    if scanned == 0:
        sys.exit("withdrawn: FAIL, nothing to check")
    if found:
        sys.exit(f"withdrawn: FAIL, {len(found)} files name the withdrawn SRAM")
    print("withdrawn: PASS")


if __name__ == "__main__":
    main()
