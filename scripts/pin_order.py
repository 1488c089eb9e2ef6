#!/usr/bin/env python3

import argparse
import os
import re
import sys

# DEF orientation of a pin, as a map of its shape's offsets
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# each edge in the order that the chip team reads it
EDGES = [
    ("west", "south to north", 1),
    ("north", "west to east", 0),
    ("east", "south to north", 1),
    ("south", "west to east", 0),
]


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_pins(path):
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # the pins come before the nets, so the rest of the file is never read
    header = []
    pins_text = []
    count = None
    with channel:
        for line in channel:
            if count is None:
                match = re.match(r"PINS (\d+) ;", line)
                if match:
                    count = int(match.group(1))
                else:
                    header.append(line)
                continue
            if line.startswith("END PINS"):
                break
            pins_text.append(line)
        else:
            fail(f"{path} has no complete PINS section")
    header = "".join(header)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    design = re.search(r"^DESIGN (\S+) ;", header, re.M)
    if not (units and die and design):
        fail(f"{path} lacks its design name, units or rectangular die area")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    for body in re.split(r"^\s+- ", "".join(pins_text), flags=re.M)[1:]:
        pins.append(parse_pin(body, path))
    if len(pins) != count:
        fail(f"{path} declares {count} pins and lists {len(pins)}")
    return design.group(1), units, die, pins


def parse_pin(body, path):
    name = body.split()[0].replace("\\", "")
    direction = re.search(r"\+ DIRECTION (\w+)", body)
    use = re.search(r"\+ USE (\w+)", body)
    if "POLYGON" in body:
        fail(f"{path}: pin {name} has a polygon, which this table does not cover")

    # one pin may have several ports, each with its shapes and its own place
    shapes = []
    for port in re.split(r"\+ PORT", body)[1:] or [body]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            fail(f"{path}: pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        transform = TRANSFORMS[orientation]
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          port):
            x1, y1, x2, y2 = (int(value) for value in corners)
            ax, ay = transform(x1, y1)
            bx, by = transform(x2, y2)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not shapes:
        fail(f"{path}: pin {name} has no shape")
    return {
        "name": name,
        "direction": direction.group(1).lower() if direction else "inout",
        "use": use.group(1).lower() if use else "signal",
        "shapes": shapes,
    }


def bounds(shapes):
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


def inside(shape, other):
    return (shape[0] == other[0] and other[1] <= shape[1] and other[2] <= shape[2]
            and other[3] >= shape[3] and other[4] >= shape[4])


def edge_of(box, die):
    x1, y1, x2, y2 = box
    touched = [edge for edge, hit in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                      ("south", y1 == die[1]), ("north", y2 == die[3])) if hit]
    return touched


def microns(value, units):
    return f"{value / units:.3f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--revision", help="name of the layout's revision, for the title")
    arguments = parser.parse_args()

    design, units, die, pins = read_pins(arguments.def_file)

    by_edge = {edge: [] for edge, _, _ in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        box = bounds(pin["shapes"])
        touched = edge_of(box, die)
        if len(touched) != 1:
            place = f"({microns(box[0], units)}, {microns(box[1], units)})"
            fail(f"signal pin {pin['name']} at {place} touches {len(touched)} die edges, not one")
        by_edge[touched[0]].append((pin, box))
    if not any(by_edge.values()):
        fail(f"{arguments.def_file} has no signal pins")

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    source = os.path.relpath(arguments.def_file)
    if source.startswith(".."):
        source = arguments.def_file
    revision = f", revision {arguments.revision}" if arguments.revision else ""
    lines = [
        f"{design} pin order{revision}, written by scripts/pin_order.py from {source}",
        f"die {width:.3f} um by {height:.3f} um, with x and y in um from the southwest corner "
        "to the centre of each pin shape",
    ]

    for edge, sense, axis in EDGES:
        placed = sorted(by_edge[edge], key=lambda item: (item[1][axis] + item[1][axis + 2], item[0]["name"]))
        lines += ["", f"{edge} edge, {sense}, {len(placed)} pins"]
        rows = [["order", "port", "direction", "layer", "x", "y"]]
        for order, (pin, box) in enumerate(placed, 1):
            layers = "+".join(sorted({shape[0] for shape in pin["shapes"]}))
            rows.append([str(order), pin["name"], pin["direction"], layers,
                         microns((box[0] + box[2]) / 2, units), microns((box[1] + box[3]) / 2, units)])
        lines += table(rows)

    # supply pins are straps over the whole block, one row a strap, without
    # the short pieces at its ends that lie inside it
    straps = [(pin, shape) for pin in supplies for shape in pin["shapes"]
              if not any(other is not shape and inside(shape, other) for other in pin["shapes"])]
    straps.sort(key=lambda item: (item[1][1], item[0]["name"]))
    lines += ["", f"supply pins, west to east, {len(straps)} straps"]
    rows = [["order", "port", "use", "layer", "x", "width", "y from", "y to"]]
    for order, (pin, shape) in enumerate(straps, 1):
        rows.append([str(order), pin["name"], pin["use"], shape[0], microns((shape[1] + shape[3]) / 2, units),
                     microns(shape[3] - shape[1], units), microns(shape[2], units), microns(shape[4], units)])
    lines += table(rows)

    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
