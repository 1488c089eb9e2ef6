#!/usr/bin/env python3

import re
import sys


def unit(name):
    name = name.split("/")[0]
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)", name)
    return match.group(1) if match else "top"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_summary.py REPORT")
    text = open(sys.argv[1]).read()
    rows = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        if not (start and end and slack and arrival):
            continue
        # cells between the launching flop and the capturing pin
        depth = len(re.findall(r"^\s.*\s[\^v] \S+/(?:Y|X|Q|Q_N)\b", block, re.M)) - 1
        rows.append((float(slack.group(1)), start.group(1), end.group(1), depth, float(arrival.group(1))))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no paths")

    print(f"{'slack':>7} {'arrival':>7} {'depth':>5}  unit / start -> end")
    for slack, start, end, depth, arrival in sorted(rows):
        print(f"{slack:7.2f} {arrival:7.2f} {depth:5d}  {unit(end)}: {start} -> {end}")


if __name__ == "__main__":
    main()
