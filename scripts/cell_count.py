#!/usr/bin/env python3

import argparse
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[macro] = float(size.group(1)) * float(size.group(2))
    return sizes


def instances(path):
    text = open(path).read()
    body = re.search(r"^module .*?;(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        sys.exit(f"{path}: no module")
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    return [match.group(1) for match in pattern.finditer(body.group(1))]


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "filler"
    if re.match(r"sg13g2_s?dfr", cell) or cell.startswith("sg13g2_sdfbb"):
        return "flop"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan", nargs="*", default=[],
                        help="plain:scan pairs, to count the area after scan replacement")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    scan = dict(pair.split(":") for pair in args.scan)
    counts = {}
    areas = {}
    missing = set()
    for cell in instances(args.netlist):
        group = kind(cell)
        placed = scan.get(cell, cell)
        if placed not in sizes:
            missing.add(placed)
            continue
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + sizes[placed]
    if missing:
        sys.exit("no size for " + " ".join(sorted(missing)))

    logic = counts.get("logic", 0) + counts.get("flop", 0)
    cells = sum(number for group, number in counts.items() if group not in ("macro", "filler"))
    cell_area = sum(area for group, area in areas.items() if group not in ("macro", "filler"))
    print(f"logic_cells {logic}")
    print(f"flops {counts.get('flop', 0)}")
    print(f"buffers {counts.get('buffer', 0)}")
    print(f"ties {counts.get('tie', 0)}")
    print(f"cells {cells}")
    print(f"macros {counts.get('macro', 0)}")
    print(f"logic_area_um2 {areas.get('logic', 0.0) + areas.get('flop', 0.0):.1f}")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"macro_area_um2 {areas.get('macro', 0.0):.1f}")
    print(f"total_area_um2 {cell_area + areas.get('macro', 0.0):.1f}")


if __name__ == "__main__":
    main()
