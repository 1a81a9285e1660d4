#!/usr/bin/env python3
# ============================================================================
# gds_picture.py  Routed layout picture from the GDS
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# Signal metals M2 to M7 of the platform's layer map, bottom to top
ROUTING = [(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]
COLOURS = [0x3060c0, 0x40a040, 0xc08030, 0xc04040, 0x9050c0, 0x30a0b0]


def main(gds_path, png_path, width=1600):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, True)
    layout = view.cellview(index).layout()
    view.max_hier()

    # Only the routing layers are drawn, lowest first
    view.clear_layers()
    for (layer, datatype), colour in zip(ROUTING, COLOURS):
        if layout.find_layer(layer, datatype) is None:
            continue
        props = lay.LayerProperties()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_picture.py LAYOUT.gds PICTURE.png")
    main(sys.argv[1], sys.argv[2])
