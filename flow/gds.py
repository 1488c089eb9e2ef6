#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.map_file = args.map
    lefdef.read_lef_with_def = False
    # Cells and macros come in as empty cells that their own GDS fills.
    lefdef.macro_resolution_mode = 2
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def merge_layers(layout):
    """Joins layers that carry the same GDS layer and datatype under two names."""
    by_number = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in by_number:
            by_number[key] = index
            continue
        keep = by_number[key]
        for cell in layout.each_cell():
            cell.shapes(keep).insert(cell.shapes(index))
        layout.delete_layer(index)


def draw_pins(layout, top, pin_datatype, drawing_datatype):
    """Draws the top cell's pin shapes as metal too, so that a wire of the
    chip that ends on a pin shape meets metal."""
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawing = layout.layer(info.layer, drawing_datatype)
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_out")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--drawing-datatype", type=int, required=True)
    args = parser.parse_args()

    layout = read_def(args)
    for path in args.gds:
        layout.read(path)
    merge_layers(layout)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")
    # Some of the kit's macros hold empty cells of their own, so only the
    # cells that the DEF places are held to having a layout.
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed
                   if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
    if empty:
        sys.exit(f"cells without a layout: {' '.join(empty[:20])}")
    draw_pins(layout, top, args.pin_datatype, args.drawing_datatype)
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_out, options)
    print(f"wrote {args.gds_out}: {len(list(top.each_inst()))} instances, "
          f"{len(list(top.called_cells()))} cells below {args.top}")


if __name__ == "__main__":
    main()
