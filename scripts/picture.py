#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("g_lane*/u_lane", r"g_lane\[\d+\]", 0x9ecae1),
    ("u_kin", r"u_kin", 0xfdae6b),
    ("u_ingest_bt", r"u_ingest_bt", 0xa1d99b),
    ("u_ingest_sp", r"u_ingest_sp", 0xb39ddb),
    ("u_sched", r"u_sched", 0xfdd835),
    ("u_bcast", r"u_bcast", 0xf48fb1),
    ("u_merge", r"u_merge", 0x4dd0e1),
    ("u_cand_fifo", r"u_cand_fifo", 0xc0ca33),
    ("u_out_fifo", r"u_out_fifo", 0xbc8f6f),
    ("u_ring", r"u_ring", 0x9575cd),
    ("u_cfg_cdc", r"u_cfg_cdc", 0x26a69a),
]
OTHER_LABEL = "clock tree, repair, other"
SPARE_LABEL = "spare cell groups"
SPARE_COLOR = 0xd32f2f
OTHER_COLOR = 0xd0d0d0

MACRO_GROUPS = [
    ("D", r"u_ingest_sp\.u_half(\d+)_", "u_ingest_sp"),
    ("U", r"u_ingest_bt\.u_half(\d+)_", "u_ingest_bt"),
    ("C", r"u_cand_fifo\.u_ram(\d+)\.", "u_cand_fifo"),
    ("O", r"u_out_fifo\.u_ram(\d+)\.", "u_out_fifo"),
]
MACRO_FILL = 0xf4f4f4
MACRO_FRAME = 0x303030

PIN_GROUPS = [
    ("bt_*", r"bt_", 0x1f4e9c),
    ("sp_*", r"sp_", 0x2e7d32),
    ("tp_*", r"tp_", 0xe65100),
    ("ring_*", r"ring_", 0x7b1fa2),
    ("clk", r"clk$", 0xc00000),
    ("scan, test, reset", r"(scan_|test_mode$|rst_n$)", 0x000000),
]

CLOCK_COLOR = 0xc00000
DIE_COLOR = 0x606060
TEXT_COLOR = "#202020"

# legend, in pixels of the viewer's bitmap font
CHARACTER_WIDTH = 8
ROW_HEIGHT = 12
SWATCH_SPACE = 14
LEGEND_CHARACTERS = 18
MARGIN = 8

# unit areas
BINS_ACROSS = 120
BIN_FILL = 0.04

ROTATED = {"E", "W", "FE", "FW"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    sys.exit("picture: " + message)


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def section(text, keyword):
    start = re.search(r"^%s\b.*;\s*$" % keyword, text, re.M)
    if not start:
        return ""
    end = text.find("\nEND %s" % keyword, start.end())
    return text[start.end():end]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail("%s has no units or no DIEAREA" % path)
    units = float(units.group(1))
    die = db.DBox(*(int(value) / units for value in die.groups()))

    components = {}
    place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = place.search(statement)
        if found:
            x, y, orient = found.groups()
            components[words[1]] = (words[2], int(x) / units, int(y) / units, orient)

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or re.search(r"\+\s*SPECIAL", statement):
            continue
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        found = place.search(statement)
        if net and found:
            pins[unescape(words[1])] = (net.group(1), int(found.group(1)) / units,
                                       int(found.group(2)) / units)

    # wires are kept for clock nets only
    nets = {}
    for statement in section(text, "NETS").split(";"):
        head, plus, rest = statement.partition("+")
        words = TOKEN.findall(head)
        if len(words) < 2 or words[0] != "-":
            continue
        connections = [(words[index + 1], words[index + 2])
                       for index in range(2, len(words) - 2) if words[index] == "("]
        clock = re.search(r"\+\s*USE\s+CLOCK", statement) is not None
        nets[words[1]] = {"connections": connections, "clock": clock,
                          "wires": read_wires(plus + rest, units) if clock else []}
    return die, components, pins, nets


def read_wires(text, units):
    wires = []
    points = []
    routing = False
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            wires.append(points)
            points = []
            index += 2
        elif not routing:
            index += 1
        elif token == "NEW":
            wires.append(points)
            points = []
            index += 2
        elif token in ("RECT", "VIRTUAL"):
            wires.append(points)
            points = []
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            previous = points[-1] if points else (0.0, 0.0)
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            points.append((x, y))
            index = close + 1
        else:
            index += 1
    wires.append(points)
    return [wire for wire in wires if len(wire) > 1]


def cell_box(macros, master, x, y, orient):
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def clock_trunk(nets, macros, components, root, most_nets):
    driven = {}
    for name, net in nets.items():
        if not net["clock"]:
            continue
        for instance, pin in net["connections"]:
            master = components.get(instance, (None,))[0]
            if master in macros and pin in macros[master]["outputs"]:
                driven.setdefault(instance, []).append(name)

    # Levels are taken from the port down until one of them reaches a
    # register or macro, or the trunk would hold more than most_nets.
    trunk = []
    level = [root]
    while level and (not trunk or len(trunk) + len(level) <= most_nets):
        trunk += level
        following = []
        for name in level:
            for instance, pin in nets[name]["connections"]:
                master = components.get(instance, (None,))[0]
                if master not in macros or pin in macros[master]["outputs"]:
                    continue
                if instance not in driven:
                    return trunk
                following += [output for output in driven[instance] if output not in trunk]
        level = following
    return trunk


def group_labels(labels):
    labels = sorted(set(labels), key=lambda label: int(label[1:]))
    numbers = [int(label[1:]) for label in labels]
    if len(labels) > 2 and numbers == list(range(numbers[0], numbers[0] + len(numbers))):
        return "%s-%s" % (labels[0], labels[-1])
    return ",".join(labels)


def wrap(line, characters):
    lines = [""]
    for part in re.split(r"(?<=[/ ])", line):
        if lines[-1] and len(lines[-1]) + len(part.rstrip()) > characters:
            lines[-1] = lines[-1].rstrip()
            lines.append("")
        lines[-1] += part
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=420)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--trunk-nets", type=int, default=20)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--run")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    die, components, pins, nets = read_def(args.def_file)

    # macros and cells by unit
    blocks = []
    cells = []
    spares = {}
    unit_patterns = [re.compile(pattern + r"$") for _, pattern, _ in UNITS]
    for name, (master, x, y, orient) in components.items():
        if master not in macros:
            fail("%s has no LEF view" % master)
        kind = macros[master]["class"]
        name = unescape(name)
        if kind.startswith("BLOCK"):
            blocks.append((name, cell_box(macros, master, x, y, orient)))
        elif "SPACER" not in kind:
            spare = re.match(r"spare_g(\d+)_", name)
            if spare:
                spares.setdefault(spare.group(1), []).append(cell_box(macros, master, x, y, orient))
                continue
            unit = len(UNITS)
            if "." in name:
                prefix = name.split(".")[0]
                unit = next((index for index, pattern in enumerate(unit_patterns)
                             if pattern.match(prefix)), unit)
            cells.append((unit, cell_box(macros, master, x, y, orient)))

    if not blocks:
        fail("no macros in %s" % args.def_file)
    found_units = {unit for unit, _ in cells}
    for index, (label, _, _) in enumerate(UNITS + [(OTHER_LABEL, None, None)]):
        if index not in found_units:
            fail("no cells of %s in %s" % (label, args.def_file))

    macro_labels = []
    for name, box in blocks:
        for letter, pattern, _ in MACRO_GROUPS:
            found = re.match(pattern, name)
            if found:
                macro_labels.append((letter + found.group(1), box))
                break
        else:
            fail("macro %s belongs to no group" % name)

    # clock trunk
    if args.clock_port not in pins:
        fail("no pin %s in %s" % (args.clock_port, args.def_file))
    clock_net = pins[args.clock_port][0]
    if clock_net not in nets or len(nets[clock_net]["connections"]) < 2:
        fail("no clock net on pin %s in %s" % (args.clock_port, args.def_file))
    trunk_nets = clock_trunk(nets, macros, components, clock_net, args.trunk_nets)
    trunk = [wire for name in trunk_nets for wire in nets[name]["wires"]]
    if not trunk and args.routed:
        fail("the clock net %s carries no wires in %s" % (clock_net, args.def_file))
    if trunk:
        print("picture: clock trunk of %d nets, %s to %s"
              % (len(trunk_nets), unescape(trunk_nets[0]), unescape(trunk_nets[-1])))
    else:
        print("picture: the clock net %s is not routed, so no trunk is drawn" % clock_net)

    pin_marks = [[] for _ in PIN_GROUPS]
    for name, (_, x, y) in pins.items():
        group = next((index for index, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, name)),
                     None)
        if group is None:
            fail("pin %s belongs to no group" % name)
        pin_marks[group].append(db.DPoint(x, y))
    for (label, _, _), marks in zip(PIN_GROUPS, pin_marks):
        if not marks:
            fail("no %s pins in %s" % (label, args.def_file))

    # legend, whose width sets the scale
    legend = [(label, color, "box") for label, _, color in UNITS]
    legend.append((OTHER_LABEL, OTHER_COLOR, "box"))
    if spares:
        legend.append((SPARE_LABEL, SPARE_COLOR, "box"))
    legend.append(None)
    for letter, _, unit in MACRO_GROUPS:
        labels = [label for label, _ in macro_labels if label.startswith(letter)]
        if labels:
            legend.append(("%s %s" % (group_labels(labels), unit), MACRO_FILL, "macro"))
    if trunk:
        legend.append(("clk trunk", CLOCK_COLOR, "line"))
    legend.append(None)
    legend += [(label, color, "pin") for label, _, color in PIN_GROUPS]
    legend = [entry and (wrap(entry[0], LEGEND_CHARACTERS),) + entry[1:] for entry in legend]
    footer = wrap(args.run, LEGEND_CHARACTERS) if args.run else []

    longest = max(len(line) for entry in legend if entry for line in entry[0])
    legend_width = SWATCH_SPACE + CHARACTER_WIDTH * longest + 6
    scale = die.width() / (args.width - 2 * MARGIN - legend_width)
    height = int(round(die.height() / scale)) + 2 * MARGIN
    frame = db.DBox(die.left - MARGIN * scale, die.bottom - MARGIN * scale,
                    die.left + (args.width - MARGIN) * scale, die.top + MARGIN * scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    def layer(color, frame_color=None, fill=True, width=1):
        index = layout.layer(len(styles), 0)
        styles.append((index, color, color if frame_color is None else frame_color, fill, width))
        return top.shapes(index)

    # Each bin goes to the unit with most cell area in it, and the areas are
    # closed by one bin, so that the spread of placement reads as one block.
    bin_size = die.width() / BINS_ACROSS
    area = {}
    for unit, box in cells:
        center = box.center()
        key = (int((center.x - die.left) / bin_size), int((center.y - die.bottom) / bin_size))
        counts = area.setdefault(key, [0.0] * (len(UNITS) + 1))
        counts[unit] += box.area()
    regions = [db.Region() for _ in range(len(UNITS) + 1)]
    for (column, row), counts in area.items():
        if sum(counts) < BIN_FILL * bin_size * bin_size:
            continue
        unit = max(range(len(counts)), key=counts.__getitem__)
        x = die.left + column * bin_size
        y = die.bottom + row * bin_size
        regions[unit].insert(db.Box.from_dbox(db.DBox(x, y, x + bin_size, y + bin_size) * (1 / layout.dbu)))
    closing = int(bin_size / layout.dbu)
    for region, color in zip(regions, [color for _, _, color in UNITS] + [OTHER_COLOR]):
        region = region.sized(closing).sized(-closing)
        layer(color).insert(region.with_area(3 * closing * closing, None, False))

    # spare groups on top, each as the box round its cells
    for boxes in spares.values():
        group = boxes[0]
        for box in boxes[1:]:
            group = group + box
        layer(SPARE_COLOR).insert(group)

    layer(DIE_COLOR, fill=False).insert(die)

    macro_shapes = layer(MACRO_FILL, MACRO_FRAME)
    for _, box in blocks:
        macro_shapes.insert(box)

    clock_shapes = layer(CLOCK_COLOR)
    for wire in trunk:
        clock_shapes.insert(db.DPath([db.DPoint(x, y) for x, y in wire], scale))

    mark = 2 * scale
    for (_, _, color), marks in zip(PIN_GROUPS, pin_marks):
        shapes = layer(color)
        for point in marks:
            shapes.insert(db.DBox(point.x - mark, point.y - mark, point.x + mark, point.y + mark))

    # a frame width of zero leaves out the mark at each text origin
    text_shapes = layer(0x000000, fill=False, width=0)

    def text(label, x, y, center=False):
        shape = db.DText(label, db.DTrans(db.DVector(x, y)))
        shape.valign = db.VAlign.VAlignCenter
        if center:
            shape.halign = db.HAlign.HAlignCenter
        text_shapes.insert(shape)

    for label, box in macro_labels:
        text(label, box.center().x, box.center().y, center=True)

    # legend
    left = frame.right - legend_width * scale
    y = die.top - 5 * scale
    for entry in legend:
        if entry is None:
            y -= 6 * scale
            continue
        lines, color, kind = entry
        if kind == "line":
            swatch = db.DBox(left, y - 0.75 * scale, left + 10 * scale, y + 0.75 * scale)
        elif kind == "pin":
            swatch = db.DBox(left + 3 * scale, y - 2 * scale, left + 7 * scale, y + 2 * scale)
        else:
            swatch = db.DBox(left, y - 4 * scale, left + 10 * scale, y + 4 * scale)
        layer(color, MACRO_FRAME if kind == "macro" else None).insert(swatch)
        for line in lines:
            text(line, left + SWATCH_SPACE * scale, y)
            y -= ROW_HEIGHT * scale
    y = die.bottom + (ROW_HEIGHT * (len(footer) - 1) + 4) * scale
    for line in footer:
        text(line, left, y)
        y -= ROW_HEIGHT * scale

    # draw, later layers on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", TEXT_COLOR)
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, color, frame_color, fill, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % layout.get_info(index).layer
        properties.fill_color = color
        properties.frame_color = frame_color
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.update_content()
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, frame, False)
    print("picture: %d macros, %d cells, %d pins, %d by %d pixels in %s"
          % (len(blocks), len(cells), sum(len(marks) for marks in pin_marks), args.width, height, args.png))


if __name__ == "__main__":
    main()
