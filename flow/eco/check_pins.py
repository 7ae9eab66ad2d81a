#!/usr/bin/env python3
"""Pins of the later revision against the base top's DEF: the sample pins on
the north edge in the west half, every other pin where the base has it.

    flow/eco/check_pins.py BASE.def ECO.def
"""
import re
import sys

SAMPLE = re.compile(r"^smp_")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
# a pin's shape is given around its place and turned by its orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def pins(path):
    """Die box and each pin's shape: name -> (layer, x0, y0, x1, y1) in the die."""
    die = None
    found = {}
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if die is None and line.startswith("DIEAREA"):
                die = tuple(int(value) for value in DIE.match(line).groups())
            if not inside:
                inside = line.startswith("PINS")
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            name = PIN.match(statement)
            layer = LAYER.search(statement)
            place = PLACE.search(statement)
            statement = ""
            if not (name and layer and place):
                continue
            x, y = int(place.group(2)), int(place.group(3))
            rotate = TURNS[place.group(4)]
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            points = [rotate(x0, y0), rotate(x1, y1)]
            xs = sorted(x + point[0] for point in points)
            ys = sorted(y + point[1] for point in points)
            found[name.group(1).replace("\\", "")] = (layer.group(1), xs[0], ys[0], xs[1], ys[1])
    return die, found


def main():
    base_file, eco_file = sys.argv[1:3]
    try:
        base_die, base = pins(base_file)
        eco_die, eco = pins(eco_file)
    except (OSError, AttributeError, KeyError) as error:
        print(f"FAIL pins: {error}")
        return 2
    if not base or not eco or base_die is None:
        print("FAIL pins: no pins read")
        return 2

    failures = []
    if base_die != eco_die:
        failures.append(f"die {eco_die} differs from the base's {base_die}")
    if set(base) != set(eco):
        failures.append(f"ports differ: {sorted(set(base) ^ set(eco))[:5]}")
    middle = (base_die[0] + base_die[2]) / 2
    samples = 0
    for name, shape in sorted(eco.items()):
        layer, x0, y0, x1, y1 = shape
        if SAMPLE.match(name):
            samples += 1
            if y1 != eco_die[3] or x1 >= middle or x0 < eco_die[0]:
                failures.append(f"{name} at ({x0} {y0}) ({x1} {y1}) is not on the north edge west of x = {middle}")
        elif name in base and base[name] != shape:
            failures.append(f"{name} moved from {base[name]} to {shape}")
    if samples == 0:
        failures.append("no sample pins")

    for failure in failures[:20]:
        print(f"FAIL pins: {failure}")
    if failures:
        print(f"FAIL pins: {len(failures)} faults in {eco_file}")
        return 1
    print(f"PASS pins: {samples} sample pins on the north edge west of x = {middle / 1000:.2f} um, "
          f"{len(eco) - samples} others where the base has them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
