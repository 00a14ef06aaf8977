#!/usr/bin/env python3
"""Power of a sign-off run by group, threshold, size, module and clock level"""

import argparse
import collections
import csv
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"power-tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path} line {number} not read: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def cell_parts(cell):
    match = re.match(r"^(.*?)(x\w+)?_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        return cell, "-", "macro"
    return match.group(1), match.group(2) or "-", FLAVORS[match.group(3)]


def group_of(name, cell, tree):
    if name in tree or cell.startswith("ICG"):
        return "clock"
    if "ASAP7" not in cell:
        return "macro"
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return "physical"
    if cell.startswith(("SDF", "DFF")):
        return "register"
    return "logic"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--tree", required=True, help="clock tree table of power_read.tcl")
    parser.add_argument("--flops", required=True, help="flop slack table of power_read.tcl")
    parser.add_argument("--clock-rate", type=float, default=1.6e9, help="toggles per second of the clock")
    args = parser.parse_args()

    instances = read_tsv(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    activity = read_activity(args.activity)
    tree = {row["instance"].replace("\\", ""): row
            for row in read_tsv(args.tree, ["instance", "cell", "depth", "gated", "fanout", "slew_ps", "clock"])}
    flops = {row["instance"].replace("\\", ""): row
             for row in read_tsv(args.flops, ["instance", "cell", "d_slack_ps", "q_slack_ps", "clk_slew_ps"])}

    # Sum by group, threshold, size and module
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_flavor = collections.defaultdict(lambda: [0, 0.0])
    by_size = collections.defaultdict(lambda: [0, 0.0])
    by_module = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0])
    for row in instances:
        name, cell = row["instance"], row["cell"]
        group = group_of(name, cell, tree)
        power = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        entry = by_group[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[index]
        if group in ("macro", "physical"):
            continue
        stem, size, flavor = cell_parts(cell)
        by_flavor[(group, flavor)][0] += 1
        by_flavor[(group, flavor)][1] += power[3]
        by_size[(group, size)][0] += 1
        by_size[(group, size)][1] += power[3]
        module = name.split(".")[0] if "." in name and group != "clock" else "(top)" if group != "clock" else "(tree)"
        by_module[module][("clock", "register", "logic").index(group)] += power[3]
        if group == "register":
            clock_rate = activity.get(name + ".CLK")
            if clock_rate is None:
                fail(f"no activity on {name}.CLK")
            gated = "free" if clock_rate >= 0.95 * args.clock_rate else "gated"
            registers[(gated, cell.replace("_ASAP7_75t", ""))][0] += 1
            registers[(gated, cell.replace("_ASAP7_75t", ""))][1] += power[3]

    logic = sum(by_group[group][4] for group in ("clock", "register", "logic"))
    rows = [[group, by_group[group][0], mw(by_group[group][1]), mw(by_group[group][2]), mw(by_group[group][3]), mw(by_group[group][4])]
            for group in ("clock", "register", "logic", "macro")]
    rows.append(["logic power", "", "", "", "", mw(logic)])
    table("Power by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total"], rows)

    rows = [[group, flavor, count, mw(power)] for (group, flavor), (count, power) in sorted(by_flavor.items())]
    table("Power by threshold (mW)", ["group", "threshold", "cells", "total"], rows)

    rows = [[group, size, count, mw(power)] for (group, size), (count, power) in sorted(by_size.items()) if group != "logic" or power > 5e-5]
    table("Power by drive strength, clock and registers, logic over 0.05 mW (mW)", ["group", "size", "cells", "total"], rows)

    rows = [[module, mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values))] for module, values in sorted(by_module.items(), key=lambda item: -sum(item[1]))]
    table("Power by module (mW)", ["module", "clock", "registers", "logic", "total"], rows)

    rows = [[gated, cell, count, mw(power), f"{power / count * 1e9:.0f}"] for (gated, cell), (count, power) in sorted(registers.items())]
    table("Registers by clock, threshold and size", ["clock pin", "cell", "flops", "mW", "nW each"], rows)

    # Flops by threshold and size with their slack
    slack_rows = collections.defaultdict(list)
    for name, row in flops.items():
        slack_rows[row["cell"].replace("_ASAP7_75t", "")].append((float(row["d_slack_ps"]), float(row["q_slack_ps"])))
    rows = []
    for cell, values in sorted(slack_rows.items()):
        both = [min(d, q) for d, q in values]
        rows.append([cell, len(values), f"{min(d for d, _ in values):.1f}", f"{min(q for _, q in values):.1f}",
                     sum(1 for value in both if value >= 92.0), sum(1 for value in both if value >= 110.0)])
    table("Flops by cell with setup slack at SS (ps)", ["cell", "flops", "worst D", "worst Q", "both >= 92", "both >= 110"], rows)

    # Clock tree by level
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    power_of = {row["instance"]: row for row in instances}
    for name, row in tree.items():
        if name not in power_of:
            fail(f"clock cell {name} has no power row")
        key = (row["clock"], "behind gate" if row["gated"] == "1" else "free", int(row["depth"]))
        entry = levels[key]
        entry[0] += 1
        entry[1] += float(power_of[name]["total_w"])
        entry[2] = max(entry[2], float(row["slew_ps"]))
        entry[3] += int(row["fanout"])
    rows = [[clock, kind, depth, count, mw(power), f"{slew:.1f}", f"{fanout / count:.1f}"]
            for (clock, kind, depth), (count, power, slew, fanout) in sorted(levels.items())]
    table("Clock tree by level from the port (cells, mW, worst output slew at SS in ps, mean fanout)",
          ["clock", "branch", "level", "cells", "mW", "slew", "fanout"], rows)


if __name__ == "__main__":
    main()
