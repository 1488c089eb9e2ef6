#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import sys

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)
REPORT_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([v^]\s+)?(.*?)\s*$")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    with open(path) as channel:
        text = channel.read()
    tokens = [quoted or mark or word for quoted, mark, word in LIBERTY_TOKEN.findall(text)]
    tokens = [token for token in tokens if token]
    root = Group("", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            stack.pop()
            at += 1
            continue
        if at + 1 >= len(tokens):
            raise ValueError(f"{path}: the file ends after {name}")
        if tokens[at + 1] == ":":
            stack[-1].attributes[name] = tokens[at + 2].strip('"')
            at += 3
            if at < len(tokens) and tokens[at] == ";":
                at += 1
            continue
        if tokens[at + 1] != "(":
            raise ValueError(f"{path}: {tokens[at + 1]} after {name}")
        close = tokens.index(")", at)
        arguments = [token.strip('"') for token in tokens[at + 2:close] if token != ","]
        at = close + 1
        if at < len(tokens) and tokens[at] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            at += 1
        else:
            stack[-1].attributes.setdefault(name, arguments)
            if at < len(tokens) and tokens[at] == ";":
                at += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: a group is not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0], Group("", []))
        self.variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
        self.axes = []
        for n in (1, 2):
            index = group.attributes.get(f"index_{n}") or template.attributes.get(f"index_{n}")
            if index:
                self.axes.append(numbers(index[0]))
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def value(self, **inputs):
        point = [inputs[variable] for variable in self.variables[:len(self.axes)]]
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            low, high, share = interpolate(self.axes[0], point[0])
            return row[low] + share * (row[high] - row[low])
        low, high, share = interpolate(self.axes[0], point[0])
        left, right, across = interpolate(self.axes[1], point[1])
        near = self.rows[low][left] + across * (self.rows[low][right] - self.rows[low][left])
        far = self.rows[high][left] + across * (self.rows[high][right] - self.rows[high][left])
        return near + share * (far - near)


def timing_arcs(path):
    library = next(group for group in read_liberty(path).groups if group.kind == "library")
    templates = {group.arguments[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    arcs = {}
    capacitances = {}
    size, unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
    farads = float(size) * {"ff": 1e-15, "pf": 1e-12}[unit.lower()]

    def pins(group):
        for member in group.groups:
            if member.kind == "pin":
                yield member
            elif member.kind == "bus":
                yield from pins(member)

    for pin in pins(cells[0]):
        for edge in ("rise", "fall"):
            value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0"))
            capacitances[pin.arguments[0], edge] = float(value)
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            # the early times stand in the groups with an sdf_cond
            side = "min" if "sdf_cond" in timing.attributes else "max"
            key = (pin.arguments[0], timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
            for table in timing.groups:
                if "values" in table.attributes:
                    arcs[key + (side, table.kind)] = Table(table, templates)
    return arcs, capacitances, farads


class Path:
    def __init__(self, path):
        with open(path) as channel:
            text = channel.read()
        start = re.search(r"^Startpoint: (\S+)( \(input port)?", text, re.M)
        end = re.search(r"^Endpoint: (\S+)( \(output port)?", text, re.M)
        kind = re.search(r"^Path Type: (max|min)", text, re.M)
        if not (start and end and kind):
            raise ValueError(f"{path} holds no path")
        self.start, self.end, self.side = start[1], end[1], kind[1]
        self.input = bool(start[2])
        self.output = bool(end[2])
        launch, _, capture = text.partition("data arrival time")
        self.launch = self.lines(launch)
        self.capture = self.lines(capture.split("data required time")[0])
        self.arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", text)[1])

    @staticmethod
    def lines(text):
        found = []
        for line in text.splitlines():
            match = REPORT_LINE.match(line)
            if match:
                values = [float(value) for value in match[1].split()]
                if len(values) < 2:
                    continue
                found.append({"slew": values[0] if len(values) == 3 else None, "delay": values[-2],
                              "time": values[-1], "edge": (match[2] or "").strip(), "text": match[3]})
        return found

    @staticmethod
    def find(lines, pattern):
        for line in lines:
            if re.fullmatch(pattern, line["text"]):
                return line
        raise ValueError(f"no line {pattern}")

    def clock(self, lines):
        edge = self.find(lines, r"clock (\S+) \((rise|fall) edge\)")
        name, direction = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", edge["text"]).groups()
        return name, direction, self.find(lines, rf"{re.escape(name)} \(in\)")


EDGES = {"rise": "rising", "fall": "falling"}


def measure(path, view, loads, derates):
    """The port, the view's arc and the same figure from the sign-off timer's path, in ns.

    The models carry the block's derates in their input checks only, so an output arc is derated here as the chip
    top derates it. The load of an output arc counts the pin's own capacitance, which holds the block's wire.
    """
    arcs, pin_capacitances, farads = view
    if path.input:
        port_name = path.start
        clock, direction, clock_pin = path.clock(path.capture)
        port = path.find(path.launch, rf"{re.escape(port_name)} \(in\)")
        check = path.find(path.capture, r"library (setup|hold) time")
        register = [line for line in path.capture if line["text"].startswith(path.end + "/")]
        if not register:
            raise ValueError(f"the path from {port_name} ends at no register ({path.end})")
        data = path.arrival - port["time"]
        latency = register[-1]["time"] - clock_pin["time"]
        if path.side == "max":
            figure, kind = data - check["delay"] - latency, "setup"
        else:
            figure, kind = check["delay"] + latency - data, "hold"
        key = (port_name, clock, f"{kind}_{EDGES[direction]}", "max",
               "rise_constraint" if port["edge"] == "^" else "fall_constraint")
        inputs = {"related_pin_transition": clock_pin["slew"], "constrained_pin_transition": port["slew"]}
        derate = 1.0
    elif path.output:
        port_name = path.end
        clock, direction, clock_pin = path.clock(path.launch)
        port = path.find(path.launch, rf"{re.escape(port_name)} \(out\)")
        figure = path.arrival - clock_pin["time"]
        edge = "rise" if port["edge"] == "^" else "fall"
        key = (port_name, clock, f"{EDGES[direction]}_edge", path.side, f"cell_{edge}")
        load = loads[port_name] / farads + pin_capacitances.get((port_name, edge), 0.0)
        inputs = {"input_net_transition": clock_pin["slew"], "total_output_net_capacitance": load}
        derate = derates[path.side]
    else:
        raise ValueError(f"the path from {path.start} to {path.end} has no port at either end")
    if key not in arcs:
        raise ValueError(f"the view has no {key[2]} arc {key[4]} of {port_name} from {clock} ({path.side})")
    return port_name, arcs[key].value(**inputs) * derate, figure


def capacitances(path):
    names = {}
    totals = {}
    scale = None
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                totals[names.get(net, net)] = float(total) * scale
            elif line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif re.match(r"\*[A-Z_]+\s*$", line):
                section = line.strip()
            elif section == "*NAME_MAP" and line.startswith("*"):
                number, name = line.split(None, 1)
                names[number] = name.strip()
    if scale is None or not totals:
        raise ValueError(f"{path} holds no nets")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the corner's timing model")
    parser.add_argument("--paths", required=True, help="folder of the sign-off timer's reports")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--derates", type=float, nargs=2, metavar=("EARLY", "LATE"), required=True,
                        help="the chip top's derates of the block's output arcs")
    parser.add_argument("--spef", nargs=2, metavar=("VIEW", "SIGNOFF"), help="parasitics to compare net by net")
    parser.add_argument("--spef-tolerance", type=float, default=0.01, help="% of a net's capacitance")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    faults = []
    label = f"{arguments.label}: " if arguments.label else ""
    try:
        if arguments.spef:
            delivered, signed = (capacitances(path) for path in arguments.spef)
            if set(delivered) != set(signed):
                faults.append(f"{len(set(delivered) ^ set(signed))} nets are in one parasitics file only")
            worst = max(((abs(delivered[net] / signed[net] - 1) * 100, net) for net in set(delivered) & set(signed)
                         if signed[net] > 0), default=(0.0, ""))
            print(f"{label}{len(delivered)} nets, capacitance at most {worst[0]:.4f}% off the sign-off's ({worst[1]})")
            if worst[0] > arguments.spef_tolerance:
                net = worst[1]
                faults.append(f"net {net} has {delivered[net]:.6g} pF, sign-off {signed[net]:.6g} pF")

        model = timing_arcs(arguments.liberty)
        derates = dict(zip(("min", "max"), arguments.derates))
        with open(os.path.join(arguments.paths, "loads.txt")) as channel:
            loads = {name: float(value) for name, value in (line.split() for line in channel if line.strip())}
        with open(os.path.join(arguments.paths, "unannotated.txt")) as channel:
            for line in channel:
                driver, pins, ports = line.split()
                if int(pins) + int(ports) > 1:
                    faults.append(f"driver {driver} has loads and no parasitics")
        reports = sorted(name for name in os.listdir(arguments.paths)
                         if name.endswith(".rpt") and name != "annotation.rpt")
        if len(reports) != 14:
            faults.append(f"{len(reports)} path reports, not 14")
        print(f"{label}{'group':<14} {'side':<4} {'port':<18} {'view':>8} {'sign-off':>8} {'diff ps':>7}")
        for name in reports:
            group, side = name[:-4].rsplit("_", 1)
            port, view, signoff = measure(Path(os.path.join(arguments.paths, name)), model, loads, derates)
            difference = (view - signoff) * 1000
            print(f"{label}{group:<14} {side:<4} {port:<18} {view:8.4f} {signoff:8.4f} {difference:7.1f}")
            if abs(difference) > arguments.tolerance:
                faults.append(f"{group} {side} at {port}: the view gives {view:.4f} ns and sign-off {signoff:.4f} ns, "
                              f"{difference:+.1f} ps, over {arguments.tolerance:g}")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        faults.append(f"cannot compare: {error}")
    for fault in faults:
        print(f"{label}FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
