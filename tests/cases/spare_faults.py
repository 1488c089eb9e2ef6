#!/usr/bin/env python3

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_floorplan import Def  # noqa: E402
from spares_check import FLOP_MASTER, SPARE_NAME, lef_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--targets", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.design).read()

    # the first NAND2 of group 1 loses its A input
    cut = re.subn(r"( \( spare_g01_nand2_0 A \))", "", text, count=1)
    if cut[1] != 1:
        sys.exit("spare_g01_nand2_0 A is on no net")
    open(os.path.join(args.out, "open_input.def"), "w").write(cut[0])

    # the group that stands alone within reach of the most listed registers
    cells = lef_cells(args.lef)
    design = Def(args.design)
    centers = {}
    for name, (master, x, y, _) in design.components.items():
        match = SPARE_NAME.match(name)
        if match and x is not None:
            width, height, _ = cells[master]
            centers.setdefault(int(match.group(1)), []).append((x + width / 2, y + height / 2))
    centers = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in centers.items()}
    alone = {}
    for name, (master, x, y, _) in design.components.items():
        if not FLOP_MASTER.match(master) or SPARE_NAME.match(name) or x is None:
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.targets):
            continue
        width, height, _ = cells[master]
        near = [group for group, (cx, cy) in centers.items()
                if math.hypot(x + width / 2 - cx, y + height / 2 - cy) <= args.reach]
        if len(near) == 1:
            alone.setdefault(near[0], []).append(name)
    if not alone:
        sys.exit("no group stands alone within reach of a listed register")
    group = max(sorted(alone), key=lambda key: len(alone[key]))
    prefix = f"spare_g{group:02d}_"
    print(f"group {group} stands alone within {args.reach:g} um of {len(alone[group])} registers, "
          f"such as {alone[group][0]}")
    kept = "".join(line for line in text.splitlines(keepends=True)
                   if not re.match(rf"\s+- {prefix}\S+ sg13g2_", line))
    open(os.path.join(args.out, "no_group.def"), "w").write(kept)
    with open(os.path.join(args.out, "no_group_plan.txt"), "w") as plan:
        for line in open(args.plan):
            if not line.split()[1].startswith(prefix):
                plan.write(line)


if __name__ == "__main__":
    main()
