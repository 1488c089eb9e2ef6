#!/usr/bin/env python3

import argparse
import re
import sys


def pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not area or not section:
        sys.exit(f"FAIL {path} has no units, die area or pins section")
    found = {}
    for entry in re.split(r"\n(?=\s*- )", section.group(2).strip()):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            sys.exit(f"FAIL unparsed pin entry in {path}: {entry[:60]}")
        found[name.group(1)] = " ".join(entry.split())
    if len(found) != int(section.group(1)):
        sys.exit(f"FAIL {path} declares {section.group(1)} pins and holds {len(found)}")
    return units.group(1), " ".join(area.group(1).split()), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the DEF whose pins must stand unchanged")
    parser.add_argument("layout")
    args = parser.parse_args()

    units, area, reference = pins(args.reference)
    layout_units, layout_area, layout = pins(args.layout)
    faults = []
    if layout_units != units:
        faults.append(f"units {layout_units} per um, not {units}")
    if layout_area != area:
        faults.append(f"die area {layout_area}, not {area}")
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        elif layout[name] != reference[name]:
            faults.append(f"pin {name} differs: {layout[name]} against {reference[name]}")
    order = [name for name in reference if name in layout]
    if [name for name in layout if name in reference] != order:
        faults.append("the pins are listed in another order")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"PINS FAIL: {len(faults)} differences from {args.reference}")
        sys.exit(1)
    print(f"PINS PASS: {len(reference)} pins, their shapes, places and order, and the die area equal "
          f"those of {args.reference}")


if __name__ == "__main__":
    main()
