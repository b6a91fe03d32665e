#!/usr/bin/env python3
"""Pin order of a placed block"""

import argparse
import csv
import re
import sys

EDGES = ("north", "east", "south", "west", "inside")

# Orientation as (a, b, c, d): x' = a x + b y, y' = c x + d y
TURNS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"


class DefError(Exception):
    pass


def read_statements(path):
    """Return the units, the die box and the statements of the PINS section"""
    units = None
    die = None
    declared = None
    statements = []
    text = ""
    inside = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(float(x), float(y)) for x, y in re.findall(POINT, line)]
                    if len(points) < 2:
                        raise DefError(f"line {number}: DIEAREA without two points")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise DefError(f"line {number}: PINS without a count")
                    declared = int(words[1])
                    inside = True
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                if text.strip():
                    raise DefError(f"line {number}: statement not closed before END PINS")
                return units, die, declared, statements
            text += " " + line.strip()
            if text.rstrip().endswith(";"):
                statements.append((number, text.strip().rstrip(";").strip()))
                text = ""
    if declared is None:
        raise DefError("no PINS section")
    raise DefError("PINS section has no END PINS")


def parse_pin(number, statement):
    """Return the name, direction, use and shapes (layer, box in DEF units) of one pin"""
    if not statement.startswith("- "):
        raise DefError(f"line {number}: pin statement does not start with '-': {statement[:60]}")
    parts = [part.strip() for part in statement[2:].split("+")]
    name = parts[0].split()[0]
    direction = ""
    use = "SIGNAL"
    ports = []
    port = None

    # Group shapes and placements by port
    for part in parts[1:]:
        words = part.split()
        if not words:
            continue
        key = words[0]
        if key == "PORT":
            port = {"shapes": [], "at": None}
            ports.append(port)
            continue
        if key in ("NET", "SPECIAL", "MASK"):
            continue
        if key == "DIRECTION":
            direction = words[1]
            continue
        if key == "USE":
            use = words[1]
            continue
        if port is None:
            port = {"shapes": [], "at": None}
            ports.append(port)
        if key == "LAYER":
            points = re.findall(POINT, part)
            if len(points) != 2:
                raise DefError(f"line {number}: pin {name} has a LAYER shape without two points")
            (x1, y1), (x2, y2) = [(float(x), float(y)) for x, y in points]
            port["shapes"].append((words[1], (x1, y1, x2, y2)))
        elif key in ("PLACED", "FIXED", "COVER"):
            found = re.match(rf"\w+\s+{POINT}\s+(\w+)$", part)
            if not found or found.group(3) not in TURNS:
                raise DefError(f"line {number}: pin {name} has a placement that can't be read: {part}")
            port["at"] = (float(found.group(1)), float(found.group(2)), found.group(3))
        elif key in ("POLYGON", "VIA"):
            raise DefError(f"line {number}: pin {name} has a {key} shape, which this script does not read")
        else:
            raise DefError(f"line {number}: pin {name} has an unknown item '{key}'")

    # Move every shape to die coordinates
    shapes = []
    for port in ports:
        if port["at"] is None:
            raise DefError(f"line {number}: pin {name} is not placed")
        if not port["shapes"]:
            raise DefError(f"line {number}: pin {name} has a port without a shape")
        x0, y0, turn = port["at"]
        a, b, c, d = TURNS[turn]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            xs = [x0 + a * x + b * y for x, y in ((x1, y1), (x2, y2))]
            ys = [y0 + c * x + d * y for x, y in ((x1, y1), (x2, y2))]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise DefError(f"line {number}: pin {name} has no shape")
    return name, direction, use, shapes


def edge_of(box, die):
    """Name the die edge that a shape touches"""
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    if y2 >= top:
        return "north"
    if x2 >= right:
        return "east"
    if y1 <= bottom:
        return "south"
    if x1 <= left:
        return "west"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a placed DEF as CSV")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the pins
    try:
        units, die, declared, statements = read_statements(args.def_file)
        if units is None:
            raise DefError("no UNITS DISTANCE MICRONS line")
        if die is None:
            raise DefError("no DIEAREA line")
        pins = [parse_pin(number, statement) for number, statement in statements]
        if len(pins) != declared:
            raise DefError(f"PINS declares {declared} pins, {len(pins)} read")
    except (OSError, DefError) as error:
        print(f"pin_order: FAIL {args.def_file}: {error}")
        return 1
    print(f"pin_order: read {len(pins)} pins from {args.def_file}")

    # Rank the shapes along each edge: west to east on north and south, south to north on east and west
    rows = []
    for name, direction, use, shapes in pins:
        for layer, box in shapes:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            rows.append({"pin": name, "direction": direction, "use": use, "edge": edge_of(box, die),
                         "layer": layer, "centre": centre, "box": box})
    for row in rows:
        along = row["centre"][1] if row["edge"] in ("east", "west") else row["centre"][0]
        row["key"] = (EDGES.index(row["edge"]), along, row["centre"][1], row["pin"])
    rows.sort(key=lambda row: row["key"])

    # Write one row a shape
    counts = dict.fromkeys(EDGES, 0)
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "use", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in rows:
            x1, y1, x2, y2 = row["box"]
            writer.writerow([row["pin"], row["direction"], row["use"], row["edge"], counts[row["edge"]], row["layer"],
                             f"{row['centre'][0] / units:.3f}", f"{row['centre'][1] / units:.3f}",
                             f"{(x2 - x1) / units:.3f}", f"{(y2 - y1) / units:.3f}"])
            counts[row["edge"]] += 1
    summary = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES if counts[edge])
    print(f"pin_order: wrote {len(rows)} shapes of {len(pins)} pins to {args.out} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
