#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
NAME_PROPERTY = 1
SHAPE_FLAGS = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
SUMMARY_LIMIT = 20
REPORT_LOCATIONS = 20
SUMMARY_LOCATIONS = 3


class Undecided(Exception):
    pass


def kit_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Undecided(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise Undecided(f"no layer names in {path}")
    return names


def allowed_layers(words, names):
    allowed = set()
    for word in words:
        found = {key for key, name in names.items() if word in (name, name.split(".")[0])}
        if not found:
            raise Undecided(f"--allow {word} is no layer of the kit")
        allowed |= found
    return allowed


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Undecided(f"cannot read {path}: {error}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if top_name not in tops:
        raise Undecided(f"{path} has no top cell {top_name} (top cells: {' '.join(tops) or 'none'})")
    if len(tops) > 1:
        raise Undecided(f"{path} has more top cells than {top_name}: {' '.join(tops)}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.is_named() and (info.layer, info.datatype) not in layers:
            layers[(info.layer, info.datatype)] = index
        else:
            raise Undecided(f"{path} holds layer {info} twice or without a number")
    return layout, layout.cell(top_name), layers


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), instance.na, str(instance.b), instance.nb)
    return key


def place(layout, key):
    trans = db.ICplxTrans.from_s(key[1])
    text = f"{trans.disp.x * layout.dbu:.3f},{trans.disp.y * layout.dbu:.3f}"
    if trans.angle or trans.is_mirror() or abs(trans.mag - 1) > 1e-9:
        text += f" {key[1].split(' ')[0]}"
    if len(key) > 2:
        text += f" array {key[3]}x{key[5]}"
    return text


def top_instances(path, top):
    named = {}
    unnamed = Counter()
    for instance in top.each_inst():
        key = instance_key(instance)
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[key] += 1
        elif str(name) in named:
            raise Undecided(f"{path} names two instances {name}")
        else:
            named[str(name)] = key
    return named, unnamed


def cell_content(cell, layers):
    shapes = {}
    texts = {}
    for key, index in layers.items():
        if cell.shapes(index).is_empty():
            continue
        shapes[key] = db.Region(cell.shapes(index))
        found = Counter((shape.text.string, str(shape.text.trans))
                        for shape in cell.shapes(index).each(db.Shapes.STexts))
        if found:
            texts[key] = found
    children = Counter(instance_key(instance) for instance in cell.each_inst())
    return shapes, texts, children


def compare_cells(old, new):
    """Returns the cells that differ, with the layers on which they differ,
    and the cells of both files whose whole tree is the same."""
    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    old_cells = {cell.name: cell for cell in old_layout.each_cell() if cell.cell_index() != old_top.cell_index()}
    new_cells = {cell.name: cell for cell in new_layout.each_cell() if cell.cell_index() != new_top.cell_index()}
    changes = []
    own_same = {}
    for name in sorted(old_cells.keys() & new_cells.keys()):
        old_shapes, old_texts, old_children = cell_content(old_cells[name], old_layers)
        new_shapes, new_texts, new_children = cell_content(new_cells[name], new_layers)
        layers = set()
        for key in old_shapes.keys() | new_shapes.keys():
            if not (old_shapes.get(key, db.Region()) ^ new_shapes.get(key, db.Region())).is_empty():
                layers.add(key)
        for key in old_texts.keys() | new_texts.keys():
            if old_texts.get(key) != new_texts.get(key):
                layers.add(key)
        placements = old_children != new_children
        own_same[name] = not layers and not placements
        if layers or placements:
            changes.append(("changed", name, layers, placements))
    for name in sorted(old_cells.keys() - new_cells.keys()):
        changes.append(("removed", name, carried_layers(old_cells[name], old_layers), False))
    for name in sorted(new_cells.keys() - old_cells.keys()):
        changes.append(("added", name, carried_layers(new_cells[name], new_layers), False))

    same = set()
    for name in own_same:
        cell = old_cells[name]
        below = [old_layout.cell(index).name for index in cell.called_cells()]
        if own_same[name] and all(own_same.get(child, False) for child in below):
            same.add(name)
    return changes, same


def carried_layers(cell, layers):
    return {key for key, index in layers.items() if not cell.bbox(index).empty()}


def differing_part(layout, top, unnamed_common, common_names, same):
    """Builds a cell with the top's own shapes and every instance that has
    no identical twin in the other file."""
    part = layout.create_cell(f"{top.name}$differing")
    for index in layout.layer_indexes():
        part.shapes(index).insert(top.shapes(index))
    left = Counter(unnamed_common)
    for instance in top.each_inst():
        key = instance_key(instance)
        name = instance.property(NAME_PROPERTY)
        if key[0] in same:
            if name is not None and str(name) in common_names:
                continue
            if name is None and left[key] > 0:
                left[key] -= 1
                continue
        part.insert(instance.cell_inst)
    return part


def flat_texts(layout, cell, index):
    iterator = db.RecursiveShapeIterator(layout, cell, index)
    iterator.shape_flags = db.Shapes.STexts
    found = Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def flat_region(layout, cell, index, region):
    iterator = db.RecursiveShapeIterator(layout, cell, index, region)
    iterator.shape_flags = SHAPE_FLAGS
    return db.Region(iterator)


def compare_layer(old, new, key, old_part, new_part):
    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    result = db.Region()
    old_index = old_layers.get(key)
    new_index = new_layers.get(key)
    old_part_region = db.Region(old_part.begin_shapes_rec(old_index)) if old_index is not None else db.Region()
    new_part_region = db.Region(new_part.begin_shapes_rec(new_index)) if new_index is not None else db.Region()
    differing = old_part_region ^ new_part_region

    # The differing parts are XORed again in full, with the shapes of the
    # identical instances below them, so that a change that is covered by a
    # standard cell or a via does not count.
    if not differing.is_empty():
        window = db.Region()
        for polygon in differing.each():
            window.insert(polygon.bbox().enlarged(1, 1))
        window.merge()
        old_flat = flat_region(old_layout, old_top, old_index, window) if old_index is not None else db.Region()
        new_flat = flat_region(new_layout, new_top, new_index, window) if new_index is not None else db.Region()
        result = (old_flat ^ new_flat) & differing

    old_texts = flat_texts(old_layout, old_part, old_index) if old_index is not None else Counter()
    new_texts = flat_texts(new_layout, new_part, new_index) if new_index is not None else Counter()
    return result, old_texts - new_texts, new_texts - old_texts


def um_box(box, dbu):
    if box.empty():
        return "-"
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS of record")
    parser.add_argument("changed", help="GDS that must differ from it on the allowed layers only")
    parser.add_argument("--top", default="kdf")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="kit layer names (Metal2 covers every datatype of it, Metal2.pin only that one)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-properties", help="the kit's .lyp, by default from PDK_ROOT")
    args = parser.parse_args()

    start_time = time.time()
    report = []
    summary = []
    failures = []

    def fail(message):
        failures.append(message)
        report.append(f"FAIL {message}")

    try:
        lyp = args.layer_properties
        if lyp is None:
            if not os.environ.get("PDK_ROOT"):
                raise Undecided("PDK_ROOT is not set and no --layer-properties given")
            lyp = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS)
        names = kit_layer_names(lyp)
        allowed = allowed_layers(args.allow, names)
        old = read_layout(args.start, args.top)
        new = read_layout(args.changed, args.top)
        old_layout, old_top, old_layers = old
        new_layout, new_top, new_layers = new
        dbu = old_layout.dbu
        if abs(new_layout.dbu - dbu) > 1e-12:
            raise Undecided(f"database units differ: {dbu} and {new_layout.dbu} um")
        keys = sorted(old_layers.keys() | new_layers.keys())
        unnamed_layers = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unnamed_layers:
            raise Undecided(f"layers without a name in {lyp}: {' '.join(unnamed_layers)}")

        def name_of(key):
            return names[key]

        def layer_list(layer_keys):
            return " ".join(name_of(key) for key in sorted(layer_keys)) or "no layer"

        report.append(f"start   {os.path.abspath(args.start)}")
        report.append(f"changed {os.path.abspath(args.changed)}")
        report.append(f"top cell {args.top}, database unit {dbu} um, layer names from {lyp}")
        report.append(f"allowed: {layer_list(allowed)}")
        read_time = time.time()

        # cells below the top
        cell_changes, same = compare_cells(old, new)
        report.append("")
        report.append(f"cells: {len(same)} identical with everything below them, {len(cell_changes)} changed, "
                      "added or removed")
        cell_faults = 0
        for change, name, layers, placements in cell_changes:
            what = f"cell {name} {change}"
            if layers:
                what += f" on {layer_list(layers)}"
            if placements:
                what += ", with other instances inside"
            if placements or change != "changed" and not layers or layers - allowed:
                fail(what)
                cell_faults += 1
            else:
                report.append(f"{what} (allowed)")

        # instances of the top
        old_named, old_unnamed = top_instances(args.start, old_top)
        new_named, new_unnamed = top_instances(args.changed, new_top)
        common_names = {name for name in old_named.keys() & new_named.keys() if old_named[name] == new_named[name]}
        unnamed_common = old_unnamed & new_unnamed
        report.append("")
        report.append(f"instances: {len(old_named)} named and {sum(old_unnamed.values())} unnamed in the start, "
                      f"{len(new_named)} and {sum(new_unnamed.values())} in the changed GDS")
        instance_faults = 0
        for name in sorted(old_named.keys() | new_named.keys()):
            before = old_named.get(name)
            after = new_named.get(name)
            if before == after:
                continue
            if after is None:
                fail(f"instance {name} removed ({before[0]} at {place(old_layout, before)})")
            elif before is None:
                fail(f"instance {name} added ({after[0]} at {place(new_layout, after)})")
            elif before[0] != after[0]:
                fail(f"instance {name} changed from {before[0]} to {after[0]} at {place(new_layout, after)}")
            else:
                shift = db.ICplxTrans.from_s(after[1]).disp - db.ICplxTrans.from_s(before[1]).disp
                fail(f"instance {name} moved by {shift.x * dbu:.3f},{shift.y * dbu:.3f} um ({before[0]} from "
                     f"{place(old_layout, before)} to {place(new_layout, after)})")
            instance_faults += 1
        unnamed_changes = Counter()
        for change, counts, layout, cells in (("removed", old_unnamed - new_unnamed, old_layout, old_layers),
                                              ("added", new_unnamed - old_unnamed, new_layout, new_layers)):
            for key, count in sorted(counts.items()):
                layers = carried_layers(layout.cell(key[0]), cells)
                what = f"unnamed instance of {key[0]} {change} at {place(layout, key)}"
                if count > 1:
                    what += f" ({count} times)"
                if not layers or layers - allowed:
                    fail(what)
                    instance_faults += 1
                else:
                    report.append(f"{what} (allowed)")
                unnamed_changes[change] += count
        report.append(f"unnamed instances: {unnamed_changes['removed']} removed, {unnamed_changes['added']} added")
        compare_time = time.time()

        # layer by layer
        old_part = differing_part(old_layout, old_top, unnamed_common, common_names, same)
        new_part = differing_part(new_layout, new_top, unnamed_common, common_names, same)
        report.append("")
        header = f"{'layer':<20} {'gds':>7} {'xor um2':>12} {'polygons':>8} {'texts':>6}  bbox (um)"
        report.append(header)
        summary.append(header)
        details = []
        layer_faults = 0
        for key in keys:
            region, old_only, new_only = compare_layer(old, new, key, old_part, new_part)
            texts = sum(old_only.values()) + sum(new_only.values())
            box = region.bbox()
            for text, x, y in list(old_only) + list(new_only):
                box += db.Box(x, y, x, y)
            status = "same"
            if not region.is_empty() or texts:
                status = "differs, allowed" if key in allowed else "differs"
            line = (f"{name_of(key):<20} {key[0]:>3}/{key[1]:<3} {region.area() * dbu * dbu:12.3f} "
                    f"{region.count():8d} {texts:6d}  {um_box(box, dbu)}  {status}")
            report.append(line)
            if status == "same":
                summary.append(line)
                continue
            locations = [um_box(polygon.bbox(), dbu) for polygon in region.each()]
            locations += [f"text {text} only in the start at {x * dbu:.3f},{y * dbu:.3f}" for text, x, y in old_only]
            locations += [f"text {text} only in the changed GDS at {x * dbu:.3f},{y * dbu:.3f}"
                          for text, x, y in new_only]
            details.append(f"{name_of(key)} ({key[0]}/{key[1]}):")
            details += [f"  {location}" for location in locations[:REPORT_LOCATIONS]]
            if len(locations) > REPORT_LOCATIONS:
                details.append(f"  and {len(locations) - REPORT_LOCATIONS} more")
            if len(locations) <= SUMMARY_LOCATIONS:
                line += f"  at {' '.join(locations)}"
            summary.append(line)
            if key not in allowed:
                fail(f"layer {name_of(key)} ({key[0]}/{key[1]}) changed outside the allowed layers: "
                     f"{region.area() * dbu * dbu:.3f} um2 in {region.count()} polygons, {texts} texts, "
                     f"within {um_box(box, dbu)}")
                layer_faults += 1
        if details:
            report.append("")
            report.append("locations of the differences")
            report += details
        end_time = time.time()
        report.append("")
        report.append(f"time: {read_time - start_time:.1f} s to read, {compare_time - read_time:.1f} s for cells "
                      f"and instances, {end_time - compare_time:.1f} s for the layers")
    except (Undecided, RuntimeError) as error:
        failures.append(f"cannot compare: {error}")
        report.append(f"FAIL cannot compare: {error}")
        summary += [line for line in report if line.startswith("FAIL")]
        layer_faults = instance_faults = cell_faults = None

    if layer_faults is not None:
        summary.append(f"cells: {cell_faults} faults, instances: {instance_faults} faults, "
                       f"layers: {layer_faults} outside the allowed list")
        layer_lines = [f"FAIL {message}" for message in failures if message.startswith("layer ")]
        other_lines = [f"FAIL {message}" for message in failures if not message.startswith("layer ")]
        summary += layer_lines + other_lines[:SUMMARY_LIMIT]
        if len(other_lines) > SUMMARY_LIMIT:
            summary.append(f"and {len(other_lines) - SUMMARY_LIMIT} more FAIL lines in {args.report}")
    verdict = f"FAIL {len(failures)} faults" if failures else "PASS"
    report.append(verdict)
    summary.append(verdict)
    try:
        with open(args.report, "w") as output:
            output.write("\n".join(report) + "\n")
    except OSError as error:
        summary.insert(-1, f"FAIL cannot write {args.report}: {error}")
        summary[-1] = f"FAIL {len(failures) + 1} faults"
        failures.append(str(error))
    print("\n".join(summary))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
