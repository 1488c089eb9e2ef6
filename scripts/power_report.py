#!/usr/bin/env python3

import argparse
import collections
import csv
import json
import math
import re
import sys

CLOCK_PORTS = ("clk", "ring_clk")
GROUPS = ("clock network", "registers", "combinational", "macros")
SIGNOFF_KEYS = {
    "clock network": "clock_power_mw",
    "registers": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macros": "macro_power_mw",
}
HOLDING_LIMIT = 0.05
TOLERANCE = 0.01
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>[\w.]+)\s*\((?P<open_args>[^()]*)\)\s*\{
  | (?P<complex>[\w.]+)\s*\((?P<complex_args>[^()]*)\)\s*;?
  | (?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]+?)[ \t]*(?:;|\n|(?=\}))
  | (?P<close>\})
  | (?P<space>\s+)
""", re.X)


def fail(message):
    sys.exit(f"FAIL {message}")


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        position = match.end()
        if match["open"]:
            kind = match["open"]
            argument = match["open_args"].strip().strip('"')
            group = {"kind": kind, "name": argument, "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            stack.append(group)
            if kind == "cell":
                cells[argument] = group
        elif match["complex"]:
            if stack:
                stack[-1]["attributes"][match["complex"]] = match["complex_args"].strip()
        elif match["simple"]:
            if stack:
                stack[-1]["attributes"][match["simple"]] = match["value"].strip().strip('"')
        elif match["close"]:
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        fail(f"{path}: ends inside group {stack[-1]['kind']} {stack[-1]['name']}")
    if not cells:
        fail(f"{path}: no cells")
    return {name: describe_cell(group) for name, group in cells.items()}


def expand_pins(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match[1], int(match[2]), int(match[3])
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


def scalar(group, table):
    for child in group["groups"]:
        if child["kind"] == table:
            if child["name"] != "scalar":
                return None
            return float(child["attributes"]["values"].strip('"'))
    return 0.0


def describe_cell(group):
    kinds = {child["kind"] for child in group["groups"]}
    cell = {
        "sequential": bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"}),
        "memory": "memory" in kinds,
        "clock_gate": "clock_gating_integrated_cell" in group["attributes"],
        "pins": {},
        "power": collections.defaultdict(list),
        "gate_clock_pin": None,
    }

    def visit(pin_group, direction):
        direction = pin_group["attributes"].get("direction", direction)
        for name in expand_pins(pin_group["name"]):
            cell["pins"][name] = direction
            if pin_group["attributes"].get("clock_gate_clock_pin") == "true":
                cell["gate_clock_pin"] = name
            for child in pin_group["groups"]:
                if child["kind"] == "internal_power":
                    cell["power"][name].append((child["attributes"].get("when", ""),
                                                scalar(child, "rise_power"),
                                                scalar(child, "fall_power")))
        return direction

    for child in group["groups"]:
        if child["kind"] == "pin":
            visit(child, None)
        elif child["kind"] == "bus":
            direction = child["attributes"].get("direction")
            members = [member for member in child["groups"] if member["kind"] == "pin"]
            for member in members:
                visit(member, direction)
    return cell


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1 or not re.search(r"^endmodule\s*$", text, re.M):
        fail(f"{path}: expected one flat module with its endmodule")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign"}
    for match in statement.finditer(text):
        cell, name, body = match[1], match[2].strip().lstrip("\\"), match[3]
        if cell in keywords:
            continue
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            fail(f"{path}: header {header} is not {TSV_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER) or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read activity {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse {line!r}")
        try:
            density, duty = float(match[2]), float(match[3])
        except ValueError:
            fail(f"{path}:{number}: activity is not a number: {line!r}")
        if density < 0 or not 0 <= duty <= 1:
            fail(f"{path}:{number}: activity out of range: {line!r}")
        activity[match[1].replace("\\", "")] = (density, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def trace_clocks(instances, library):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in library:
            continue
        for pin, net in pins.items():
            if library[cell]["pins"].get(pin) == "input":
                loads[net].append((name, pin))
    network = {}
    sinks = {}
    for root in CLOCK_PORTS:
        if root not in loads:
            fail(f"clock port {root} drives nothing in the netlist")
        frontier = [root]
        while frontier:
            following = []
            for net in frontier:
                for name, pin in loads[net]:
                    cell, pins = instances[name]
                    info = library[cell]
                    if info["memory"] or (info["sequential"] and not info["clock_gate"]):
                        sinks.setdefault(name, root)
                        continue
                    if info["clock_gate"] and pin != info["gate_clock_pin"]:
                        continue
                    outputs = [pins[out] for out, direction in info["pins"].items()
                               if direction == "output" and out in pins]
                    if name in network or not outputs:
                        continue
                    network[name] = root
                    following += outputs
            frontier = following
    return network, sinks


def unit_of(name, network):
    if name in network and "." not in name:
        return f"{network[name]} tree"
    if name.startswith("spare_"):
        return "spare cells"
    if "." in name:
        parts = name.split(".")
        return ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 1 else parts[0]
    if re.match(r"(input|output|port_diode_|scan_out_buffer_)", name):
        return "top level, port cells"
    if re.match(r"(fanout|load_slew|rebuffer|max_cap|max_length|hold|wire|split)\d", name):
        return "top level, repair buffers"
    return "top level, other"


def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def duty_of(expression, probability):
    tokens = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?|[!&|()^*+']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"unbalanced when {expression!r}")
            return value
        if token in ("0", "1"):
            return float(token)
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", token or ""):
            fail(f"cannot parse when {expression!r}")
        return probability(token)

    def conjunction():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value *= primary()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            other = conjunction()
            value = value + other - value * other
        return value

    value = disjunction()
    if position != len(tokens):
        fail(f"cannot parse when {expression!r}")
    return value


def energy_when(groups, condition):
    wanted = sorted(condition.replace(" ", "").split("&"))
    for when, rise, _ in groups:
        if sorted(when.replace(" ", "").split("&")) == wanted:
            return rise
    fail(f"no internal_power group when {condition}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power by instance")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--activity", required=True, help="the workload's activity.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="typical standard cell and macro libraries")
    parser.add_argument("--rtl", required=True, nargs="+", help="the SRAM wrappers")
    parser.add_argument("--table", required=True, help="power by group and unit, reStructuredText")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--macros", required=True, help="macro accounting, reStructuredText")
    parser.add_argument("--label", required=True, help="the layout's name in the titles, such as 'release 1.2'")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        figures = report["figures"]
        signoff = {key: float(figures[key]) for key in list(SIGNOFF_KEYS.values()) + ["power_mw", "leakage_power_mw"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {args.report}: {error!r}")

    library = {}
    for path in args.liberty:
        library.update(read_liberty(path))
    instances = read_netlist(args.netlist)
    power = read_instances(args.instances)
    activity = read_activity(args.activity)

    # every cell of the netlist must have its power
    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    if unknown:
        fail(f"cells without a library: {' '.join(unknown[:10])}")
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} instances of {args.netlist} have no power in {args.instances}, "
             f"first {missing[0]}")
    for name, (cell, _) in instances.items():
        if power[name]["cell"] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name]['cell']} in {args.instances}")
    extra = [name for name in power if name not in instances]
    extra_cells = collections.Counter(power[name]["cell"] for name in extra)
    extra_power = sum(power[name]["total"] for name in extra)

    network, sinks = trace_clocks(instances, library)
    rates = {}
    for root in CLOCK_PORTS:
        if root not in activity:
            fail(f"no activity for clock port {root}")
        rates[root] = activity[root][0] / 2

    # groups as sign-off splits them
    group_of = {}
    for name, row in power.items():
        info = library.get(row["cell"])
        if info is None:
            fail(f"{name}: cell {row['cell']} has no library")
        if info["memory"]:
            group_of[name] = "macros"
        elif name in network:
            group_of[name] = "clock network"
        elif info["sequential"]:
            group_of[name] = "registers"
        else:
            group_of[name] = "combinational"

    # registers that hold
    holding = {}
    for name, group in group_of.items():
        if group != "registers":
            continue
        if name not in sinks:
            fail(f"register {name} is not reached from {' or '.join(CLOCK_PORTS)}")
        cell, _ = instances[name]
        outputs = [pin for pin, direction in library[cell]["pins"].items() if direction == "output"]
        toggles = []
        for pin in outputs:
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            toggles.append(activity[key][0] / rates[sinks[name]])
        holding[name] = max(toggles) < HOLDING_LIMIT

    # sums
    totals = collections.defaultdict(lambda: collections.Counter())
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, row in power.items():
        group = group_of[name]
        unit = unit_of(name, network)
        for part in ("internal", "switching", "leakage", "total"):
            totals[group][part] += row[part] * 1e3
        totals[group]["cells"] += 1
        by_unit[unit][group] += row["total"] * 1e3
        by_unit[unit]["leakage"] += row["leakage"] * 1e3
        by_unit[unit]["total"] += row["total"] * 1e3
        by_unit[unit]["cells"] += 1
        if group == "registers":
            state = "holding" if holding[name] else "active"
            by_unit[unit][state] += row["total"] * 1e3
            by_unit[unit][f"{state} cells"] += 1
    grand = sum(totals[group]["total"] for group in GROUPS)
    leakage = sum(totals[group]["leakage"] for group in GROUPS)

    # reconcile with sign-off
    failures = []
    checks = [(group, totals[group]["total"], signoff[SIGNOFF_KEYS[group]]) for group in GROUPS]
    checks += [("all", grand, signoff["power_mw"]), ("leakage", leakage, signoff["leakage_power_mw"])]
    for label, mine, theirs in checks:
        if abs(mine - theirs) > TOLERANCE * abs(theirs):
            failures.append(f"{label} {mine:.3f} mW against sign-off's {theirs:.3f} mW")

    clock_cells = collections.Counter(instances[name][0] for name in network)
    gates = sum(count for cell, count in clock_cells.items() if library[cell]["clock_gate"])

    # power table
    group_rows = []
    for label, mine, theirs in checks[:4]:
        part = totals[label]
        group_rows.append([label, part["cells"], f"{part['internal']:.3f}", f"{part['switching']:.3f}",
                           f"{part['leakage']:.4f}", f"{mine:.3f}", f"{100 * mine / grand:.1f}",
                           f"{theirs:.3f}", f"{100 * (mine - theirs) / theirs:+.2f}"])
    group_rows.append(["all", sum(totals[group]["cells"] for group in GROUPS),
                       f"{sum(totals[g]['internal'] for g in GROUPS):.3f}",
                       f"{sum(totals[g]['switching'] for g in GROUPS):.3f}", f"{leakage:.4f}",
                       f"{grand:.3f}", "100.0", f"{signoff['power_mw']:.3f}",
                       f"{100 * (grand - signoff['power_mw']) / signoff['power_mw']:+.2f}"])

    units = sorted(by_unit, key=lambda unit: -by_unit[unit]["total"])
    unit_rows = []
    for unit in units:
        part = by_unit[unit]
        unit_rows.append([unit, part["cells"]] + [f"{part[group]:.3f}" for group in GROUPS]
                         + [f"{part['leakage']:.4f}", f"{part['total']:.3f}", f"{100 * part['total'] / grand:.1f}"])

    register_rows = []
    for unit in sorted(units, key=lambda unit: -by_unit[unit]["registers"]):
        part = by_unit[unit]
        if not part["holding cells"] + part["active cells"]:
            continue
        register_rows.append([unit, part["holding cells"], f"{part['holding']:.3f}", part["active cells"],
                              f"{part['active']:.3f}", f"{part['registers']:.3f}",
                              f"{100 * part['holding'] / part['registers']:.0f}" if part["registers"] else "0"])
    holding_power = sum(by_unit[unit]["holding"] for unit in units)
    holding_count = sum(by_unit[unit]["holding cells"] for unit in units)
    active_power = sum(by_unit[unit]["active"] for unit in units)
    active_count = sum(by_unit[unit]["active cells"] for unit in units)
    register_rows.append(["all", holding_count, f"{holding_power:.3f}", active_count, f"{active_power:.3f}",
                          f"{holding_power + active_power:.3f}",
                          f"{100 * holding_power / (holding_power + active_power):.0f}"])

    extra_text = ", ".join(f"{count} {cell}" for cell, count in extra_cells.most_common())
    text = f""".. generated by scripts/power_report.py

Power of {args.label} by group and unit
======================================

The figures are sign-off's power of the base at the typical corner on the
workload, taken instance by instance from its table and summed here. The
workload lasts {figures.get('workload_ns', 0) / 1e3:.1f} us with `clk` at {rates['clk'] / 1e6:.2f} MHz and `ring_clk` at
{rates['ring_clk'] / 1e6:.2f} MHz (the clock ports' activity).

Groups
------

Every instance falls in one group, tested in this order. Split this way,
the group totals equal sign-off's figures.

* Macros are the cells whose Liberty holds a `memory` group (the 14 SRAMs).
* The clock network holds every cell with an output on a clock net, traced
  in the netlist from the ports `clk` and `ring_clk` through buffers,
  inverters and the clock input of each clock gate ({len(network)} cells,
  {len(network) - gates} buffers and inverters and {gates} clock gates).
* Registers are the cells whose Liberty holds an `ff` or `latch` group
  (flip-flops and latches, spare flops included).
* Combinational is every other cell, repair, hold and port buffers, ties,
  antenna diodes and spare gates included.

Leakage is a part of each group's total and is also given in its own
column. The last two columns compare with sign-off's `{SIGNOFF_KEYS['clock network']}`,
`{SIGNOFF_KEYS['registers']}`, `{SIGNOFF_KEYS['combinational']}`, `{SIGNOFF_KEYS['macros']}`
and `power_mw`.

{rst_table(['group', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share %',
            'sign-off mW', 'difference %'], group_rows)}

The power table holds {len(extra)} physical cells that the netlist lacks
({extra_text}), which add {extra_power:.4f} mW to the combinational group.

Units
-----

A unit is the top-level instance that a cell sits in (`g_lane[0].u_lane`
for the lane of the generate loop). The buffers and inverters of each clock
tree form a unit of their own, as do the spare cells. The clock gates stay
in the unit that holds their wrapper. Cells that the flow added at the top
level are split into port cells (input and output buffers, port diodes and
scan-out buffers), repair buffers (fanout, slew, capacitance and hold
repair) and other cells (fillers, taps, antenna cells and the top-level
glue of synthesis).

{rst_table(['unit', 'cells'] + [f'{group} mW' for group in GROUPS] + ['leakage mW', 'total mW', 'share %'],
           unit_rows)}

Registers that hold
-------------------

A register holds when its output toggles in fewer than {HOLDING_LIMIT:.0%} of the cycles of
its own clock on the workload (output transitions a second over the clock
rate). These are the candidates for clock gating.

{rst_table(['unit', 'holding', 'holding mW', 'active', 'active mW', 'registers mW', 'holding share %'],
           register_rows)}
"""
    with open(args.table, "w") as handle:
        handle.write(text)

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells", "clock_mw", "registers_mw", "combinational_mw", "macros_mw",
                         "leakage_mw", "total_mw", "share_pct", "holding_registers", "holding_mw",
                         "active_registers", "active_mw"])
        for unit in units:
            part = by_unit[unit]
            writer.writerow([unit, part["cells"]] + [f"{part[group]:.6f}" for group in GROUPS]
                            + [f"{part['leakage']:.6f}", f"{part['total']:.6f}",
                               f"{100 * part['total'] / grand:.3f}", part["holding cells"],
                               f"{part['holding']:.6f}", part["active cells"], f"{part['active']:.6f}"])

    write_macros(args, instances, library, power, activity, rates, sinks, signoff)

    for label, mine, theirs in checks:
        print(f"{label}: {mine:.3f} mW, sign-off {theirs:.3f} mW")
    print(f"clock network {len(network)} cells ({gates} clock gates), "
          f"holding registers {holding_count} at {holding_power:.3f} mW, active {active_count} at {active_power:.3f} mW")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"wrote {args.table}, {args.csv} and {args.macros}")


def write_macros(args, instances, library, power, activity, rates, sinks, signoff):
    # REN and WEN come from MEN in the wrappers
    implied = {}
    for path in args.rtl:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for prefix in ("", "a_", "b_"):
            enable = re.search(rf"assign {prefix}enable = {prefix}men & ~scan_en;", text)
            write = re.search(rf"assign {prefix}write = {prefix}enable & {prefix}wen;", text)
            read = re.search(rf"assign {prefix}read = {prefix}enable & ~{prefix}wen;", text)
            port = re.findall(rf"\.(\w)_MEN\s*\({prefix}enable\).*?\.\1_WEN\s*\({prefix}write\)"
                              rf".*?\.\1_REN\s*\({prefix}read\)", text, re.S)
            if enable and write and read and port:
                for letter in port:
                    implied[(path, letter)] = True
    if not implied:
        fail(f"no wrapper in {' '.join(args.rtl)} drives MEN, WEN and REN from one enable")

    macros = sorted(name for name, (cell, _) in instances.items() if library[cell]["memory"])
    if len(macros) != 14:
        fail(f"{len(macros)} macros in the netlist, not 14")

    rows = []
    sums = collections.Counter()
    for name in macros:
        cell, pins = instances[name]
        info = library[cell]
        rate = rates[sinks.get(name, "clk")] if name in sinks else fail(f"{name} is not clocked")

        def probability(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key][1]

        clock_pins = [pin for pin in ("A_CLK", "B_CLK") if pin in info["pins"]]
        hand = 0.0
        independent = 0.0
        reads = writes = 0.0
        for clock in clock_pins:
            port = clock[0]
            if abs(rate * 2 - activity[f"{name}.{clock}"][0]) > 1e-3 * rate:
                fail(f"{name}.{clock} does not toggle at the rate of its clock")
            read_energy = energy_when(info["power"][clock], f"{port}_MEN & !{port}_WEN & {port}_REN")
            write_energy = energy_when(info["power"][clock], f"{port}_MEN & {port}_WEN & !{port}_REN")
            port_reads = rate * probability(f"{port}_REN")
            port_writes = rate * probability(f"{port}_WEN")
            reads += port_reads
            writes += port_writes
            hand += (port_reads * read_energy + port_writes * write_energy) * 1e-12
            for when, rise, fall in info["power"][clock]:
                independent += duty_of(when, probability) * (rise + fall) / 2 * 2 * rate * 1e-12

        # the timer's own sum over the other input pins, whose when
        # conditions are taken the same way
        others = 0.0
        for pin, groups in info["power"].items():
            if any(rise is None or fall is None for _, rise, fall in groups):
                fail(f"{cell} pin {pin} has an internal power table that is not scalar")
            if pin in clock_pins or info["pins"].get(pin) != "input":
                continue
            density = activity.get(f"{name}.{pin}", (None,))[0]
            if density is None:
                if pin in pins:
                    fail(f"no activity for {name}.{pin}")
                continue
            for when, rise, fall in groups:
                duty = duty_of(when, probability) if when else 1.0
                others += duty * (rise + fall) / 2 * density * 1e-12

        row = power[name]
        sums.update({"reads": reads, "writes": writes, "hand": hand * 1e3, "independent": independent * 1e3,
                     "others": others * 1e3, "internal": row["internal"] * 1e3, "total": row["total"] * 1e3})
        rows.append([name, cell.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""),
                     f"{reads / 1e6:.2f}", f"{writes / 1e6:.2f}", f"{hand * 1e3:.3f}",
                     f"{independent * 1e3:.3f}", f"{(independent + others) * 1e3:.3f}",
                     f"{row['internal'] * 1e3:.3f}", f"{row['total'] * 1e3:.3f}"])
    rows.append(["all 14", "", f"{sums['reads'] / 1e6:.2f}", f"{sums['writes'] / 1e6:.2f}",
                 f"{sums['hand']:.3f}", f"{sums['independent']:.3f}",
                 f"{sums['independent'] + sums['others']:.3f}", f"{sums['internal']:.3f}", f"{sums['total']:.3f}"])

    model = sums["independent"] + sums["others"]
    match = abs(model - sums["internal"]) <= TOLERANCE * sums["internal"] * 2
    energies = []
    for cell in sorted({instances[name][0] for name in macros}):
        groups = library[cell]["power"]["A_CLK"]
        energies.append([cell, f"{energy_when(groups, 'A_MEN & !A_WEN & A_REN'):.2f}",
                         f"{energy_when(groups, 'A_MEN & A_WEN & !A_REN'):.2f}"])

    sp = [name for name in macros if name.startswith("u_ingest_sp.")]
    sp_reads = {name: rates["clk"] * activity[f"{name}.A_REN"][1] for name in sp}
    sp_pos_reads = sum(value for name, value in sp_reads.items() if "_pos." in name)
    sp_hand = sum(float(row[4]) for row in rows if row[0] in sp)
    sp_signoff = sum(power[name]["total"] * 1e3 for name in sp)
    example = "u_ingest_sp.u_half0_pos.g_macro.u_macro"
    men, ren, wen = (activity[f"{example}.A_{pin}"][1] for pin in ("MEN", "REN", "WEN"))
    text = f""".. generated by scripts/power_report.py

Macro power of {args.label} by access
=====================================

The 14 SRAMs of the base are accounted here by hand from the workload's
activity and the kit's typical Liberty, and compared with sign-off's power
of each macro. Sign-off gives {signoff['macro_power_mw']:.3f} mW for all 14.

Accesses
--------

The wrappers drive the macro pins from one enable (`kdf_sram_1p` and
`kdf_sram_2p`): MEN is the request gated off in scan shift, WEN is MEN and
the write request, and REN is MEN and not the write request. REN therefore
implies MEN, WEN implies MEN, and REN and WEN are never high together. This
is read from the RTL, so a cycle with MEN and REN high and WEN low is a
cycle with REN high. The fraction of such cycles is the static probability
of REN, and the reads a second are that fraction times the clock rate
({rates['clk'] / 1e6:.2f} MHz, half the transition density of `clk` in the
activity). Writes are counted the same way from WEN. A cycle with MEN high
and both REN and WEN low cannot occur.

The energy of an access is the `rise_power` of the clock pin (A_CLK or
B_CLK) under the `when` condition of that access, from the kit's typical
libraries (units of pJ):

{rst_table(['macro', 'read pJ', 'write pJ'], energies)}

Per macro
---------

The hand figure is reads times the read energy plus writes times the write
energy, at the clock pins alone. The timer's figure at the clock pins sums
every `when` group of A_CLK and B_CLK, each weighted by the product of the
static probabilities of its pins as if they were independent, which is how
the static timer evaluates a `when` condition. The timer's figure for all
inputs adds the same sum over the address, data, mask and control pins,
weighted by their transition densities. Sign-off's internal and total
power are those of its table (total includes switching of the outputs and
leakage).

{rst_table(['macro', 'type', 'reads M/s', 'writes M/s', 'hand mW', 'timer, clock pins mW',
            'timer, all inputs mW', 'sign-off internal mW', 'sign-off total mW'], rows)}

Difference
----------

The hand figure for all 14 macros is {sums['hand']:.2f} mW, against sign-off's
{sums['total']:.2f} mW. Most of the difference is in the four
spectrometer buffers (`u_ingest_sp`), whose position and momentum macros
are read together in almost every cycle ({sp_pos_reads / 1e6:.1f} million reads a second
over both halves against a clock of {rates['clk'] / 1e6:.2f} MHz). They take {sp_hand:.2f} mW by hand
against {sp_signoff:.2f} mW in sign-off.

The independence model reproduces sign-off's internal power to within
{100 * abs(model - sums['internal']) / sums['internal']:.2f}% over all 14 macros ({model:.3f} mW against
{sums['internal']:.3f} mW){'' if match else ', which is outside 2%, so the model is not confirmed'}. The timer
weights the read energy of {example} by
P(MEN) P(REN) P(!WEN) = {men:.3f} x {ren:.3f} x {1 - wen:.3f} = {men * ren * (1 - wen):.3f}, while the
wrapper makes the read fraction exactly P(REN) = {ren:.3f}. Because REN implies
MEN, the product counts P(MEN) once too often and halves every read of a
buffer that is enabled about half the time. It also books small energies to
conditions that cannot occur (REN high with MEN low). The macros that are
enabled in few cycles (the upstream buffers and the FIFOs) lose the most,
because their accesses are weighted by their small P(MEN) a second time.
Sign-off's macro
group is therefore low by about the hand figure less the timer's figure at
the clock pins, {sums['hand'] - sums['independent']:.2f} mW on this workload.

Every connected macro pin has its own entry in the activity, which this
report checks, so the difference comes from the evaluation of correlated
pins and not from a pin without activity.
"""
    with open(args.macros, "w") as handle:
        handle.write(text)
    print(f"macros: hand {sums['hand']:.3f} mW at the clock pins, timer model {model:.3f} mW "
          f"({sums['independent']:.3f} at the clock pins), sign-off internal {sums['internal']:.3f} mW, "
          f"total {sums['total']:.3f} mW")
    if not match:
        fail(f"the independence model gives {model:.3f} mW against sign-off's {sums['internal']:.3f} mW")


if __name__ == "__main__":
    main()
