#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : routed layout picture from the final GDS
# ============================================================================
#
# Usage:
#   $PYTHON_EXE flow/gds_picture.py GDS PNG MACRO_LEF... [--width PIXELS]

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit's map
BOUNDARY = "235/0"
BLOCKAGE = "31/0"
PIN_M5   = "50/251"

# Signal routing is drawn faint on M3 and M4 only. M1 and M2 carry the row
# rails and M5 up the supply straps, which would hide the cells and macros.
ROUTING = [
    ("M3", 30, 0xf0d8d4),
    ("M4", 40, 0xd8e2f0),
]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CELL_COLOUR = 0x9ca8ba

MACRO_FRAME = 0x203060
MACRO_FILL = 0xe4eaf4
LABEL_COLOUR = 0x101828
PIN_COLOUR = 0xd00000


def sizes_from_lefs(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def blank_view(name):
    """A view holding one empty cell, in um at a 1 nm grid."""
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    view.select_cell(top.cell_index(), index)
    return view, layout, top


def label(region, box, lines, dbu):
    """Text as polygons, fitted into box and turned upright when the box is tall."""
    generator = db.TextGenerator.default_generator()
    upright = box.height() > box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    glyphs = [generator.text(line, dbu, 1.0, False, 0.01) for line in lines]
    longest = max(text.bbox().width() for text in glyphs) * dbu
    scale = min(0.9 * along / longest, 0.85 * across / len(lines), 6.0)
    for number, text in enumerate(glyphs):
        length = text.bbox().width() * dbu * scale
        offset = ((len(lines) - 1) / 2 - number) * scale - 0.35 * scale
        if upright:
            trans = db.DCplxTrans(scale, 90, False, box.center().x - offset, box.center().y - length / 2)
        else:
            trans = db.DCplxTrans(scale, 0, False, box.center().x - length / 2, box.center().y + offset)
        region.insert(text.transformed(db.CplxTrans(dbu).inverted() * trans * db.CplxTrans(dbu)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("lefs", nargs="+", metavar="MACRO_LEF")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    for path in [args.gds] + args.lefs:
        if not os.path.isfile(path):
            sys.exit(f"gds_picture: no file {path}")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    dbu = layout.dbu

    # Macro outlines and labels
    sizes = sizes_from_lefs(args.lefs)
    outline_layer = layout.layer(1001, 0)
    label_layer = layout.layer(1002, 0)
    labels = db.Region()
    macros = []
    for inst in top.each_inst():
        if inst.cell.name not in sizes:
            continue
        name = inst.property(1) or inst.cell.name
        width, height = sizes[inst.cell.name]
        box = inst.dcplx_trans * db.DBox(0, 0, width, height)
        top.shapes(outline_layer).insert(box)
        sram = name.split("/")[-2] if name.count("/") >= 2 else name
        label(labels, box, [sram, inst.cell.name], dbu)
        macros.append((name, inst.cell.name, box))
    top.shapes(label_layer).insert(labels)
    if not macros:
        sys.exit(f"gds_picture: no instance of {', '.join(sorted(sizes))} in {args.gds}")

    # Logic cells
    cell_layer = layout.layer(1000, 0)
    for inst in top.each_inst():
        if "_ASAP7_" in inst.cell.name and not inst.cell.name.startswith(PHYSICAL):
            top.shapes(cell_layer).insert(inst.dbbox())

    # Pins, widened so that they show at picture scale
    pin_layer = layout.layer(1003, 0)
    boundary = layout.find_layer(db.LayerInfo.from_string(BOUNDARY))
    die = top.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
    if die.empty():
        sys.exit(f"gds_picture: no die boundary on {BOUNDARY} in {args.gds}")
    depth = 2.5
    pins = 0
    pin_source = layout.find_layer(db.LayerInfo.from_string(PIN_M5))
    for shape in top.shapes(pin_source).each() if pin_source is not None else []:
        box = shape.dbbox()
        centre = box.center()
        if box.height() > box.width():
            y = die.bottom if centre.y < die.center().y else die.top - depth
            top.shapes(pin_layer).insert(db.DBox(centre.x - 0.3, y, centre.x + 0.3, y + depth))
        else:
            x = die.left if centre.x < die.center().x else die.right - depth
            top.shapes(pin_layer).insert(db.DBox(x, centre.y - 0.3, x + depth, centre.y + 0.3))
        pins += 1
    if not pins:
        sys.exit(f"gds_picture: no M5 pin in {args.gds}")

    # Layer styles, later entries on top
    styles = [(f"{layer}/0", name, colour, colour, 0, 1) for name, layer, colour in ROUTING]
    styles += [("1000/0", "cell", CELL_COLOUR, CELL_COLOUR, 0, 0)]
    styles += [
        (BLOCKAGE, "placement blockage", 0xd09030, 0xd09030, 5, 1),
        ("1001/0", "macro", MACRO_FRAME, MACRO_FILL, 0, 2),
        ("1002/0", "label", LABEL_COLOUR, LABEL_COLOUR, 0, 1),
        (BOUNDARY, "die", 0x000000, 0x000000, 1, 2),
        ("1003/0", "pin", PIN_COLOUR, PIN_COLOUR, 0, 1),
    ]
    view.clear_layers()
    for source, name, frame, fill, dither, width in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{source}@{index + 1}"
        props.name = name
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    margin = 0.01 * die.width()
    view.zoom_box(die.enlarged(margin, margin))
    height = int(args.width * (die.height() + 2 * margin) / (die.width() + 2 * margin))
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, db.DBox(), False)

    for name, master, box in macros:
        print(f"gds_picture: macro {name:48s} {master:18s} {box}")
    print(f"gds_picture: {len(macros)} macros, {pins} signal pins, {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
