#!/usr/bin/env python3
"""Layout picture"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def design_name(def_file):
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "DESIGN":
                return words[1]
    raise SystemExit(f"layout_picture: {def_file} names no DESIGN")


def main():
    parser = argparse.ArgumentParser(description="Render a DEF with its LEFs to a PNG picture.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, tech LEF first")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", action="append", default=[], help="layer name to leave out")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--centre", type=float, metavar="WIDTH",
                        help="draw a slice of this width (um) around the middle of the die")
    args = parser.parse_args()

    # Read the DEF with its LEFs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Draw cells from their LEF geometry, because no GDS is read
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.produce_routing_blockages = True
    config.produce_obstructions = True

    view = lay.LayoutView()
    index = view.load_layout(args.def_file, options, True)
    cellview = view.cellview(index)
    design = design_name(args.def_file)
    cellview.cell = cellview.layout().cell(design)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("min-inst-label-size", "100000")

    # Leave out the named layers
    hidden = set(args.hide)
    for layer in view.each_layer():
        name = layer.source_name.split("/")[0] if layer.source_name else ""
        if any(layer.source.startswith(h) or name == h for h in hidden):
            layer.visible = False

    # Scale to the die or the window
    box = cellview.cell.dbbox()
    if args.window:
        box = db.DBox(*args.window)
    elif args.centre:
        middle = box.center().x
        box = db.DBox(middle - args.centre / 2, box.bottom, middle + args.centre / 2, box.top)
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image_with_options(args.png_file, args.width, height, 0, 0, 0, box, False)
    print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
