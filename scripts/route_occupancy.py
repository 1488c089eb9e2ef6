#!/usr/bin/env python3
"""Routed wire in boxes of a DEF, layer by layer.

For each box (name,x0,y0,x1,y1 in um) it prints, for every routing layer,
the share of the box that the routed wire segments of the NETS section
cover (segment length in the box times a nominal width) and the number of
nets with a segment there. Vias and special nets are left out. It fails on
a DEF without a NETS section or with no routed segment at all.
"""
import argparse
import collections
import re
import sys

WIDTH_NM = {'Metal1': 160, 'Metal2': 200, 'Metal3': 200, 'Metal4': 200, 'Metal5': 200}
SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(Metal\d)\s+(?:\d+\s+)?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)'
                     r'\s*\(\s*(\S+)\s+(\S+)')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('boxes', nargs='+', help='name,x0,y0,x1,y1 in um')
    args = parser.parse_args()
    units = None
    boxes = {}
    for text in args.boxes:
        name, *corners = text.split(',')
        if len(corners) != 4:
            sys.exit(f'FAIL box {text} is not name,x0,y0,x1,y1')
        boxes[name] = [float(value) for value in corners]
    share = {name: collections.Counter() for name in boxes}
    nets = {name: collections.defaultdict(set) for name in boxes}
    in_nets = False
    seen_nets = False
    segments = 0
    net = None
    for line in open(args.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
            boxes = {name: [value * units for value in box] for name, box in boxes.items()}
        if line.startswith('NETS'):
            in_nets = seen_nets = True
            continue
        if line.startswith('END NETS'):
            break
        if not in_nets:
            continue
        start = re.match(r'\s*-\s+(\S+)', line)
        if start:
            net = start.group(1)
        for match in SEGMENT.finditer(line):
            layer, x0, y0, x1, y1 = match.groups()
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == '*' else float(x1)
            y1 = y0 if y1 == '*' else float(y1)
            segments += 1
            width = WIDTH_NM.get(layer, 200) * units / 1000
            for name, (bx0, by0, bx1, by1) in boxes.items():
                sx0, sx1 = sorted((x0, x1))
                sy0, sy1 = sorted((y0, y1))
                if sx0 == sx1 and bx0 <= sx0 <= bx1:
                    inside = max(0.0, min(sy1, by1) - max(sy0, by0))
                elif sy0 == sy1 and by0 <= sy0 <= by1:
                    inside = max(0.0, min(sx1, bx1) - max(sx0, bx0))
                else:
                    continue
                if inside > 0:
                    share[name][layer] += inside * width / ((bx1 - bx0) * (by1 - by0))
                    nets[name][layer].add(net)
    if units is None or not seen_nets or not segments:
        sys.exit(f'FAIL {args.def_file}: no units, no NETS section or no routed segment')
    for name in boxes:
        cells = ', '.join(f'{layer} {share[name][layer]:.2f} ({len(nets[name][layer])} nets)'
                          for layer in sorted(share[name]))
        print(f'{name}: {cells}')


if __name__ == '__main__':
    main()
