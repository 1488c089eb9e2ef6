#!/usr/bin/env python3

import argparse
import re
import sys

from check_floorplan import Def

GATE = "sg13g2_slgcp_1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a placed or routed DEF")
    parser.add_argument("--port", default="scan_en", help="the test enable port that every gate must take")
    parser.add_argument("--pin", default="SCE", help="the gates' test enable pin")
    args = parser.parse_args()

    design = Def(args.design)
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN" or (inst in design.components and pin in ("X", "Y")):
                drivers[net] = (inst, pin)

    faults = []
    gates = sorted(name for name, (master, *_rest) in design.components.items() if master == GATE)
    if not gates:
        faults.append(f"no {GATE} in {args.design}")
    for gate in gates:
        net = net_of.get((gate, args.pin))
        inverters = 0
        for _ in range(50):
            if net is None or net not in drivers:
                break
            inst, pin = drivers[net]
            if inst == "PIN":
                break
            master = design.components[inst][0]
            if re.match(r"sg13g2_inv_", master):
                inverters += 1
            elif not re.match(r"sg13g2_buf_", master):
                break
            net = net_of.get((inst, "A"))
        source = drivers.get(net) if net is not None else None
        if source != ("PIN", args.port):
            where = "open" if net is None else f"on {net}, driven by {source}"
            faults.append(f"{gate}/{args.pin} is {where}, not on port {args.port} through buffers and inverters")
        elif inverters % 2:
            faults.append(f"{gate}/{args.pin} takes port {args.port} through {inverters} inverters")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"GATES FAIL: {len(faults)} of {len(gates)} clock gates")
        sys.exit(1)
    print(f"GATES PASS: {len(gates)} clock gates take {args.port} on {args.pin} through buffers and pairs of inverters")


if __name__ == "__main__":
    main()
