#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the DEF whose pins are listed")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.design).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"FAIL {args.design} has no units or pins section")
    scale = float(units.group(1))
    lines = []
    for entry in re.split(r"\n(?=\s*- )", section.group(2).strip()):
        found = re.match(r"\s*- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                         r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", " ".join(entry.split()))
        if not found:
            sys.exit(f"FAIL unparsed pin entry: {' '.join(entry.split())[:80]}")
        name, layer = found.group(1), found.group(2)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        x1, y1, x2, y2, x, y = (int(value) for value in found.group(3, 4, 5, 6, 7, 8))
        status = "fixed" if "+ FIXED" in " ".join(entry.split()) else "placed"
        if found.group(9) != "N":
            sys.exit(f"FAIL pin {name} is placed {found.group(9)}, and only N is listed")
        lines.append(f"{name} {layer} {(x + (x1 + x2) / 2) / scale:.3f} {(y + (y1 + y2) / 2) / scale:.3f} "
                     f"{(x2 - x1) / scale:.3f} {(y2 - y1) / scale:.3f} {status}")
    entries = len(re.findall(r"^\s*- ", section.group(2), re.M))
    if entries != int(section.group(1)):
        sys.exit(f"FAIL {args.design} declares {section.group(1)} pins and holds {entries}")
    with open(args.out, "w") as listing:
        listing.write(f"# pins of {args.design}: name, layer, center x and y, width and height in um, "
                      "placed or fixed; "
                      "supply pins aside; written by scripts/pin_list.py\n")
        listing.write("\n".join(lines) + "\n")
    print(f"{len(lines)} pins written to {args.out}")


if __name__ == "__main__":
    main()
