#!/usr/bin/env python3
# ============================================================================
# placement_picture.py : placement picture coloured by unit
# ============================================================================
#
# Usage:
#   openroad -python -exit flow/placement_picture.py ODB PNG [--width PIXELS]

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import odb

from gds_picture import blank_view, label

# Units by the first level of the instance name
UNITS = [
    ("ingress, hazard filter", 0x1f77b4, ("u_ev_ingress", "u_hazard_filter")),
    ("freeze",                 0xff7f0e, ("u_freeze_unit",)),
    ("splice",                 0x2ca02c, ("u_splice_unit",)),
    ("drain",                  0xd62728, ("u_drain_unit",)),
    ("map",                    0x9467bd, ("u_map_unit",)),
    ("node table",             0x8c564b, ("u_node_table",)),
    ("command",                0xe377c2, ("u_cmd_unit",)),
    ("BIST",                   0x17becf, ("u_mbist_ctrl", "u_sync_run")),
    ("TAP",                    0xbcbd22, ("u_tap_ctrl", "u_tap_regs")),
]
GREYS = [
    ("scan, clock", 0x404040),
    ("other",       0x9c9c9c),
    ("fill",        0xe8e8e8),
]
PREFIXES = {prefix: unit for unit, colour, prefixes in UNITS for prefix in prefixes}
PREFIXES["u_clock_mux"] = "scan, clock"
PREFIXES["u_reset_sync"] = "other"

CLOCK_SCAN = re.compile(r"(clkbuf|clkload|delaybuf|scan_out_buffer|scan_lockup)_?\d")
REPAIR = re.compile(r"(hold|place|wire|load_slew|rebuffer)\d+$")
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")

MACRO_FRAME = 0x202020
BLOCKAGE = 0xd09030


def by_name(inst):
    """Unit from the name, or None for a repair buffer at the top level."""
    name = inst.getName()
    if inst.getMaster().getType() in FILL_TYPES:
        return "fill"
    parts = re.split(r"(?<!\\)/", name)
    if len(parts) > 1:
        # A memory's BIST collar sits in the hierarchy of the unit that owns
        # the memory, but is BIST logic.
        if "u_collar" in parts:
            return "BIST"
        return PREFIXES.get(parts[0], "other")
    if CLOCK_SCAN.match(name):
        return "scan, clock"
    if REPAIR.match(name):
        return None
    return "other"


def neighbours(inst):
    loads, drivers = [], []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst() == inst:
                continue
            if iterm.isOutputSignal() and other.isInputSignal():
                loads.append(other.getInst())
            elif iterm.isInputSignal() and other.isOutputSignal():
                drivers.append(other.getInst())
    return loads, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"placement_picture: no database {args.odb}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(shape):
        return db.DBox(shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)

    # Units by name
    unit_of = {}
    macros = []
    pending = []
    unplaced = 0
    for inst in block.getInsts():
        unplaced += not inst.isPlaced()
        if inst.getMaster().isBlock():
            macros.append(inst)
        elif (unit := by_name(inst)) is None:
            pending.append(inst)
        else:
            unit_of[inst.getName()] = unit
    if not macros:
        sys.exit(f"placement_picture: no macro in {args.odb}")
    if unplaced:
        sys.exit(f"placement_picture: {unplaced} instances of {args.odb} are not placed")

    # Repair buffers take the unit that most of their loads have, or failing
    # that their driver's, repeated so that buffer chains resolve.
    inferred = collections.Counter()
    while pending:
        left = []
        for inst in pending:
            loads, drivers = neighbours(inst)
            votes = collections.Counter(unit_of[i.getName()] for i in loads if i.getName() in unit_of)
            if not votes:
                votes = collections.Counter(unit_of[i.getName()] for i in drivers if i.getName() in unit_of)
            if votes:
                unit = votes.most_common(1)[0][0]
                unit_of[inst.getName()] = unit
                inferred[unit] += 1
            else:
                left.append(inst)
        if len(left) == len(pending):
            break
        pending = left

    counts = collections.Counter(unit_of.values())
    if not any(counts[unit] for unit, colour, prefixes in UNITS):
        sys.exit(f"placement_picture: no cell of {args.odb} was assigned to a unit")

    # Cells, blockages, macros and die
    view, layout, top = blank_view("placement")
    styles = {}

    def layer(name, frame, fill, dither=0, width=0):
        number = len(styles) + 1
        styles[number] = (name, frame, fill, dither, width)
        return top.shapes(layout.layer(number, 0))

    # Fill goes first, so that it is drawn under the logic.
    classes = [(unit, colour) for unit, colour, prefixes in UNITS] + GREYS
    cell_shapes = {unit: layer(unit, colour, colour) for unit, colour in sorted(classes, key=lambda c: c[0] != "fill")}
    blockage_shapes = layer("blockage", BLOCKAGE, BLOCKAGE, 5, 1)
    macro_shapes = layer("macro", MACRO_FRAME, 0xffffff, 0, 2)
    text_shapes = layer("label", MACRO_FRAME, MACRO_FRAME)
    die_shapes = layer("die", 0x000000, 0x000000, 1, 2)

    for inst in block.getInsts():
        unit = unit_of.get(inst.getName())
        if unit is not None:
            cell_shapes[unit].insert(box(inst.getBBox()))
    for inst in pending:
        cell_shapes["other"].insert(box(inst.getBBox()))
    for blockage in block.getBlockages():
        blockage_shapes.insert(box(blockage.getBBox()))
    texts = db.Region()
    for inst in macros:
        outline = box(inst.getBBox())
        macro_shapes.insert(outline)
        parts = inst.getName().split("/")
        label(texts, outline, [parts[-2] if len(parts) > 2 else parts[-1], inst.getMaster().getName()], layout.dbu)
    die = box(block.getDieArea())
    die_shapes.insert(die)

    # Legend in three columns under the die
    generator = db.TextGenerator.default_generator()
    size = 0.024 * die.height()
    column = die.width() / 3
    rows = -(-len(classes) // 3)
    for number, (unit, colour) in enumerate(classes):
        x = die.left + (number % 3) * column
        y = die.bottom - (2.2 + 1.6 * (number // 3)) * size
        cell_shapes[unit].insert(db.DBox(x, y, x + 1.6 * size, y + size))
        glyphs = generator.text(f"{unit} {counts[unit]}", layout.dbu, 1.0, False, 0.01)
        place = db.DCplxTrans(size / 0.7, 0, False, x + 2.2 * size, y + 0.05 * size)
        texts.insert(glyphs.transformed(db.CplxTrans(layout.dbu).inverted() * place * db.CplxTrans(layout.dbu)))
    text_shapes.insert(texts)

    view.add_missing_layers()
    for node in view.each_layer():
        node.name, node.frame_color, node.fill_color, node.dither_pattern, node.width = styles[node.source_layer]
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    margin = 0.01 * die.width()
    frame = die.enlarged(margin, margin) + db.DPoint(die.left, die.bottom - (1.0 + 1.6 * rows) * size)
    view.zoom_box(frame)
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, db.DBox(), False)

    print("placement_picture: unit by the first level of the instance name")
    for unit, colour, prefixes in UNITS:
        print(f"  {unit:24s} {' '.join(prefixes)}")
    print("  BIST                     u_collar at any level, in whichever unit holds the memory")
    print("  scan, clock              u_clock_mux, clkbuf*, clkload*, delaybuf*, scan_out_buffer*, scan_lockup*")
    print("  fill                     filler, decap and tap cells")
    print("  other                    u_reset_sync, port buffers, top-level logic")
    print("  hold*, place*, wire*, load_slew*, rebuffer* at the top level: unit of most loads, else of the driver")
    print("placement_picture: cells per unit, and top-level repair buffers among them")
    for unit, colour in classes:
        print(f"  {unit:24s} {counts[unit]:7d} {inferred[unit]:6d}")
    print(f"  {'unassigned':24s} {len(pending):7d}")
    print(f"placement_picture: {len(macros)} macros, {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
