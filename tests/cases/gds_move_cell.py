#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

NAME_PROPERTY = 1
LOGIC_CELL = re.compile(r"^sg13g2_(?!fill|decap|tap|antenna)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--top", default="kdf")
    parser.add_argument("--instance", help="by default the logic cell whose name sorts first")
    parser.add_argument("--dx", type=float, default=0.48, help="um, one placement site")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.gds_in}")

    chosen = None
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None:
            continue
        if args.instance is not None:
            if name == args.instance:
                chosen = (name, instance)
                break
        elif LOGIC_CELL.match(instance.cell.name) and (chosen is None or name < chosen[0]):
            chosen = (name, instance)
    if chosen is None:
        sys.exit(f"no instance {args.instance or 'of a logic cell'} with a name in {args.gds_in}")

    # one site to the east
    name, instance = chosen
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(db.Vector(round(args.dx / layout.dbu), 0)))
    after = instance.dcplx_trans.disp
    layout.write(args.gds_out)
    print(f"{name} {instance.cell.name} moved from {before.x:.3f},{before.y:.3f} to {after.x:.3f},{after.y:.3f}")


if __name__ == "__main__":
    main()
