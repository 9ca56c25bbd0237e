#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : routed layout picture from the final GDS
# ============================================================================
#
# Usage:
#   $PYTHON_EXE flow/gds_picture.py GDS PNG [WIDTH]

import sys

import klayout.lay as lay

# Metal layers of the kit's GDS map (layer, datatype) and their colours;
# M8 and M9 are drawn hollow so that the routing under them stays visible.
METALS = [
    ("M1", 19, 0, 0x3060c0, False),
    ("M2", 20, 0, 0x30a040, False),
    ("M3", 30, 0, 0xc03030, False),
    ("M4", 40, 0, 0xc0a020, False),
    ("M5", 50, 0, 0x8040c0, False),
    ("M6", 60, 0, 0x20a0a0, False),
    ("M7", 70, 0, 0xd06020, False),
    ("M8", 80, 0, 0x606060, True),
    ("M9", 90, 0, 0x202020, True),
]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gds_picture.py GDS PNG [WIDTH]")
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 2000

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(sys.argv[1], True)
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, colour, hollow in METALS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if hollow else 2
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()

    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(sys.argv[2], width, height)
    print(f"gds_picture: {sys.argv[2]} ({width} x {height})")


if __name__ == "__main__":
    main()
