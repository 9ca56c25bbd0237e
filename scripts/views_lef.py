#!/usr/bin/env python3
# ============================================================================
# views_lef.py : hand-off LEF with supply pins at the bumps
# ============================================================================
"""Hand-off LEF from write_abstract_lef, checked against the final database.

Usage (inside OpenROAD's Python):
  openroad -python -exit views_lef.py FINAL_ODB ABSTRACT_LEF FLOORPLAN_DIR OUT_LEF REPORT

write_abstract_lef gives VDD and VSS every M9 strap over the whole block. The
parent's bumps land on the straps only where the bump plan puts them, so
each supply pin becomes the strap segments under its bumps' pads, the pads of
bumps.json, and M9 around them stays obstructed. Every signal pin must match
its block terminal (layer, rectangle, die edge), every supply pin segment
must hold the feed points of power_sources.toml, and M1 to M9 must be
obstructed. The written LEF is read back into OpenROAD and checked again.
Exit status 1 on any failed check.
"""

import json
import os
import sys
import tomllib

import odb

SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = [f"M{number}" for number in range(1, 10)]
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

results = []


def check(name, passed, detail):
    results.append((name, bool(passed), detail))
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self):
        self.header = []
        self.name = None
        self.properties = []
        self.size = None
        self.pins = {}
        self.pin_text = {}
        self.obstructions = {}


def parse_lef(path, dbu):
    """One MACRO of a LEF as write_abstract_lef writes it; shapes in dbu."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    macro = Macro()
    state = "header"
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number + 1}"
        if state == "header":
            if words[0] == "MACRO":
                macro.name = words[1]
                state = "macro"
            else:
                macro.header.append(line)
        elif state == "macro":
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro.pin_text[pin["name"]] = [line]
                state = "pin"
            elif words[0] == "OBS":
                state = "obs"
            elif words[0] == "SIZE":
                macro.size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                macro.properties.append(line)
            elif words[0] == "END" and words[1:] == [macro.name]:
                state = "done"
            else:
                macro.properties.append(line)
        elif state in ("pin", "port"):
            macro.pin_text[pin["name"]].append(line)
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                state = "port"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, tuple(round(float(value) * dbu) for value in words[1:5])))
            elif words[0] == "END" and state == "port":
                state = "pin"
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                macro.pins[pin["name"]] = pin
                state = "macro"
            elif words[0] not in ("SHAPE",):
                raise ValueError(f"{where}: unparsed pin line: {line.strip()}")
        elif state == "obs":
            if words[0] == "LAYER":
                layer = words[1]
                macro.obstructions.setdefault(layer, [])
            elif words[0] == "RECT":
                macro.obstructions[layer].append(tuple(round(float(value) * dbu) for value in words[1:5]))
            elif words == ["END"]:
                state = "macro"
            else:
                raise ValueError(f"{where}: unparsed obstruction line: {line.strip()}")
        elif state == "done":
            if words != ["END", "LIBRARY"]:
                raise ValueError(f"{where}: text after the macro: {line.strip()}")
    if state != "done" or macro.size is None:
        raise ValueError(f"{path}: no complete MACRO")
    return macro


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def subtract(base, holes):
    """Rectangles covering base less the holes, as x slabs merged where equal."""
    x_low, y_low, x_high, y_high = base
    cuts = sorted({x_low, x_high} | {x for hole in holes for x in (hole[0], hole[2]) if x_low < x < x_high})
    slabs = []
    for left, right in zip(cuts, cuts[1:]):
        covered = sorted((max(hole[1], y_low), min(hole[3], y_high)) for hole in holes
                         if hole[0] <= left and hole[2] >= right and hole[1] < y_high and hole[3] > y_low)
        free = []
        cursor = y_low
        for bottom, top in covered:
            if bottom > cursor:
                free.append((cursor, bottom))
            cursor = max(cursor, top)
        if cursor < y_high:
            free.append((cursor, y_high))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, bottom, right, top) for left, right, free in slabs for bottom, top in free]


def um(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def rect_text(rect, dbu):
    return " ".join(um(value, dbu) for value in rect)


def side(box, die):
    if box[1] == die.yMin():
        return "south"
    if box[3] == die.yMax():
        return "north"
    if box[0] == die.xMin():
        return "west"
    if box[2] == die.xMax():
        return "east"
    return None


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def block_terminals(block):
    terminals = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        terminals[bterm.getName()] = {"io": bterm.getIoType(), "sig": bterm.getSigType(), "shapes": shapes}
    return terminals


def supply_straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        return []
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER:
                straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(straps)


def bump_pins(block, floorplan_dir, dbu):
    """Strap segments under each bump's pad, as the feed points take them."""
    with open(os.path.join(floorplan_dir, "bumps.json")) as handle:
        plan = json.load(handle)
    half = round(plan["pad"] * dbu / 2)
    pins = {name: [] for name in SUPPLY_USE}
    counts = {name: 0 for name in SUPPLY_USE}
    for name, x, y in plan["bumps"]:
        counts[name] += 1
        bx, by = round(x * dbu), round(y * dbu)
        under = [strap for strap in supply_straps(block, name) if abs((strap[0] + strap[2]) // 2 - bx) <= half]
        check(f"{name} bump at {x:.2f},{y:.2f}", under, f"{len(under)} {SUPPLY_LAYER} straps under the pad")
        for strap in under:
            segment = (strap[0], max(strap[1], by - half), strap[2], min(strap[3], by + half))
            if segment[1] < segment[3]:
                pins[name].append(segment)
    return pins, counts, plan


def feed_points(floorplan_dir, dbu):
    with open(os.path.join(floorplan_dir, "power_sources.toml"), "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {name: [(layer, round(x * dbu), round(y * dbu)) for layer, x, y in points]
            for name, points in sources.items()}


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def write_lef(path, abstract, pins, obstructions, dbu):
    out = ["# Generated by scripts/views_lef.py from write_abstract_lef: supply pins at the bumps"]
    out.extend(abstract.header)
    out.append(f"MACRO {abstract.name}")
    out.extend(abstract.properties)
    for name in sorted(abstract.pins):
        if name in SUPPLY_USE:
            continue
        out.extend(abstract.pin_text[name])
    for name, use in SUPPLY_USE.items():
        out.append(f"  PIN {name}")
        out.append("    DIRECTION INOUT ;")
        out.append(f"    USE {use} ;")
        for segment in pins[name]:
            out.append("    PORT")
            out.append(f"      LAYER {SUPPLY_LAYER} ;")
            out.append(f"        RECT  {rect_text(segment, dbu)} ;")
            out.append("    END")
        out.append(f"  END {name}")
    out.append("  OBS")
    for layer, rects in obstructions.items():
        out.append(f"    LAYER {layer} ;")
        for rect in rects:
            out.append(f"     RECT  {rect_text(rect, dbu)} ;")
    out.append("  END")
    out.append(f"END {abstract.name}")
    out.append("END LIBRARY")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def read_back(db, path, name, pins, obstructions, signals):
    """The written LEF as OpenROAD's LEF reader sees it."""
    library = odb.read_lef(db, path)
    master = library.findMaster(name) if library else None
    check("LEF read back", master is not None, f"{path} gives master {name}" if master else f"{path} unreadable")
    if master is None:
        return
    terms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    check("read-back signal pins", set(signals) <= set(terms), f"{len(signals)} signal pins in the master")
    for net_name, use in SUPPLY_USE.items():
        mterm = terms.get(net_name)
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for mpin in (mterm.getMPins() if mterm else []) for box in mpin.getGeometry()]
        wanted = sorted((SUPPLY_LAYER, *segment) for segment in pins[net_name])
        check(f"read-back {net_name}", mterm is not None and mterm.getSigType() == use and sorted(boxes) == wanted,
              f"{len(boxes)} {SUPPLY_LAYER} segments, use {mterm.getSigType() if mterm else 'none'}")
    layers = {box.getTechLayer().getName() for box in master.getObstructions()}
    check("read-back obstructions", set(OBSTRUCTED_LAYERS) <= layers,
          "on " + " ".join(sorted(layers & set(OBSTRUCTED_LAYERS), key=lambda text: int(text[1:]))))


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    db_path, abstract_path, floorplan_dir, out_path, report_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    abstract = parse_lef(abstract_path, dbu)

    # Outline
    check("macro size", abstract.size == (die.dx(), die.dy()),
          f"{um(abstract.size[0], dbu)} x {um(abstract.size[1], dbu)} um, die {um(die.dx(), dbu)} x {um(die.dy(), dbu)}")

    # Signal pins against the block terminals
    terminals = block_terminals(block)
    signals = {name: data for name, data in terminals.items() if data["sig"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check("signal pin names", lef_signals == set(signals),
          f"{len(lef_signals)} in the LEF, {len(signals)} block terminals; "
          f"missing {sorted(set(signals) - lef_signals)[:5]}, extra {sorted(lef_signals - set(signals))[:5]}")
    mismatched, off_edge, wrong_direction = [], [], []
    sides, layers = {}, {}
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
    for name in sorted(lef_signals & set(signals)):
        lef_shapes = sorted(abstract.pins[name]["shapes"])
        db_shapes = sorted(signals[name]["shapes"])
        if lef_shapes != db_shapes:
            mismatched.append(name)
        if abstract.pins[name]["direction"] != directions.get(signals[name]["io"]):
            wrong_direction.append(name)
        for layer, rect in db_shapes:
            where = side(rect, die)
            if where is None:
                off_edge.append(name)
            sides[where] = sides.get(where, 0) + 1
            layers[layer] = layers.get(layer, 0) + 1
    check("signal pin shapes", not mismatched, f"{len(mismatched)} differ from their block terminal {mismatched[:5]}")
    check("signal pin directions", not wrong_direction, f"{len(wrong_direction)} differ {wrong_direction[:5]}")
    check("signal pins on an edge", not off_edge, f"sides {sides}, layers {layers}")

    # Supply pins: before, and at the bumps
    before = {name: abstract.pins.get(name, {"shapes": []})["shapes"] for name in SUPPLY_USE}
    for name in SUPPLY_USE:
        straps = supply_straps(block, name)
        written = sorted(rect for layer, rect in before[name] if layer == SUPPLY_LAYER)
        check(f"abstract {name}", written == straps,
              f"write_abstract_lef gives {len(before[name])} shapes, the database {len(straps)} {SUPPLY_LAYER} straps")
    pins, counts, plan = bump_pins(block, floorplan_dir, dbu)
    points = feed_points(floorplan_dir, dbu)
    for name in SUPPLY_USE:
        net_points = [(x, y) for layer, x, y in points.get(name, []) if layer == SUPPLY_LAYER]
        loose = [point for point in net_points if not any(inside(point, segment) for segment in pins[name])]
        empty = [segment for segment in pins[name] if not any(inside(point, segment) for point in net_points)]
        check(f"{name} pins at feed points", net_points and not loose and not empty and pins[name],
              f"{len(pins[name])} segments under {counts[name]} bumps hold {len(net_points) - len(loose)} "
              f"of {len(net_points)} feed points, {len(empty)} segments without one")
    overlap = [(a, b) for a in pins["VDD"] for b in pins["VSS"]
               if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]
    check("VDD and VSS apart", not overlap, f"{len(overlap)} overlapping segments")

    # Obstructions: M9 opened at the pin segments only
    obstructions = {}
    for layer, rects in abstract.obstructions.items():
        if layer == SUPPLY_LAYER:
            holes = pins["VDD"] + pins["VSS"]
            rects = [piece for rect in rects for piece in subtract(rect, holes)]
        obstructions[layer] = rects
    core = block.getCoreArea()
    unblocked = [layer for layer in OBSTRUCTED_LAYERS
                 if not any(rect[0] <= core.xMin() and rect[2] >= core.xMax() and rect[1] <= core.yMin()
                            and rect[3] >= core.yMax() for rect in abstract.obstructions.get(layer, []))]
    check("obstructions M1 to M9", not unblocked, f"layers not covering the core: {unblocked}")
    others = sorted(set(abstract.obstructions) - set(OBSTRUCTED_LAYERS))

    write_lef(out_path, abstract, pins, obstructions, dbu)
    read_back(db, out_path, abstract.name, pins, obstructions, lef_signals)

    # Report
    failed = [name for name, passed, _ in results if not passed]
    with open(report_path, "w") as report:
        report.write("# Generated by scripts/views_lef.py\n")
        report.write(f"abstract     {abstract_path}\nhand-off     {out_path}\n")
        report.write(f"signal pins  {len(lef_signals)} on {layers}, sides {sides}\n")
        for name in SUPPLY_USE:
            report.write(f"{name:<12} before {len(before[name])} full-height {SUPPLY_LAYER} straps, "
                         f"after {len(pins[name])} segments under {counts[name]} bumps "
                         f"({plan['pad']:g} um pads at {plan['pitch']:g} um pitch)\n")
        report.write(f"obstructions before {' '.join(abstract.obstructions)}\n")
        report.write(f"obstructions after  {' '.join(obstructions)} "
                     f"({len(obstructions.get(SUPPLY_LAYER, []))} {SUPPLY_LAYER} rectangles around the pins)\n")
        report.write(f"other layers {' '.join(others) if others else 'none'}\n")
        for name, passed, detail in results:
            report.write(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}\n")
    if failed:
        os.remove(out_path)
        print(f"views_lef: FAILED {failed}, {out_path} removed")
        sys.exit(1)
    print(f"views_lef: {len(results)} of {len(results)} checks passed, {out_path} written")


if __name__ == "__main__":
    main()
