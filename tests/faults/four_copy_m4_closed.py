#!/usr/bin/env python3
# Abstract with its monitor corridor closed on M4

import argparse
import sys
from pathlib import Path

# Corridor of the slice, as the integration notes give it (section Abstract)
CORRIDOR = "0 76.95 83.592 80.95"


def trial_lef():
    for path in (Path("views/lmf.lef"), Path("build/flow/views/lmf.lef")):
        if path.is_file():
            return path
    sys.exit("four-copy fault: neither views/lmf.lef nor build/flow/views/lmf.lef is there")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, help="abstract to start from (default: the one the trial reads)")
    parser.add_argument("--out", type=Path, help="damaged copy to write (default: in place)")
    args = parser.parse_args()
    source = args.lef or trial_lef()
    target = args.out or source

    # Add the corridor to the M4 obstructions of lmf
    lines = source.read_text().splitlines()
    in_macro = in_obs = False
    added = 0
    result = []
    for line in lines:
        words = line.split()
        result.append(line)
        if words[:2] == ["MACRO", "lmf"]:
            in_macro = True
        elif in_macro and words == ["OBS"]:
            in_obs = True
        elif in_obs and words[:2] == ["LAYER", "M4"]:
            result.append(f"     RECT  {CORRIDOR} ;")
            added += 1
        elif in_obs and words == ["END"]:
            break
    if added != 1:
        sys.exit(f"four-copy fault: {source} has {added} M4 obstruction groups in lmf, expected one")
    result += lines[len(result) - added:]

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(result) + "\n")
    print(f"four-copy fault: {target} obstructs M4 over the corridor ({CORRIDOR}), from {source}")


if __name__ == "__main__":
    main()
