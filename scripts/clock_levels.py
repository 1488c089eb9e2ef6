#!/usr/bin/env python3

import argparse
import collections
import csv
import statistics
import sys

HEADER = ["kind", "name", "master", "level", "fanout", "net", "arrival_ns", "wire_um", "parent"]
SINK_KINDS = ("register", "spare", "macro")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_levels(path, timed):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    sinks = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != HEADER:
            fail(f"{path}: header is not {HEADER}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: cannot parse {fields}")
            row = dict(zip(HEADER, fields))
            try:
                row["level"] = int(row["level"])
                row["fanout"] = int(row["fanout"])
                if timed:
                    row["arrival_ns"] = float(row["arrival_ns"])
                    if not 0 < row["arrival_ns"] < 100:
                        raise ValueError(row["arrival_ns"])
                if row["kind"] == "cell" and not timed:
                    row["wire_um"] = float(row["wire_um"])
            except ValueError as error:
                fail(f"{path}:{number}: not a number ({error}) in {fields}")
            if row["kind"] == "cell":
                cells[row["name"]] = row
            else:
                sinks.append(row)
    if not cells or not sinks:
        fail(f"{path}: {len(cells)} clock cells and {len(sinks)} sinks")
    for row in list(cells.values()) + sinks:
        if row["parent"] not in cells and row["level"] != 1:
            fail(f"{path}: the parent {row['parent']} of {row['name']} is not in the tree")
        if row["kind"].endswith("/inverted"):
            fail(f"{path}: {row['name']} is clocked by the inverted clock")
    return cells, sinks


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                power[fields[0]] = float(fields[-1]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
    return power


def kind_of(master):
    if "_inv_" in master:
        return "inverter"
    if "_buf_" in master:
        return "buffer"
    return "gate"


def rst_table(headers, rows):
    text = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in text[1:]]
    return "\n".join(lines + [rule])


def listed(values):
    values = [str(value) for value in values]
    return values[0] if len(values) == 1 else ", ".join(values[:-1]) + " and " + values[-1]


def path_of(row, cells):
    chain = []
    parent = row["parent"]
    while parent in cells:
        chain.append(cells[parent])
        parent = cells[parent]["parent"]
    return chain


def depth_summary(cells, sinks):
    histogram = collections.defaultdict(collections.Counter)
    single = collections.defaultdict(list)
    depths = collections.defaultdict(list)
    for sink in sinks:
        if sink["kind"] not in SINK_KINDS:
            continue
        chain = path_of(sink, cells)
        depth = len(chain)
        if depth != sink["level"] - 1:
            fail(f"{sink['name']} is at level {sink['level']} with {depth} cells above it")
        histogram[sink["kind"]][depth] += 1
        depths[sink["kind"]].append(depth)
        single[sink["kind"]].append(sum(1 for cell in chain if cell["fanout"] == 1))
    return histogram, depths, single


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="levels timed at slow on sign-off's inputs")
    parser.add_argument("--fast", required=True, help="levels timed at fast on sign-off's inputs")
    parser.add_argument("--layout", required=True, help="levels of the routed database")
    parser.add_argument("--previous", required=True, help="levels of the routed database of the release before")
    parser.add_argument("--label", required=True, help="the layout's name, such as 'release 1.2'")
    parser.add_argument("--previous-label", required=True, help="the name of the release before")
    parser.add_argument("--instances", required=True, help="sign-off's power by instance")
    parser.add_argument("--macro-advance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slow_cells, slow_sinks = read_levels(args.slow, True)
    fast_cells, fast_sinks = read_levels(args.fast, True)
    layout_cells, layout_sinks = read_levels(args.layout, False)
    previous_cells, previous_sinks = read_levels(args.previous, False)
    power = read_power(args.instances)

    # one tree in every input
    shape = {name: (row["level"], row["master"], row["fanout"]) for name, row in slow_cells.items()}
    for label, cells in (("fast", fast_cells), ("layout", layout_cells)):
        other = {name: (row["level"], row["master"], row["fanout"]) for name, row in cells.items()}
        if other != shape:
            fail(f"the {label} tree differs from the slow tree in {len(set(other.items()) ^ set(shape.items()))} cells")
    if sorted(sink["name"] for sink in fast_sinks) != sorted(sink["name"] for sink in slow_sinks):
        fail("the fast and slow trees have different sinks")
    missing = [name for name in slow_cells if name not in power]
    if missing:
        fail(f"{len(missing)} clock cells have no power, first {missing[0]}")
    fast_arrival = {sink["name"]: sink["arrival_ns"] for sink in fast_sinks}

    # per level
    levels = collections.defaultdict(list)
    for name, row in slow_cells.items():
        levels[row["level"]].append(row)
    level_rows = []
    for level in sorted(levels):
        rows = levels[level]
        kinds = collections.Counter(kind_of(row["master"]) for row in rows)
        masters = collections.Counter(row["master"].replace("sg13g2_", "") for row in rows)
        fanouts = [row["fanout"] for row in rows]
        arrivals = [row["arrival_ns"] for row in rows]
        fast = [fast_cells[row["name"]]["arrival_ns"] for row in rows]
        level_rows.append([
            level, len(rows), kinds["buffer"], kinds["inverter"], kinds["gate"],
            " ".join(f"{master}:{count}" for master, count in sorted(masters.items())),
            f"{sum(layout_cells[row['name']]['wire_um'] for row in rows):.0f}",
            f"{statistics.mean(fanouts):.1f}", max(fanouts), sum(1 for value in fanouts if value == 1),
            f"{min(arrivals):.3f}", f"{max(arrivals):.3f}", f"{statistics.mean(fast):.3f}",
            f"{sum(power[row['name']] for row in rows):.3f}"])
    total_wire = sum(row["wire_um"] for row in layout_cells.values())
    total_power = sum(power[name] for name in slow_cells)
    single_total = sum(1 for row in slow_cells.values() if row["fanout"] == 1)
    level_rows.append(["all", len(slow_cells), sum(r[2] for r in level_rows), sum(r[3] for r in level_rows),
                       sum(r[4] for r in level_rows), "", f"{total_wire:.0f}",
                       f"{statistics.mean(row['fanout'] for row in slow_cells.values()):.1f}",
                       max(row["fanout"] for row in slow_cells.values()), single_total, "", "", "",
                       f"{total_power:.3f}"])

    # insertion over every sink
    timed = [sink for sink in slow_sinks if sink["kind"] in SINK_KINDS]
    others = [sink for sink in slow_sinks if sink["kind"] not in SINK_KINDS]
    slow_values = [sink["arrival_ns"] for sink in timed]
    fast_values = [fast_arrival[sink["name"]] for sink in timed]
    insertion_rows = []
    for kind in SINK_KINDS + ("all",):
        chosen = [sink for sink in timed if kind in (sink["kind"], "all")]
        slow = [sink["arrival_ns"] for sink in chosen]
        fast = [fast_arrival[sink["name"]] for sink in chosen]
        insertion_rows.append([kind, len(chosen), f"{min(slow):.3f}", f"{statistics.mean(slow):.3f}",
                               f"{max(slow):.3f}", f"{max(slow) - min(slow):.3f}", f"{min(fast):.3f}",
                               f"{statistics.mean(fast):.3f}", f"{max(fast):.3f}", f"{max(fast) - min(fast):.3f}"])

    # depth
    histogram, depths, single = depth_summary(slow_cells, slow_sinks)
    previous_histogram, previous_depths, previous_single = depth_summary(previous_cells, previous_sinks)
    all_depths = sorted({depth for kind in histogram for depth in histogram[kind]}
                        | {depth for kind in previous_histogram for depth in previous_histogram[kind]})
    depth_rows = []
    for depth in all_depths:
        depth_rows.append([depth] + [histogram[kind][depth] for kind in SINK_KINDS]
                          + [sum(previous_histogram[kind][depth] for kind in SINK_KINDS)])
    every = [depth for kind in SINK_KINDS for depth in depths[kind]]
    previous_every = [depth for kind in SINK_KINDS for depth in previous_depths[kind]]
    path_rows = []
    for kind in SINK_KINDS:
        path_rows.append([kind, len(depths[kind]), f"{statistics.mean(depths[kind]):.2f}", min(depths[kind]),
                          max(depths[kind]), f"{statistics.mean(single[kind]):.2f}",
                          f"{statistics.mean(depths[kind]) - statistics.mean(single[kind]):.2f}"])
    path_rows.append(["all", len(every), f"{statistics.mean(every):.2f}", min(every), max(every),
                      f"{statistics.mean([v for kind in SINK_KINDS for v in single[kind]]):.2f}",
                      f"{statistics.mean(every) - statistics.mean([v for kind in SINK_KINDS for v in single[kind]]):.2f}"])

    # chains of single-fanout cells and the leaves of the spare flops
    chains = 0
    longest = 0
    for name, row in slow_cells.items():
        parent = slow_cells.get(row["parent"])
        if row["fanout"] == 1 and not (parent and parent["fanout"] == 1):
            length = 1
            child = row
            while True:
                loads = [cell for cell in slow_cells.values() if cell["parent"] == child["name"]] \
                    if child["fanout"] == 1 else []
                if len(loads) != 1 or loads[0]["fanout"] != 1:
                    break
                child = loads[0]
                length += 1
            chains += 1
            longest = max(longest, length)
    leaf_kinds = collections.defaultdict(collections.Counter)
    for sink in timed:
        leaf_kinds[sink["parent"]][sink["kind"]] += 1
    spare_only = [leaf for leaf, kinds in leaf_kinds.items() if set(kinds) == {"spare"}]
    spare_shared = sum(kinds["spare"] for leaf, kinds in leaf_kinds.items() if len(kinds) > 1 and kinds["spare"])
    gated = sum(1 for sink in timed if any(kind_of(cell["master"]) == "gate" for cell in path_of(sink, slow_cells)))
    gated_spares = sum(1 for sink in timed if sink["kind"] == "spare"
                       and any(kind_of(cell["master"]) == "gate" for cell in path_of(sink, slow_cells)))
    gates = [row for row in slow_cells.values() if kind_of(row["master"]) == "gate"]

    straight = [level for level in sorted(levels) if len(levels[level]) > 1
                and sum(1 for row in levels[level] if row["fanout"] == 1) >= 0.75 * len(levels[level])]

    same_tree = ({name: (row["level"], row["master"]) for name, row in previous_cells.items()}
                 == {name: (row["level"], row["master"]) for name, row in layout_cells.items()})
    previous_wire = sum(row["wire_um"] for row in previous_cells.values())

    register_depth = statistics.mean(depths["register"])
    macro_depth = statistics.mean(depths["macro"])
    spare_depth = statistics.mean(depths["spare"])
    register_single = statistics.mean(single["register"])
    macro_single = statistics.mean(single["macro"])
    spare_single = statistics.mean(single["spare"])
    register_arrival = statistics.mean(s["arrival_ns"] for s in timed if s["kind"] == "register")
    macro_arrival = statistics.mean(s["arrival_ns"] for s in timed if s["kind"] == "macro")

    text = f""".. generated by scripts/clock_levels.py

Levels of the clk tree in {args.label}
=====================================

The `clk` tree of the base of {args.label} is traced from the port through
every buffer, inverter and clock gate to the register, spare flop and
macro clock pins. A cell's level is its distance in cells from the port,
and a sink's depth is the number of clock cells between the port and the
sink. The tree holds {len(slow_cells)} cells ({len(gates)} clock gates) and {len(timed)} sinks
({len(depths['register'])} registers, {len(depths['spare'])} spare flops and {len(depths['macro'])} macro clock pins of the
14 macros). Other loads on the tree's nets are left out of the sinks
({', '.join(f"{sink['name']} ({sink['master']})" for sink in others) or 'none'}).

Arrivals are those of the static timer on sign-off's inputs, the hand-off
netlist with the corner's SPEF and the flow platform's libraries, with the
constraints of mode `func`, propagated clocks and no derates. Wire lengths
are those of the routes in the router's final database, and power is
sign-off's at the typical corner on the workload.

Per level
---------

Fanout counts the input pins on the net that a cell drives. Arrivals are
at the cell outputs, for the edge launched by the rising edge at the port.

{rst_table(['level', 'cells', 'buffers', 'inverters', 'gates', 'masters', 'wire um', 'mean fanout',
            'max fanout', 'fanout 1', 'slow min ns', 'slow max ns', 'fast mean ns', 'power mW'], level_rows)}

Insertion
---------

{rst_table(['sinks', 'count', 'slow min ns', 'slow mean ns', 'slow max ns', 'slow skew ns', 'fast min ns',
            'fast mean ns', 'fast max ns', 'fast skew ns'], insertion_rows)}

The mean `clk` insertion over all {len(timed)} sinks is {statistics.mean(slow_values):.3f} ns at slow and
{statistics.mean(fast_values):.3f} ns at fast. The second base must keep both within 0.1 ns.

Depth
-----

{rst_table(['depth', 'registers', 'spare flops', 'macro pins', f'{args.previous_label}, all'], depth_rows)}

{rst_table(['sinks', 'count', 'mean depth', 'min', 'max', 'mean fanout-1 cells on path',
            'mean branching cells on path'], path_rows)}

The mean depth is {statistics.mean(every):.2f} cells. Of the {len(slow_cells)} cells, {single_total} drive a
single load. They form {chains} chains (a chain is a run of cells of fanout 1,
the longest {longest} cells), and an average path to a register passes
{register_single:.1f} of them, so only {register_depth - register_single:.1f} cells on a path to a
register split the clock. In levels {listed(straight)}, at least three quarters of
the cells have fanout 1 ({sum(len(levels[level]) for level in straight)} cells), so the branches of the trunk
run there through one buffer or inverter a level without splitting.

The macro clock pins were asked to be {args.macro_advance:.2f} ns early, and the builder
took that latency as skew to build. The macros sit at a mean depth of
{macro_depth:.2f} against {register_depth:.2f} for the registers, so the builder put
{register_depth - macro_depth:.2f} more levels on the paths to the flops than on those to the macros.
The macro pins are reached {register_arrival - macro_arrival:.3f} ns ahead of the mean register at slow,
about {(register_arrival - macro_arrival) / (register_arrival / register_depth):.1f} levels at the mean delay of a level. The macro paths
carry {macro_single:.2f} cells of fanout 1 against {register_single:.2f} on the register paths, so the
macros hang from their own branches that split little.

The spare flops sit at a mean depth of {spare_depth:.2f} with {spare_single:.2f} cells of fanout 1 on
their paths. {f"{len(spare_only)} leaf cells drive" if spare_only else "No leaf cell drives"} spare flops alone, and {spare_shared} spare flops
share a leaf with registers. {gated} sinks hang below a clock gate, and
{gated_spares} of them are spare flops.

{args.previous_label.capitalize()}
-----------

The routed database of {args.previous_label} holds {'the same tree, cell for cell and level for level' if same_tree else 'a different tree'}
({len(previous_cells)} cells, {len(previous_every)} sinks, mean depth {statistics.mean(previous_every):.2f}, wire
{previous_wire:.0f} um against {total_wire:.0f} um in {args.label}). Its depths are in the last
column of the histogram.
"""
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"clk tree: {len(slow_cells)} cells, {len(timed)} sinks, mean depth {statistics.mean(every):.2f}, "
          f"{single_total} cells of fanout 1 in {chains} chains")
    print(f"clk insertion slow {min(slow_values):.3f} to {max(slow_values):.3f} ns, mean {statistics.mean(slow_values):.3f}, "
          f"skew {max(slow_values) - min(slow_values):.3f}; fast {min(fast_values):.3f} to {max(fast_values):.3f} ns, "
          f"mean {statistics.mean(fast_values):.3f}")
    print(f"depth registers {register_depth:.2f}, spare flops {spare_depth:.2f}, macros {macro_depth:.2f}; "
          f"{args.previous_label} same tree: {same_tree}, mean depth {statistics.mean(previous_every):.2f}")
    print(f"clock cell power {total_power:.3f} mW, wire {total_wire:.0f} um; wrote {args.out}")


if __name__ == "__main__":
    main()
