#!/usr/bin/env python3
"""Draw a small PNG of a placed or routed database from the box list of dump_layout.tcl."""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"die": (1, "#202020"), "core": (2, "#606060"), "cell": (3, "#3a7bd5"),
          "macro": (4, "#e07b39"), "pin": (5, "#d0d000")}


def main(boxes_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gesso_abi")
    indices = {kind: layout.layer(number, 0) for kind, (number, _) in LAYERS.items()}
    with open(boxes_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            x0, y0, x1, y1 = (float(value) for value in numbers)
            box = db.DBox(x0, y0, x1, y1)
            top.shapes(indices[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, color) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if kind in ("die", "core") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = layout.top_cell().dbbox()
    height = int(width * die.height() / die.width())
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: layout_picture.py BOXES PNG WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
