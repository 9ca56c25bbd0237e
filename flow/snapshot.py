#!/usr/bin/env python3
# ============================================================================
# snapshot.py : placement picture with cells coloured by unit
# ============================================================================
#
# Usage:
#   openroad -python -exit flow/snapshot.py dump ODB JSON
#   $PYTHON_EXE flow/snapshot.py draw JSON PNG

import json
import sys

WIDTH = 2000

# Unit colours, by the first level of the hierarchy
COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a, 0x637939, 0x843c39]
MACRO = (0x404040, 0xb0b0b0)
BLOCKAGE = (0xc08000, 0xffe8b0)
PIN = (0xd00000, 0xd00000)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def dump(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(b):
        return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

    record = {"die": box(block.getDieArea()), "cells": [], "macros": [], "blockages": [], "pins": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            record["macros"].append(box(inst.getBBox()))
        elif not master.getName().startswith(PHYSICAL):
            # Clock-tree buffers of gated branches carry an escaped slash in
            # their names but belong to the top level.
            unit = inst.getName().split("/")[0]
            if "/" not in inst.getName() or not unit.startswith("u_"):
                unit = "top"
            record["cells"].append([unit] + box(inst.getBBox()))
    for blockage in block.getBlockages():
        record["blockages"].append(box(blockage.getBBox()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                record["pins"].append(box(shape))
    with open(json_path, "w") as out:
        json.dump(record, out)


def draw(json_path, png):
    import klayout.db as db
    import klayout.lay as lay

    with open(json_path) as handle:
        record = json.load(handle)

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    view.select_cell(top.cell_index(), index)

    def layer(name, frame, fill, dither=0):
        number = layout.layer(db.LayerInfo(len(styles) + 1, 0, name))
        styles[number] = (name, frame, fill, dither)
        return number

    def add(number, b):
        top.shapes(number).insert(db.DBox(*b))

    styles = {}
    units = sorted({cell[0] for cell in record["cells"]})
    unit_layers = {unit: layer(unit, COLOURS[i % len(COLOURS)], COLOURS[i % len(COLOURS)])
                   for i, unit in enumerate(units)}
    outline = layer("die", 0x000000, 0xffffff, 1)
    blockages = layer("blockage", *BLOCKAGE)
    macros = layer("macro", *MACRO)
    pins = layer("pin", *PIN)

    add(outline, record["die"])
    for b in record["blockages"]:
        add(blockages, b)
    for unit, *b in record["cells"]:
        add(unit_layers[unit], b)
    for b in record["macros"]:
        add(macros, b)
    for b in record["pins"]:
        add(pins, b)

    view.add_missing_layers()
    for node in view.each_layer():
        name, frame, fill, dither = styles[node.layer_index()]
        node.name = name
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        node.width = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    x1, y1, x2, y2 = record["die"]
    height = int(WIDTH * (y2 - y1) / (x2 - x1))
    view.save_image(png, WIDTH, height)
    legend = ", ".join(f"{unit} #{COLOURS[i % len(COLOURS)]:06x}" for i, unit in enumerate(units))
    print(f"snapshot: {png} ({WIDTH} x {height}); {legend}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("dump", "draw"):
        sys.exit("usage: snapshot.py dump ODB JSON | draw JSON PNG")
    {"dump": dump, "draw": draw}[sys.argv[1]](sys.argv[2], sys.argv[3])
