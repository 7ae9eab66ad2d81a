#!/usr/bin/env python3
"""Pin places of a routed block, read from its DEF, as a table for the chip."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# DEF orientations as (x, y) -> (x', y') on a shape around the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# edges in the order the table lists them, and the axis along each
EDGES = ("N", "E", "S", "W")

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [tuple(map(int, point)) for point in re.findall(POINT, line)]
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break

            # pin statements run over several lines and end with ';'
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if text.startswith("- "):
                name = text.split()[1]
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                pin = {
                    "name": name,
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": [],
                }
                pins.append(pin)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)\s+" + POINT + r"\s*" + POINT, text):
                pin["shapes"].append([layer, (int(x1), int(y1), int(x2), int(y2)), None, None])
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) " + POINT + r"\s*(\w+)", text)
            if place:
                for shape in pin["shapes"]:
                    if shape[2] is None:
                        shape[2] = (int(place.group(1)), int(place.group(2)))
                        shape[3] = place.group(3)
    if units is None or die is None or not in_pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


def placed_box(shape):
    layer, (x1, y1, x2, y2), origin, orientation = shape
    turn = ORIENTATIONS[orientation or "N"]
    corners = [turn(x1, y1), turn(x2, y2)]
    ox, oy = origin or (0, 0)
    xs = [x + ox for x, _ in corners]
    ys = [y + oy for _, y in corners]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def edge_of(box, die):
    x1, y1, x2, y2 = box
    gaps = {"W": x1 - die[0], "E": die[2] - x2, "S": y1 - die[1], "N": die[3] - y2}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= 0 else None


def table(path):
    units, die, pins = read_pins(path)
    rows = []
    for pin in pins:
        boxes = [placed_box(shape) for shape in pin["shapes"] if shape[2] is not None]
        layers = sorted({layer for layer, _ in boxes})
        row = {"pin": pin["name"], "direction": pin["direction"].lower(), "use": pin["use"].lower(),
               "layer": ",".join(layers), "shapes": len(boxes)}

        # Supply pins are straps over the whole face, so they stand on no edge
        on_edge = [(edge_of(box, die), box) for _, box in boxes]
        on_edge = [(edge, box) for edge, box in on_edge if edge]
        if pin["use"] in ("POWER", "GROUND") or not on_edge:
            row.update(edge="face" if boxes else "none", position_um="", x_um="", y_um="")
        else:
            edge, box = on_edge[0]
            x = (box[0] + box[2]) / 2 - die[0]
            y = (box[1] + box[3]) / 2 - die[1]
            row.update(edge=edge, x_um=f"{x / units:.3f}", y_um=f"{y / units:.3f}",
                       position_um=f"{(x if edge in 'NS' else y) / units:.3f}")
        rows.append(row)

    # order along each edge: west to east on N and S, south to north on E and W
    by_edge = defaultdict(list)
    for row in rows:
        if row["edge"] in EDGES:
            by_edge[row["edge"]].append(row)
    for edge_rows in by_edge.values():
        edge_rows.sort(key=lambda row: (float(row["position_um"]), row["pin"]))
        for order, row in enumerate(edge_rows, 1):
            row["order"] = order
    rank = {edge: index for index, edge in enumerate(EDGES + ("face", "none"))}
    rows.sort(key=lambda row: (rank[row["edge"]], row.get("order", 0), row["pin"]))
    return units, die, rows


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def groups(rows):
    """One line a bus and edge: how many bits, where they start and end."""
    found = {}
    for row in rows:
        if row["edge"] not in EDGES:
            continue
        key = (row["edge"], bus_name(row["pin"]))
        group = found.setdefault(key, {"edge": row["edge"], "bus": key[1], "bits": 0, "layers": set(),
                                       "first_order": row["order"], "last_order": row["order"],
                                       "from_um": float(row["position_um"]), "to_um": float(row["position_um"])})
        group["bits"] += 1
        group["layers"].update(row["layer"].split(","))
        group["first_order"] = min(group["first_order"], row["order"])
        group["last_order"] = max(group["last_order"], row["order"])
        group["from_um"] = min(group["from_um"], float(row["position_um"]))
        group["to_um"] = max(group["to_um"], float(row["position_um"]))
    result = sorted(found.values(), key=lambda group: (EDGES.index(group["edge"]), group["first_order"]))
    for group in result:
        group["layers"] = ",".join(sorted(group["layers"]))
        group["from_um"] = f"{group['from_um']:.3f}"
        group["to_um"] = f"{group['to_um']:.3f}"
    return result


COLUMNS = ["pin", "direction", "use", "edge", "order", "position_um", "layer", "x_um", "y_um", "shapes"]
GROUP_COLUMNS = ["edge", "bus", "bits", "first_order", "last_order", "from_um", "to_um", "layers"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output", help="pin table (TSV)")
    parser.add_argument("--groups", help="also a table of buses by edge (TSV)")
    args = parser.parse_args()

    try:
        units, die, rows = table(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    signal_rows = [row for row in rows if row["use"] not in ("power", "ground")]
    stray = [row["pin"] for row in signal_rows if row["edge"] not in EDGES]
    if stray:
        print(f"pin_order: {len(stray)} signal pins touch no edge: {' '.join(stray[:10])}", file=sys.stderr)
        return 1

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", restval="", extrasaction="ignore",
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    if args.groups:
        with open(args.groups, "w", newline="") as handle:
            writer = csv.DictWriter(handle, GROUP_COLUMNS, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(groups(rows))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    counts = " ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    print(f"pin_order: {len(rows)} pins on a {width:.3f} x {height:.3f} um die, by edge {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
