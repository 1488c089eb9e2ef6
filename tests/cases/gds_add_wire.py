#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", default="kdf")
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, for example 50/0")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.gds_in}")
    number, datatype = (int(word) for word in args.layer.split("/"))
    index = layout.layer(number, datatype)
    box = db.DBox(*args.box).to_itype(layout.dbu)

    # The wire must add metal, or the fault would not show.
    existing = db.Region(top.begin_shapes_rec_overlapping(index, box))
    if (db.Region(box) - existing).is_empty():
        sys.exit(f"{args.layer} already covers {args.box}")
    top.shapes(index).insert(box)
    layout.write(args.gds_out)
    print(f"{args.layer} {box.to_dtype(layout.dbu)} added to {args.top}")


if __name__ == "__main__":
    main()
