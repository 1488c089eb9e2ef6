#!/usr/bin/env python3

import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# the specification's floorplan and scan targets, which the flow's settings
# must carry
UTILIZATION = 52.0
ASPECT = (1.5, 1.7)
CHAINS = 16
MAX_CHAIN = 600
TOP_SIGNAL_LAYER = "Metal5"


def lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            macros[name] = (float(size.group(1)), float(size.group(2)), block)
    return macros


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units)
                     for x, y, count, step in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        for name, master, rest in re.findall(r"^\s+- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                x, y, orient = int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3)
            else:
                x, y, orient = None, None, None
            self.components[unescape(name)] = (master, x, y, orient)
        self.pins = {}
        for name, body in re.findall(r"^\s+- (\S+) \+ NET (.*?);", section(text, "PINS"), re.S | re.M):
            layers = re.findall(r"\+ LAYER (\w+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            position = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[name] = (layers, position)
        self.nets = {}
        for name, body in re.findall(r"^\s+- (\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
            self.nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", section(text, "SPECIALNETS")))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", section(text, "NETS")))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def layer_range(text):
    low, high = text.split("-")
    return METALS[METALS.index(low):METALS.index(high) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--ring-chains", type=int, required=True)
    parser.add_argument("--routing-layers", required=True)
    parser.add_argument("--top-routing-layer", required=True)
    parser.add_argument("--output-pocket", type=float, required=True)
    parser.add_argument("--tp-edge", choices=["east", "north"], default="east")
    args = parser.parse_args()

    masters = lef_macros(args.lef)
    failures = []

    def fail(text):
        failures.append(text)

    # settings
    allowed = METALS[:METALS.index(TOP_SIGNAL_LAYER) + 1]
    if not set(layer_range(args.routing_layers)) <= set(allowed) or args.top_routing_layer not in allowed:
        fail(f"routing layers {args.routing_layers} (top {args.top_routing_layer}) reach above {TOP_SIGNAL_LAYER}")
    if args.utilization != UTILIZATION or not 0 < args.tolerance <= 2:
        fail(f"the settings aim at {args.utilization}% within {args.tolerance}, not {UTILIZATION}% within 2")
    if args.chains != CHAINS or args.max_length > MAX_CHAIN:
        fail(f"the settings ask for {args.chains} chains of at most {args.max_length}, "
             f"not {CHAINS} of at most {MAX_CHAIN}")

    # utilization of the scan-inserted netlist, before the clock tree
    floorplan = Def(args.floorplan_def)
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, _, _, _) in floorplan.components.items():
        if master not in masters:
            fail(f"no LEF size for {master}")
            continue
        width, height, _ = masters[master]
        used += width * height
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.2f}% of a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if abs(utilization - args.utilization) > args.tolerance:
        fail(f"utilization {utilization:.2f}% is not within {args.tolerance} of {args.utilization}%")
    height = core[3] - core[1]
    width = core[2] - core[0]
    if not ASPECT[0] <= height / width <= ASPECT[1]:
        fail(f"core aspect {height / width:.2f} is not about 1.6 with the long side north-south")

    placed = Def(args.placed_def)
    die = placed.die
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # macros: orientation, east edge, halo
    macros = []
    cells = []
    for name, (master, x, y, orient) in placed.components.items():
        width, height, block = masters[master]
        if x is None:
            fail(f"{name} is not placed")
            continue
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if block:
            macros.append((name, box))
            if ORIENTATIONS.get(orient) not in ("R0", "MX"):
                fail(f"macro {name} is placed {ORIENTATIONS.get(orient, orient)}, not R0 or MX")
        else:
            cells.append((name, box))
    if len(macros) != 14:
        fail(f"{len(macros)} macros, not 14")
    rows = {}
    for name, box in macros:
        rows.setdefault(round(box[1], 2), []).append((name, box))
    for bottom, members in sorted(rows.items()):
        east = max(box[2] for _, box in members)
        # the northern output macro leaves the pocket east of it open
        short = args.output_pocket if any(name.startswith("u_out_fifo.u_ram1.") for name, _ in members) else 0.0
        if abs(core[2] - east - short) > 2.0:
            fail(f"macro row at y {bottom} ends {core[2] - east:.2f} um short of the east core edge, "
                 f"not {short:.2f}")
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if overlap(grow(box, args.halo - 0.01), other_box):
                fail(f"macros {name} and {other} are closer than the halo")
    keep_outs = [grow(box, args.halo - 0.01) for _, box in macros]
    intruders = [name for name, box in cells if any(overlap(box, keep_out) for keep_out in keep_outs)]
    if intruders:
        fail(f"{len(intruders)} cells lie in macro keep-outs, such as {', '.join(intruders[:5])}")

    # pins by interface and edge
    def side(position):
        x, y = position
        if x <= die[0] + 1:
            return "west"
        if x >= die[2] - 1:
            return "east"
        if y <= die[1] + 1:
            return "south"
        if y >= die[3] - 1:
            return "north"
        return "inside"

    corridor = min(box[0] for name, box in macros if name.startswith("u_ingest_sp.u_half0_"))
    output_box = [box for name, box in macros if name.startswith("u_out_fifo.u_ram1.")][0]
    if args.tp_edge == "east":
        output_rule = (r"tp_", "east", lambda x, y: y > output_box[1] - 150)
    else:
        output_rule = (r"tp_", "north", lambda x, y: x > max(die_width / 2, output_box[2]))
    rules = [
        (r"bt_", "west", lambda x, y: True),
        (r"sp_", "south", lambda x, y: x < corridor),
        output_rule,
        (r"ring_", "north", lambda x, y: x < output_box[0]),
        (r"(rst_n|scan_en|test_mode|scan_in|scan_out)", "west", lambda x, y: y < die_height / 4),
    ]
    for pin, (layers, position) in placed.pins.items():
        if pin in ("VDD", "VSS"):
            if set(layers) != {"TopMetal1"}:
                fail(f"supply pin {pin} is on {sorted(set(layers))}, not TopMetal1")
            continue
        if position is None:
            fail(f"pin {pin} is not placed")
            continue
        if not set(layers) <= set(allowed):
            fail(f"pin {pin} is on {layers}")
        x, y = position
        if pin == "clk":
            if x + y > 100:
                fail(f"clk is at ({x}, {y}), not at the southwest corner")
            continue
        for pattern, edge, where in rules:
            if re.match(pattern, pin):
                if side(position) != edge or not where(x, y):
                    fail(f"pin {pin} at ({x}, {y}) is off its place ({edge} edge)")
                break
        else:
            fail(f"pin {pin} belongs to no interface")

    # layers
    if "TopMetal2" in placed.special_layers | placed.signal_layers:
        fail("something is drawn on TopMetal2")
    above = placed.signal_layers - set(allowed)
    if above:
        fail(f"signal wires on {sorted(above)}")

    # scan chains
    chains = trace_chains(placed, args.chains, fail)
    lengths = {"clk": [], "ring_clk": []}
    for chain, members in chains.items():
        clocks = {clock_port(placed, inst) for inst in members}
        if len(clocks) != 1:
            fail(f"chain {chain} mixes the clocks {sorted(map(str, clocks))}")
            continue
        clock = clocks.pop()
        if clock not in lengths:
            fail(f"chain {chain} has flops of no clock port ({clock})")
            continue
        lengths[clock].append(len(members))
        if len(members) > args.max_length:
            fail(f"chain {chain} holds {len(members)} flops, over {args.max_length}")
        if re.search(r"u_\w*sync\w*\.", members[-1]):
            fail(f"chain {chain} ends on the synchronizer flop {members[-1]}")
        ring = chain >= args.chains - args.ring_chains
        if ring != (clock == "ring_clk"):
            fail(f"chain {chain} holds {clock} flops against the plan")
    for clock, found in lengths.items():
        if found and max(found) - min(found) > 1:
            fail(f"{clock} chains are not balanced: {min(found)} to {max(found)} flops")
    flops = sum(1 for master, _, _, _ in placed.components.values() if master.startswith("sg13g2_sdf"))
    stitched = sum(len(members) for members in chains.values())
    if stitched != flops:
        fail(f"the chains hold {stitched} of {flops} scan flops")

    # Spare flops are plain flops and on no chain. Any other plain flop has
    # escaped scan replacement.
    plain = sorted(name for name, (master, _, _, _) in placed.components.items()
                   if re.match(r"sg13g2_df", master))
    spare_flops = [name for name in plain if name.startswith("spare_g")]
    if len(plain) != len(spare_flops):
        fail(f"{len(plain) - len(spare_flops)} flops are not scan flops, such as "
             f"{sorted(set(plain) - set(spare_flops))[0]}")
    print(f"chains: clk {lengths['clk']}, ring_clk {lengths['ring_clk']}, "
          f"{len(spare_flops)} spare flops on no chain")

    # scan_en reaches every shift enable through a tree of buffers
    enables, tree = enable_tree(placed, "scan_en")
    wanted = {name for name, (master, _, _, _) in placed.components.items()
              if master.startswith("sg13g2_sdf") or master == "sg13g2_slgcp_1"}
    unreached = wanted - enables
    if unreached:
        fail(f"{len(unreached)} shift enables are off scan_en's tree, such as {sorted(unreached)[0]}")
    print(f"scan_en: {len(tree)} buffers and inverters drive {len(enables & wanted)} shift enables")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{len(failures)} floorplan checks failed")
        sys.exit(1)
    print("floorplan checks passed")


def core_box(design):
    if not design.rows:
        sys.exit("no rows in the DEF")
    left = min(x for x, _, _, _ in design.rows)
    bottom = min(y for _, y, _, _ in design.rows)
    right = max(x + count * step for x, _, count, step in design.rows)
    top = max(y for _, y, _, _ in design.rows) + 3.78
    return (left, bottom, right, top)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def trace_chains(design, count, fail):
    readers = {}
    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            readers.setdefault(net, []).append((inst, pin))
            if pin in ("Q", "X"):
                drivers[(inst, pin)] = net

    # loads of a net, seen through the buffers, delay cells and inverter
    # pairs that repair put on it
    def loads(net, inverted=False, depth=0):
        found = []
        for inst, pin in readers.get(net, []):
            master = design.components.get(inst, ("",))[0]
            kind = re.match(r"sg13g2_(buf|dlygate|inv)", master)
            if kind and pin == "A" and depth < 32:
                output = "Y" if kind.group(1) == "inv" else "X"
                found += loads(design_net(design, inst, output), inverted != (kind.group(1) == "inv"), depth + 1)
            elif not inverted:
                found.append((inst, pin))
        return found

    chains = {}
    for chain in range(count):
        net = f"scan_in[{chain}]"
        members = []
        while len(members) <= len(design.components):
            scan_inputs = [inst for inst, pin in loads(net) if pin == "SCD"]
            if len(scan_inputs) != 1:
                if scan_inputs:
                    fail(f"chain {chain} forks after {members[-1] if members else net}")
                break
            members.append(scan_inputs[0])
            net = drivers.get((scan_inputs[0], "Q"))
        port = f"scan_out[{chain}]"
        if not members or ("PIN", port) not in loads(net):
            fail(f"chain {chain} does not run from scan_in[{chain}] to {port}")
        chains[chain] = members
    return chains


def enable_tree(design, port):
    readers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            readers.setdefault(net, []).append((inst, pin))
    enables = set()
    tree = set()
    pending = [(port, False)]
    while pending:
        net, inverted = pending.pop()
        for inst, pin in readers.get(net, []):
            master = design.components.get(inst, ("",))[0]
            kind = re.match(r"sg13g2_(buf|inv)_", master)
            if kind and pin == "A" and inst not in tree:
                tree.add(inst)
                output = "X" if kind.group(1) == "buf" else "Y"
                pending.append((design_net(design, inst, output), inverted != (kind.group(1) == "inv")))
            elif pin == "SCE" and not inverted:
                enables.add(inst)
    return enables, tree


def clock_port(design, inst):
    net = design_net(design, inst, "CLK")
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        for other, pin in design.nets.get(net, []):
            if other == "PIN":
                return pin
        driver = None
        for other, pin in design.nets.get(net, []):
            if pin in ("X", "Y", "GCLK"):
                driver = (other, pin)
        if driver is None:
            return None
        master = design.components.get(driver[0], ("",))[0]
        if master == "sg13g2_slgcp_1":
            net = design_net(design, driver[0], "CLK")
        elif re.match(r"sg13g2_(buf|inv)_", master):
            net = design_net(design, driver[0], "A")
        else:
            return None
    return None


def design_net(design, inst, pin):
    if not hasattr(design, "pin_nets"):
        design.pin_nets = {}
        for net, connections in design.nets.items():
            for other, other_pin in connections:
                design.pin_nets[(other, other_pin)] = net
    return design.pin_nets.get((inst, pin))


if __name__ == "__main__":
    main()
