#!/usr/bin/env python3
"""Cells that an ECO added or moved, against the standard cells of its start.

    scripts/eco_count.py START.def ECO.def [--limit PCT] [--list FILE]

Fill, taps, decap and macros are left out on both sides. A cell of the ECO
counts as added when the start has no cell of its name, unless a removed
cell of the same master stood in the same place (a spare that was renamed),
and as moved when its place or orientation differs. Exit 1 when added and
moved cells together exceed the limit (3% by default), 2 when a file can't
be read.
"""
import argparse
import re
import sys

LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """Standard cells of a DEF: name -> (master, x, y, orientation)."""
    cells = {}
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement)
            statement = ""
            if not match:
                continue
            name, master, rest = match.groups()
            if LEFT_OUT.match(master) or not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
                continue
            place = PLACE.search(rest)
            where = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            cells[name.replace("\\", "")] = (master,) + (where or (None, None, None))
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the start's cells")
    parser.add_argument("--list", help="file for the names of the cells counted")
    options = parser.parse_args()
    try:
        start = components(options.start)
        eco = components(options.eco)
    except (OSError, ValueError) as error:
        print(f"eco count: {error}")
        return 2
    if not start:
        print(f"eco count: no standard cells in {options.start}")
        return 2

    removed = {name: cell for name, cell in start.items() if name not in eco}
    spots = {}
    for name, cell in removed.items():
        spots.setdefault(cell, []).append(name)
    added, moved, renamed, resized = [], [], [], []
    for name, cell in eco.items():
        if name not in start:
            if spots.get(cell):
                renamed.append((spots[cell].pop(), name))
            else:
                added.append(name)
            continue
        before = start[name]
        if before[1:] != cell[1:]:
            moved.append(name)
        elif before[0] != cell[0]:
            resized.append(name)
    gone = len(removed) - len(renamed)

    changed = len(added) + len(moved)
    share = 100.0 * changed / len(start)
    rows = [("start cells", len(start)), ("ECO cells", len(eco)), ("added", len(added)), ("moved", len(moved)),
            ("removed", gone), ("renamed in place", len(renamed)), ("resized in place", len(resized))]
    for label, count in rows:
        print(f"eco count: {label:18s} {count:7d}")
    print(f"eco count: added and moved {changed} of {len(start)}, {share:.2f}% against {options.limit:.2f}%")
    if options.list:
        with open(options.list, "w") as stream:
            for kind, names in (("added", added), ("moved", moved)):
                for name in sorted(names):
                    print(f"{kind}\t{name}", file=stream)
            for before, after in sorted(renamed):
                print(f"renamed\t{before}\t{after}", file=stream)
    if share > options.limit:
        print("FAIL eco count: over the limit")
        return 1
    print("PASS eco count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
