#!/usr/bin/env python3

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Def

SPARE_NAME = re.compile(r"^spare_g(\d+)_")
SPARE_FLOP = re.compile(r"^spare_g\d+_flop_(\w+)$")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
CLOCK_CELLS = {"sg13g2_slgcp_1": "CLK"}


def lef_cells(path):
    cells = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s+PIN (\S+)(.*?)^\s+END \1", body, re.S | re.M):
            use = re.search(r"USE (\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
            pins[pin] = (direction, use.group(1) if use else "SIGNAL")
        cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def read_plan(path):
    plan = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "group":
            continue
        if len(words) != 5:
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
        group, name, master = words[0], words[1], words[2]
        plan[name] = (int(group), master)
    if not plan:
        sys.exit(f"{path} plans no spare cell")
    return plan


def read_moved(path):
    """NAME MASTER X_UM Y_UM ORIENT a line, as the spare access stage writes it."""
    moved = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
        try:
            moved[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
        except ValueError:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
    return moved


def place_nm(component):
    """master, place to the nanometre and orientation, or None"""
    if component is None:
        return None
    master, x, y, orient = component
    return (master, None if x is None else round(x * 1000), None if y is None else round(y * 1000), orient)


def read_mix(words):
    mix = Counter()
    for word in words:
        master, count = word.split(":")
        mix[master] = int(count)
    return mix


def read_edits(path):
    edits = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read the edit list: {error}")
        sys.exit(1)
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            print(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
            sys.exit(1)
        if (words[0], words[1]) in edits:
            print(f"FAIL {path}:{number}: {words[0]}/{words[1]} is named twice")
            sys.exit(1)
        edits[(words[0], words[1])] = words[2]
    if not edits:
        print(f"FAIL {path} names no pin")
        sys.exit(1)
    return edits


def connect(design, cells):
    net_of = {}
    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                net_of[(inst, pin)] = net
            elif inst in design.components:
                net_of[(inst, pin)] = net
                if cells.get(design.components[inst][0], (0, 0, {}))[2].get(pin, ("",))[0] == "OUTPUT":
                    drivers[net] = (inst, pin)
    design.net_of = net_of
    for port in [pin for inst, pin in net_of if inst == "PIN"]:
        drivers.setdefault(net_of[("PIN", port)], ("PIN", port))
    return drivers


def role(design, cells, plan, drivers, name, pin):
    net = design.net_of.get((name, pin))
    members = [(inst, other) for inst, other in design.nets.get(net, [])
               if (inst in design.components or inst == "PIN") and (inst, other) != (name, pin)]
    if not members:
        return "open"
    if cells[design.components[name][0]][2][pin][0] == "OUTPUT":
        return f"driving {net}"
    ties = [inst for inst, other in members
            if TIE_PINS.get(plan.get(inst, (None, None))[1]) == other]
    if ties:
        return f"tied to {ties[0]}"
    if pin == "CLK":
        return f"clocked from {clock_port(design, cells, drivers, net)}"
    return f"on {net}"


def clock_port(design, cells, drivers, net):
    for _ in range(100):
        if net is None or net not in drivers:
            return None
        inst, pin = drivers[net]
        if inst == "PIN":
            return pin
        master = design.components[inst][0]
        if master in CLOCK_CELLS:
            net = design.net_of.get((inst, CLOCK_CELLS[master]))
        elif re.match(r"sg13g2_(buf|inv)_", master):
            net = design.net_of.get((inst, "A"))
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--plan", required=True, help="the list that the spare stage writes")
    parser.add_argument("--lef", required=True, help="the standard cells' LEF")
    parser.add_argument("--mix", nargs="+", required=True, help="MASTER:COUNT of one group, flops aside")
    parser.add_argument("--flop", required=True, help="the spare flop, one for each clock that a group serves")
    parser.add_argument("--diode", required=True, help="the spare diode, whose pin stays open")
    parser.add_argument("--targets", nargs="+", required=True, help="registers that need a group near")
    parser.add_argument("--reach", type=float, required=True, help="um from a register to a group's center")
    parser.add_argument("--same-as", action="append", default=[],
                        help="a DEF of an earlier stage or of the base, where every spare stands as here")
    parser.add_argument("--moved", help="a list (NAME MASTER X_UM Y_UM ORIENT) of spares that a stage after "
                        "--same-as laid out again on purpose; each stands there in place of where --same-as has it")
    parser.add_argument("--list", help="writes the groups and their cells for the chip team")
    parser.add_argument("--used", help="an edit list (INSTANCE PIN NET) that wires spares into the logic")
    parser.add_argument("--ungated", nargs="+", default=[],
                        help="clocks whose spare flops must hang on a leaf that no clock gate feeds")
    parser.add_argument("--leaf-reach", type=float,
                        help="um from such a spare flop to the nearest other cell of its leaf")
    parser.add_argument("--leaves", help="writes each such spare flop with its leaf")
    args = parser.parse_args()
    if args.ungated and args.leaf_reach is None:
        parser.error("--ungated needs --leaf-reach")
    if args.used and not args.same_as:
        parser.error("--used needs --same-as, the layout before the edits")
    if args.moved and not args.same_as:
        parser.error("--moved needs --same-as, the layout before the spares were laid out again")

    cells = lef_cells(args.lef)
    plan = read_plan(args.plan)
    mix = read_mix(args.mix)
    edits = read_edits(args.used) if args.used else {}
    used = {name for name, _ in edits if SPARE_NAME.match(name)}
    design = Def(args.design)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # presence against the plan, and against the base
    groups = defaultdict(list)
    for name, (group, master) in sorted(plan.items()):
        component = design.components.get(name)
        if component is None:
            fail(f"{name} ({master}) is missing")
            continue
        if component[0] != master:
            fail(f"{name} is {component[0]}, not {master}")
            continue
        if component[1] is None:
            fail(f"{name} is not placed")
            continue
        groups[group].append(name)
    for name in design.components:
        if SPARE_NAME.match(name) and name not in plan:
            fail(f"{name} stands in the layout but not in the plan")
    moved = read_moved(args.moved) if args.moved else {}
    for name in sorted(set(moved) - set(plan)):
        fail(f"the moved list {args.moved} names {name}, which the plan does not hold")
    for path in args.same_as:
        earlier = Def(path)
        for name in plan:
            if name not in design.components:
                continue
            expected, where = earlier.components.get(name), path
            if name in moved:
                expected, where = moved[name], args.moved
            if place_nm(design.components[name]) != place_nm(expected):
                fail(f"{name} stands at {design.components[name][1:]} here and at "
                     f"{(expected or (None,))[1:]} in {where}")

    # ties, open outputs and the flops' clocks
    drivers = connect(design, cells)
    net_of = design.net_of
    for name, (group, master) in sorted(plan.items()):
        if name not in design.components or design.components[name][0] != master:
            continue
        for pin in sorted(set(pin for inst, pin in edits if inst == name) - set(cells[master][2])):
            fail(f"the edit list names {name}/{pin}, which {master} does not have")
        for pin, (direction, use) in cells[master][2].items():
            net = net_of.get((name, pin))
            members = [(inst, other) for inst, other in design.nets.get(net, [])
                       if inst in design.components or inst == "PIN"]
            if (name, pin) in edits:
                if net != edits[(name, pin)]:
                    fail(f"used {name}/{pin} is {f'on {net}' if net else 'open'}, "
                         f"not on {edits[(name, pin)]} as the edit list says")
                elif direction == "OUTPUT" and len(members) < 2:
                    fail(f"used {name}/{pin} drives nothing on {net}")
                continue
            if name in used and direction == "OUTPUT":
                if len(members) < 2:
                    fail(f"output {name}/{pin} of a used spare drives nothing")
                continue
            if master == args.diode:
                if len(members) > 1:
                    fail(f"diode {name}/{pin} is connected to {net}")
                continue
            if direction == "OUTPUT":
                if master in TIE_PINS:
                    loads = [inst for inst, _ in members if inst != name]
                    strangers = [inst for inst in loads if plan.get(inst, (None,))[0] != group]
                    if strangers:
                        fail(f"{name} drives {strangers[0]} outside its group")
                    if len(loads) > 8:
                        fail(f"{name} drives {len(loads)} inputs, over 8")
                elif len(members) > 1:
                    fail(f"output {name}/{pin} is connected to {net}")
                continue
            if net is None:
                fail(f"input {name}/{pin} is open")
                continue
            if pin == "CLK":
                wanted = SPARE_FLOP.match(name)
                clock = clock_port(design, cells, drivers, net)
                if wanted is None or clock != wanted.group(1):
                    fail(f"clock {name}/{pin} is on {net}, which comes from {clock}")
                continue
            wanted = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
            ties = [inst for inst, other in members
                    if plan.get(inst, (None, None))[1] == wanted and other == TIE_PINS[wanted]]
            if not ties:
                fail(f"input {name}/{pin} is on {net}, not on a {wanted} of its group")

    # unused spares as in the start, every other edit as listed
    if args.used:
        for name in sorted(set(name for name, _ in edits) - set(plan)):
            if SPARE_NAME.match(name):
                fail(f"the edit list uses {name}, which the plan does not hold")
            elif name not in design.components:
                fail(f"the edit list names {name}, which is not in the layout")
        for (name, pin), wanted in sorted(edits.items()):
            net = net_of.get((name, pin))
            if name in design.components and name not in plan and net != wanted:
                fail(f"{name}/{pin} is {f'on {net}' if net else 'open'}, not on {wanted} as the edit list says")
        for path in args.same_as:
            earlier = Def(path)
            earlier_drivers = connect(earlier, cells)
            # ties are left out, because the edits take some of their loads;
            # the tie rule above still holds the rest to their own group
            for name, (group, master) in sorted(plan.items()):
                if name in used or master in TIE_PINS or design.components.get(name, (None,))[0] != master:
                    continue
                if earlier.components.get(name, (None,))[0] != master:
                    continue
                for pin in cells[master][2]:
                    before = role(earlier, cells, plan, earlier_drivers, name, pin)
                    now = role(design, cells, plan, drivers, name, pin)
                    if before != now:
                        fail(f"unused {name}/{pin} was {before} in {path} and is {now} here")

    # complete groups, their clocks and their centers
    centers = {}
    clocks = {}
    area = 0.0
    for group, names in sorted(groups.items()):
        found = Counter(design.components[name][0] for name in names if not SPARE_FLOP.match(name))
        flops = [SPARE_FLOP.match(name).group(1) for name in names if SPARE_FLOP.match(name)]
        if used.intersection(names):
            continue
        if found != mix or not flops:
            missing = mix - found
            fail(f"group {group} is incomplete: {dict(missing) or dict(found - mix) or 'no flop'}")
            continue
        points = []
        for name in names:
            master, x, y, _ = design.components[name]
            width, height, _ = cells[master]
            area += width * height
            points.append((x + width / 2, y + height / 2))
        centers[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        clocks[group] = set(flops)
    if not centers and not args.used:
        fail("no complete group")

    # every listed register within reach of a complete group with a flop of
    # its clock
    targets = []
    matched = Counter()
    for name, (master, x, y, _) in design.components.items():
        if not FLOP_MASTER.match(master) or SPARE_NAME.match(name) or x is None:
            continue
        pattern = next((pattern for pattern in args.targets if fnmatch.fnmatchcase(name, pattern)), None)
        if pattern is None:
            continue
        matched[pattern] += 1
        width, height, _ = cells[master]
        clock = clock_port(design, cells, drivers, net_of.get((name, "CLK")))
        if clock is None:
            fail(f"register {name} has no clock port behind it")
            continue
        targets.append((name, clock, x + width / 2, y + height / 2))
    for pattern in args.targets:
        if not matched[pattern]:
            fail(f"no register matches {pattern}")
    worst = (0.0, None)
    far = []
    for name, clock, x, y in targets:
        distance = min((math.hypot(x - cx, y - cy) for group, (cx, cy) in centers.items()
                        if clock in clocks[group]), default=math.inf)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > args.reach:
            far.append((distance, name))
    if args.used:
        far_count = len(far)
        far = []
    for distance, name in sorted(far, reverse=True)[:10]:
        fail(f"register {name} has no complete group of its clock within {args.reach:g} um "
             f"(nearest {distance:.1f} um)")
    if len(far) > 10:
        fail(f"{len(far) - 10} more registers have no complete group of their clock within {args.reach:g} um")

    print(f"spare groups: {len(centers)} complete of {len(set(group for group, _ in plan.values()))} planned, "
          f"{sum(len(groups[group]) for group in centers)} cells, {area:.1f} um2")
    print(f"spare flops: {sum(len(found) for found in clocks.values())}, "
          f"{sum('ring_clk' in found for found in clocks.values())} of them on ring_clk")
    print(f"listed registers: {len(targets)}, farthest from a group of its clock {worst[0]:.1f} um ({worst[1]})")
    if args.used:
        used_groups = sorted(set(plan[name][0] for name in used if name in plan))
        print(f"used spares: {len(used)} cells in {len(used_groups)} groups "
              f"({' '.join(str(group) for group in used_groups)}), from {args.used}")
        print(f"reach of {args.reach:g} um not held with --used: {far_count} listed registers lie farther "
              f"from a complete group of their clock")

    if args.list and args.used:
        with open(args.list, "w") as listing:
            listing.write("group center_x_um center_y_um cell master x_um y_um orient state\n")
            for group, names in sorted(groups.items()):
                points = []
                for name in names:
                    master, x, y, _ = design.components[name]
                    width, height, _ = cells[master]
                    points.append((x + width / 2, y + height / 2))
                cx = sum(x for x, _ in points) / len(points)
                cy = sum(y for _, y in points) / len(points)
                for name in sorted(names):
                    master, x, y, orient = design.components[name]
                    state = "used" if name in used else "left"
                    listing.write(f"{group} {cx:.2f} {cy:.2f} {name} {master} {x:.2f} {y:.2f} {orient} {state}\n")
    elif args.list:
        with open(args.list, "w") as listing:
            listing.write("group center_x_um center_y_um cell master x_um y_um orient\n")
            for group, (cx, cy) in sorted(centers.items()):
                for name in sorted(groups[group]):
                    master, x, y, orient = design.components[name]
                    listing.write(f"{group} {cx:.2f} {cy:.2f} {name} {master} {x:.2f} {y:.2f} {orient}\n")

    # leaves of the spare flops of the ungated clocks
    def center(name):
        master, x, y, _ = design.components[name]
        width, height, _ = cells[master]
        return x + width / 2, y + height / 2

    leaf_lines = []
    for name in sorted(plan):
        wanted = SPARE_FLOP.match(name)
        if not wanted or wanted.group(1) not in args.ungated or name not in design.components:
            continue
        leaf = net_of.get((name, "CLK"))
        if leaf is None or leaf not in drivers:
            fail(f"spare flop {name} has no clock leaf")
            continue
        driver = drivers[leaf][0]
        net = leaf
        gate = None
        for _ in range(100):
            inst, pin = drivers.get(net, (None, None))
            if inst in (None, "PIN"):
                break
            master = design.components[inst][0]
            if master in CLOCK_CELLS:
                gate = inst
                break
            net = net_of.get((inst, "A"))
        x, y = center(name)
        others = [inst for inst, _ in design.nets[leaf] if inst != name and inst in design.components]
        distance = min((abs(center(inst)[0] - x) + abs(center(inst)[1] - y) for inst in others), default=math.inf)
        state = f"below clock gate {gate}" if gate else "ungated"
        leaf_lines.append(f"{name} {leaf} {driver} {design.components[driver][0] if driver != 'PIN' else 'port'} "
                          f"{len(others)} {distance:.1f} {state}")
        if gate:
            fail(f"spare flop {name} hangs on {leaf} below clock gate {gate}")
        if distance > args.leaf_reach:
            fail(f"spare flop {name} stands {distance:.1f} um from the nearest cell of its leaf {leaf}, "
                 f"over {args.leaf_reach:g}")
    if args.ungated:
        print(f"spare flops of {' '.join(args.ungated)} on leaves: {len(leaf_lines)}, "
              f"{sum(line.endswith('ungated') for line in leaf_lines)} ungated")
        if args.leaves:
            with open(args.leaves, "w") as listing:
                listing.write("flop leaf driver master other_loads nearest_um state\n")
                listing.write("\n".join(leaf_lines) + "\n")

    if failures:
        print(f"SPARES FAIL: {len(failures)} faults")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
