#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py : layout picture with chosen cells marked
# ----------------------------------------------------------------------------
# Runs in the Python that has KLayout. The GDS is drawn with its cell rows
# and lower metals, and each cell of the DEF whose name matches the mark
# (the ECO's new cells, or the spare cells) gets a filled box on a layer of
# its own.
import argparse
import fnmatch
import sys

import klayout.db as db
import klayout.lay as lay

import spares

MARK_LAYER = (1000, 0)


def marked_cells(def_path, pattern, sizes):
    units, components = spares.read_components(def_path)
    boxes = []
    for name, (master, x, y, orientation) in components.items():
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        if x is None:
            sys.exit(f"eco_picture: {name} is not placed")
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units, y / units
        boxes.append((left, bottom, left + width, bottom + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mark", required=True, help="instance names to mark (glob)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    try:
        boxes = marked_cells(args.def_path, args.mark, spares.read_sizes(args.lef))
    except (spares.Unreadable, OSError) as error:
        sys.exit(f"eco_picture: {error}")
    if not boxes:
        sys.exit(f"eco_picture: no cell matches {args.mark}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    for left, bottom, right, top_edge in boxes:
        top.shapes(mark).insert(db.DBox(left, bottom, right, top_edge))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    shown = {(1, 0): "#b0b0b0", (2, 0): "#d0d0d0", (19, 0): "#a0c0ff", (20, 0): "#c0d8ff"}
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        key = (info.layer, info.datatype)
        if key == MARK_LAYER:
            continue
        if key in shown:
            props = lay.LayerProperties()
            props.source = f"{info.layer}/{info.datatype}@{index + 1}"
            props.fill_color = props.frame_color = int(shown[key][1:], 16)
            props.dither_pattern = 1
            view.insert_layer(view.end_layers(), props)
    props = lay.LayerProperties()
    props.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@{index + 1}"
    props.fill_color = props.frame_color = 0xd00000
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = top.dbbox()
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: {len(boxes)} cells marked in {args.png}")


if __name__ == "__main__":
    main()
