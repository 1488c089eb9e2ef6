#!/usr/bin/env python3
# deliberate test fault: a buffer between a macro's read data and its capture flop

import argparse
import re
import sys

BUFFER = "capture_fault_buf"
BUFFER_MASTER = "sg13g2_buf_1"
NET = "capture_fault_net"
READ_PIN = re.compile(r"^[AB]_DOUT\\?\[\d+\\?\]$")
FLOP_MASTER = re.compile(r"^sg13g2_s?dfrbp")


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((index for index in range(start or 0, len(lines)) if lines[index].startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"no {name} section")
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()

    lines = open(args.def_in).read().splitlines(keepends=True)
    component_start, component_end = section(lines, "COMPONENTS")
    net_start, net_end = section(lines, "NETS")

    masters = {}
    places = {}
    for index in range(component_start + 1, component_end):
        words = lines[index].split()
        if words[:1] == ["-"]:
            masters[words[1]] = words[2]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", lines[index])
            if place:
                places[words[1]] = place.groups()

    # first read-data net that ends on a flop
    chosen = None
    index = net_start + 1
    while index < net_end and chosen is None:
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        head = "".join(lines[index:end + 1]).split("+")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        drivers = [(inst, pin) for inst, pin in pins
                   if masters.get(inst, "").startswith("RM_IHPSG13_") and READ_PIN.match(pin)]
        flops = [inst for inst, pin in pins if pin == "D" and FLOP_MASTER.match(masters.get(inst, ""))]
        if drivers and flops and flops[0] in places:
            chosen = (index, end, head.split()[1], pins, flops[0])
        index = end + 1
    if chosen is None:
        sys.exit(f"no read-data net to a flop in {args.def_in}")
    start, end, net, pins, flop = chosen

    # buffer at the flop, flop on a net of its own
    x, y, orient = places[flop]
    kept = " ".join(f"( {inst} {pin} )" for inst, pin in pins if (inst, pin) != (flop, "D"))
    component = f"    - {BUFFER} {BUFFER_MASTER} + PLACED ( {x} {y} ) {orient} ;\n"
    edited = [
        f"    - {net} {kept} ( {BUFFER} A ) + USE SIGNAL ;\n",
        f"    - {NET} ( {BUFFER} X ) ( {flop} D ) + USE SIGNAL ;\n",
    ]
    component_count = int(lines[component_start].split()[1]) + 1
    net_count = int(lines[net_start].split()[1]) + 1
    output = (lines[:component_start] + [f"COMPONENTS {component_count} ;\n"]
              + lines[component_start + 1:component_end] + [component]
              + lines[component_end:net_start] + [f"NETS {net_count} ;\n"]
              + lines[net_start + 1:start] + edited + lines[end + 1:])
    with open(args.def_out, "w") as out:
        out.writelines(output)
    print(f"{BUFFER} {BUFFER_MASTER} placed at ( {x} {y} ) {orient} on {net}, driving {flop}/D on {NET}")


if __name__ == "__main__":
    main()
