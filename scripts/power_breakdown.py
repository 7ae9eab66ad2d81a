#!/usr/bin/env python3
"""Power of one level by group and by unit, from the sign-off's per-instance
power table (power/instances.tsv of a sign-off run, in watts).

    scripts/power_breakdown.py RUN_FOLDER [--units DEPTH]

Groups: memories and hardened blocks (macros), clock tree (the tree's
buffers, the memories' clock buffers and the clock gates), registers, and
the rest as combinational logic. The macros' power that the table does not
hold is added as the sign-off adds it: a memory's analysis power from the
limits, and a hardened block's power from its own run. Registers, gates and macros keep their
RTL instance path, so they are also summed by unit; combinational cells
carry no path after synthesis and are only counted as a whole. The
sign-off's own figures (report.json) are printed beside the sums, and the
script fails when the table is missing, holds a line it can't read, or
does not add up to the sign-off's total within 0.1%.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO = re.compile(r"^(fakeram|acq_bank)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
TREE_NAME = re.compile(r"^(clkbuf_|clkload|clkinv_|clock_)|_clock$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    path = [part for part in parts[:-1]]
    return ".".join(path[:depth]) if path else "(top)"


def group_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if GATE.match(cell) or TREE_NAME.search(name):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    if PHYSICAL.match(cell):
        return "physical"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--units", type=int, default=2)
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    report = args.run / "report.json"
    for path in (table, report):
        if not path.is_file():
            print(f"FAIL: missing {path}")
            return 1
    figures = json.loads(report.read_text())["figures"]
    if "power_mw" not in figures:
        print(f"FAIL: {report} holds no power figure")
        return 1

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    macros = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        print(f"FAIL: {table} has no header")
        return 1
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            total = float(fields[5]) * 1e3
        except (IndexError, ValueError):
            print(f"FAIL: {table} line {number} unread: {line}")
            return 1
        group = group_of(name, cell)
        groups[group] += total
        if group == "macros":
            macros[name] = (cell, total)
        if group in ("macros", "registers", "clock tree") and not name.startswith("clkbuf_"):
            units[group][unit_of(name, args.units)] += total

    listed = sum(groups.values())
    macro_extra = figures.get("macro_power_mw", 0.0) - groups["macros"]
    total = listed + macro_extra
    print(f"power of {args.run}: sign-off total {figures['power_mw']:.2f} mW")
    print()
    print(f"{'group':32s} {'mW':>9s}")
    for group in ("macros", "clock tree", "registers", "combinational", "physical"):
        print(f"{group:32s} {groups[group]:9.3f}")
    print(f"{'macros, analysis or own runs':32s} {macro_extra:9.3f}")
    print(f"{'sum':32s} {total:9.3f}")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "internal_power_mw", "switching_power_mw"):
        if key in figures:
            print(f"  sign-off {key:22s} {figures[key]:9.3f}")

    print()
    print("macros")
    for name, (cell, power) in sorted(macros.items()):
        print(f"  {name:50s} {cell:20s} {power:8.3f}")
    for group in ("registers", "clock tree"):
        print()
        print(f"{group} by unit")
        for unit, power in sorted(units[group].items(), key=lambda item: -item[1]):
            print(f"  {unit:50s} {power:8.3f}")

    if abs(total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        print(f"FAIL: the groups add up to {total:.3f} mW, the sign-off's total is {figures['power_mw']:.3f} mW")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
