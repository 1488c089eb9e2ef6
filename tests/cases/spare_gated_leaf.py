#!/usr/bin/env python3
# deliberate test fault: moves the clock pin of one clk spare flop from its
# leaf onto the output net of a clock gate

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--flop", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    gates = re.findall(r"^\s*- (\S+) sg13g2_slgcp_1 ", text[:start], re.M)
    if not gates:
        sys.exit(f"no clock gate in {args.source}")

    pin = f"( {args.flop} CLK )"
    if nets.count(pin) != 1:
        sys.exit(f"{args.flop} CLK is on {nets.count(pin)} nets")
    gated = None
    for gate in gates:
        found = re.search(r"^\s*- (\S+)((?:(?!\n\s*- ).)*?)\( " + re.escape(gate) + r" GCLK \)", nets, re.M | re.S)
        if found:
            gated = found
            break
    if gated is None:
        sys.exit("no clock gate drives a net")

    nets = nets.replace(" " + pin, "", 1)
    gate_pin = f"( {gate} GCLK )"
    nets = nets.replace(gate_pin, f"{gate_pin} {pin}", 1)
    open(args.target, "w").write(text[:start] + nets + text[end:])
    print(f"{args.flop} moved onto {gated.group(1)}, the net of clock gate {gate}")


if __name__ == "__main__":
    main()
