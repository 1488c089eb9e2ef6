#!/usr/bin/env python3

import argparse
import re
import struct
import zlib


def read_overflow(path):
    boxes = []
    text = open(path).read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)"
                         r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for match in pattern.finditer(text):
        direction = match.group(1)
        capacity, usage, over = int(match.group(2)), int(match.group(3)), int(match.group(4))
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(5, 9))
        boxes.append((direction, capacity, usage, over, x0, y0, x1, y1))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per micron")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macro_boxes = []
    for master, x, y in re.findall(r"(RM_IHPSG13_\w+) \+ FIXED \( (-?\d+) (-?\d+) \)", text):
        width, height = sizes[master]
        macro_boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray([24, 24, 40] * width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value * args.scale) for value in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            row = height - 1 - y
            for x in range(max(x0, 0), min(x1 + 1, width)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for box in macro_boxes:
        fill(box, (90, 90, 90))

    # yellow to red by the excess over the adjusted capacity
    boxes = read_overflow(args.report)
    excess = 0
    for direction, capacity, usage, over, x0, y0, x1, y1 in boxes:
        excess += over
        fill((x0, y0, x1, y1), (255, max(0, 220 - 40 * over), 0))
    write_png(args.png, width, height, pixels)
    print(f"{len(boxes)} gcell edges over the adjusted capacity by {excess} tracks; map in {args.png}")


if __name__ == "__main__":
    main()
