#!/usr/bin/env python3

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a design file with another period of one clock")
    parser.add_argument("design")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("-o", "--output")
    parser.add_argument("--print", action="store_true", help="print the clock's period and write nothing")
    args = parser.parse_args()
    if not args.print and (args.period_ns is None or args.output is None):
        parser.error("--period-ns and --output are needed unless --print is given")

    design = json.load(open(args.design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"{args.design} has {len(clocks)} clocks named {args.clock}")
    if args.print:
        print(f"{clocks[0]['period_ns']:g}")
        return
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
