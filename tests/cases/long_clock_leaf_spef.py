#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a SPEF with a long wire put between one clock pin and the rest of its net.")
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--pin", required=True, help="instance/pin, as the timer names it")
parser.add_argument("--ohms", type=float, required=True)
parser.add_argument("--picofarads", type=float, required=True)
parser.add_argument("--segments", type=int, default=10)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


instance, slash, pin = args.pin.rpartition("/")
if not slash or not instance or not pin:
    fail(f"{args.pin} is not instance/pin")

with open(args.spef) as spef:
    lines = spef.read().split("\n")

# units
units = {}
for line in lines[:60]:
    found = re.match(r"\*(C_UNIT|R_UNIT|DELIMITER)\s+(\S+)(?:\s+(\S+))?", line)
    if found:
        units[found.group(1)] = found.groups()[1:]
for key in ("C_UNIT", "R_UNIT", "DELIMITER"):
    if key not in units:
        fail(f"{args.spef} has no *{key}")
farads = {"FF": 1e-3, "PF": 1.0}
ohms = {"OHM": 1.0, "KOHM": 1e3}
if units["C_UNIT"][1] not in farads or units["R_UNIT"][1] not in ohms:
    fail(f"units {units['C_UNIT']} and {units['R_UNIT']} are not read")
cap_unit = float(units["C_UNIT"][0]) * farads[units["C_UNIT"][1]]
res_unit = float(units["R_UNIT"][0]) * ohms[units["R_UNIT"][1]]
delimiter = units["DELIMITER"][0]

# the instance's index in the name map
index = None
for line in lines:
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
    found = re.match(r"(\*\d+)\s+(\S+)$", line)
    if found and unescape(found.group(2)) == instance:
        index = found.group(1)
        break
if index is None:
    fail(f"no instance {instance} in the name map of {args.spef}")
pin_node = f"{index}{delimiter}{pin}"

# the net that connects the pin
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif start is not None and line.split()[:2] == ["*I", pin_node]:
        break
else:
    fail(f"no net connects {pin_node} ({args.pin})")
end = start + next(n for n, line in enumerate(lines[start:]) if line.startswith("*END"))
cap_at = start + lines[start:end].index("*CAP")
res_at = start + lines[start:end].index("*RES")
net, total = lines[start].split()[1:3]

# The pin's own node is renamed to the wire's far end, so every resistor and
# capacitance of the route now ends there, and the wire's last segment alone
# reaches the pin.
suffixes = [int(node.rpartition(delimiter)[2])
            for line in lines[cap_at + 1:end] for node in line.split()[1:3]
            if node.startswith(net + delimiter) and node.rpartition(delimiter)[2].isdigit()]
first = max(suffixes, default=0) + 1
nodes = [f"{net}{delimiter}{first + k}" for k in range(args.segments)] + [pin_node]


def renamed(line):
    words = line.split()
    return " ".join(nodes[0] if word == pin_node else word for word in words)


segment_cap = args.picofarads / args.segments / cap_unit
segment_res = args.ohms / args.segments / res_unit
caps = [renamed(line) for line in lines[cap_at + 1:res_at]]
count = len(caps)
for k in range(args.segments):
    count += 1
    caps.append(f"{count} {nodes[k]} {segment_cap:.6g}")
resistors = [renamed(line) for line in lines[res_at + 1:end]]
count = len(resistors)
for k in range(args.segments):
    count += 1
    resistors.append(f"{count} {nodes[k]} {nodes[k + 1]} {segment_res:.6g}")

header = f"*D_NET {net} {float(total) + args.picofarads / cap_unit:.6g}"
net_lines = [header] + lines[start + 1:cap_at + 1] + caps + ["*RES"] + resistors
with open(args.out, "w") as out:
    out.write("\n".join(lines[:start] + net_lines + lines[end:]))
print(f"{args.pin}: net {net} now reaches it through {args.ohms:g} ohm and {args.picofarads:g} pF "
      f"in {args.segments} segments")
