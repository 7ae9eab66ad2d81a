#!/usr/bin/env python3
"""Holds a level's layout findings (flow_checks.txt) to the known misses."""

import argparse
import re
import sys

CHECKS = ("drc", "sdc", "timing", "unconstrained", "macros", "supply", "nets")

# Only router violations and negative slack may stand as known misses. Every
# other finding fails, listed or not.
LISTABLE = ("drc", "timing")

RAN = re.compile(r"^check (\w+) ran (\d+)$")
FAILED = re.compile(r"^check (\w+) failed (.+)$")
FINDING = re.compile(r"^finding ([^\s:]+) (\S+) (.+)$")
# Rows of the sign-off command have a colon in their key and never match a
# finding of the flow, whose keys have none
PENDING = re.compile(r"^(\S+)\s+(\S.*)$")


def read_pending(path):
    listed = {}
    problems = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = PENDING.match(line)
            if match:
                listed[match.group(1)] = match.group(2)
            else:
                problems.append(f"{path}:{number}: not a key and a reason: {line}")
    return listed, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="flow_checks.txt of one level")
    parser.add_argument("pending", help="known misses, a key and its reason a row")
    args = parser.parse_args()

    try:
        listed, problems = read_pending(args.pending)
        with open(args.results) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL gate: {error}")
        return 1

    ran = {}
    found = {}
    new = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if match := FINDING.match(line):
            key, figure, detail = match.groups()
            check = key.split(".")[1] if key.count(".") >= 2 else ""
            found[check] = found.get(check, 0) + 1
            if key in listed and check in LISTABLE:
                print(f"listed  {key} {figure} {detail}")
            else:
                print(f"NEW     {key} {figure} {detail}")
                new += 1
        elif match := RAN.match(line):
            name, count = match.group(1), int(match.group(2))
            if name in ran:
                problems.append(f"check {name} appears twice")
            ran[name] = count
        elif match := FAILED.match(line):
            problems.append(f"check {match.group(1)} could not run: {match.group(2)}")
            ran[match.group(1)] = None
        else:
            problems.append(f"{args.results}:{number}: line not understood: {line}")

    for name in CHECKS:
        if name not in ran:
            problems.append(f"check {name} has no result line")
        elif ran[name] is not None and ran[name] != found.get(name, 0):
            problems.append(f"check {name} counts {ran[name]} findings and lists {found.get(name, 0)}")
    for name in set(found) - set(CHECKS):
        problems.append(f"{found[name]} findings of no known check ({name or 'no check in the key'})")

    for problem in problems:
        print(f"FAIL {problem}")
    total = sum(found.values())
    print(f"gate: {total} findings, {new} not in {args.pending}, {len(problems)} other faults")
    return 1 if new or problems else 0


if __name__ == "__main__":
    sys.exit(main())
