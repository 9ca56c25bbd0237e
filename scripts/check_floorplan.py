#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan targets
# ============================================================================
#
# Usage (inside OpenROAD's Python):
#   openroad -python -exit scripts/check_floorplan.py FLOORPLAN_ODB PLACED_ODB \
#       PLAN_JSON CONFIG_MK CHAIN_FILE REPORT_JSON

import json
import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5     # percentage points at the floorplan
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
HALO = 2.0
CHANNEL_MIN = 8.0               # free width in front of a macro's pin edge, um
STRAP_CLEARANCE = 0.5           # M5 supply strap to a macro's pin column, um
SOUTH_QUARTER = 0.25            # macros stay out of this share of the core height
TOP_SIGNAL_LAYER = 7
CHAINS = 16
CHAIN_BALANCE = 0.01

results = []


def check(name, passed, detail):
    results.append({"check": name, "pass": bool(passed), "detail": detail})
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def um(value, dbu):
    return value / dbu


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
def outline(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        if master.isBlock():
            macros += area
        elif master.getType() in ("CORE", "CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW",
                                  "CORE_ANTENNACELL", "CORE_SPACER") and not master.isFiller():
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    return die, core, utilization


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
def macro_checks(block, dbu, plan):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macro count", len(macros) == len(plan["macros"]),
          f"{len(macros)} placed, {len(plan['macros'])} in the plan")

    boxes = {}
    bad_orient = []
    low = []
    for inst in macros:
        box = inst.getBBox()
        boxes[inst.getName()] = (um(box.xMin(), dbu), um(box.yMin(), dbu), um(box.xMax(), dbu), um(box.yMax(), dbu))
        if inst.getOrient() not in ("R0", "MY"):
            bad_orient.append(f"{inst.getName()} {inst.getOrient()}")
        if um(box.yMin() - core.yMin(), dbu) < SOUTH_QUARTER * um(core.dy(), dbu):
            low.append(inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            bad_orient.append(f"{inst.getName()} {inst.getPlacementStatus()}")
    check("macro orientation", not bad_orient, "N or FN, fixed" if not bad_orient else ", ".join(bad_orient))
    check("macros off south", not low, f"none within {SOUTH_QUARTER:.0%} of the core height of the south edge"
          if not low else ", ".join(low))

    planned = {m["name"]: m for m in plan["macros"]}
    moved = [name for name, box in boxes.items()
             if name not in planned or abs(box[0] - planned[name]["x"]) > 0.06 or abs(box[1] - planned[name]["y"]) > 0.3]
    check("macro plan", not moved, "as planned" if not moved else "moved: " + ", ".join(moved))

    # Every pin edge faces a free channel
    blocked = []
    for inst in macros:
        x1, y1, x2, y2 = boxes[inst.getName()]
        if inst.getOrient() == "MY":
            front = (x2, y1, x2 + CHANNEL_MIN, y2)
        else:
            front = (x1 - CHANNEL_MIN, y1, x1, y2)
        for other, (a1, b1, a2, b2) in boxes.items():
            if other != inst.getName() and a1 < front[2] and a2 > front[0] and b1 < front[3] and b2 > front[1]:
                blocked.append(f"{inst.getName()} faces {other}")
    check("pin channels", not blocked, f"each pin edge has {CHANNEL_MIN:g} um free" if not blocked
          else ", ".join(blocked))

    # No standard cell inside a halo
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cx1, cy1, cx2, cy2 = (um(box.xMin(), dbu), um(box.yMin(), dbu), um(box.xMax(), dbu), um(box.yMax(), dbu))
        for name, (a1, b1, a2, b2) in boxes.items():
            if cx1 < a2 + HALO - 1e-3 and cx2 > a1 - HALO + 1e-3 and cy1 < b2 + HALO - 1e-3 and cy2 > b1 - HALO + 1e-3:
                intruders.append(f"{inst.getName()} near {name}")
                break
    check("keep-outs", not intruders, f"no cell within {HALO:g} um of a macro" if not intruders
          else f"{len(intruders)} cells, first {intruders[0]}")

    # Pin centres on M4 tracks, M5 straps clear of the pin column
    tech = block.getDataBase().getTech()
    rows = set(block.findTrackGrid(tech.findLayer("M4")).getGridY())
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M5":
                    straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    off_track = []
    crowded = []
    for inst in macros:
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        missed = sum(1 for box in pins if (box.yMin() + box.yMax()) // 2 not in rows)
        if missed:
            off_track.append(f"{inst.getName()} {missed} of {len(pins)}")
        column_low = min(box.xMin() for box in pins)
        column_high = max(box.xMax() for box in pins)
        pin_low = min(box.yMin() for box in pins)
        pin_high = max(box.yMax() for box in pins)
        gaps = [max(x1 - column_high, column_low - x2, 0) for x1, y1, x2, y2 in straps
                if y1 < pin_high and y2 > pin_low]
        gap = um(min(gaps), dbu) if gaps else float("inf")
        if gap < STRAP_CLEARANCE:
            crowded.append(f"{inst.getName()} {gap:.3f} um")
    check("macro pins on tracks", not off_track, "every signal pin centred on an M4 track" if not off_track
          else "off track: " + ", ".join(off_track))
    check("strap clearance", not crowded, f"M5 straps at least {STRAP_CLEARANCE:g} um from every pin column"
          if not crowded else ", ".join(crowded))

    soft = [b for b in block.getBlockages() if b.isSoft()]
    check("channel blockages", len(soft) >= len(plan["channels"]),
          f"{len(soft)} soft blockages for {len(plan['channels'])} channels")
    return boxes


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_checks(block, dbu, plan, boxes):
    die = block.getDieArea()
    top = die.yMax()
    where = {}
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                where[bterm.getName()] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
                layers.add(box.getTechLayer().getName())
    missing = [p["name"] for p in plan["pins"] if p["name"] not in where]
    check("pins placed", not missing and len(where) == len(plan["pins"]),
          f"{len(where)} pins" if not missing else "unplaced: " + " ".join(missing[:8]))
    if missing:
        return

    wrong_side = []
    for pin in plan["pins"]:
        x, y = where[pin["name"]]
        side = "south" if y <= die.yMin() + dbu else "north" if y >= top - dbu else "side"
        if side != pin["edge"]:
            wrong_side.append(f"{pin['name']} on {side}")
    check("pin sides", not wrong_side, "wide interfaces and clk south, scan and TAP north" if not wrong_side
          else ", ".join(wrong_side[:8]))

    for edge in ("south", "north"):
        ordered = [p["name"] for p in plan["pins"] if p["edge"] == edge]
        xs = [where[name][0] for name in ordered]
        inversions = [ordered[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
        check(f"{edge} pin order", not inversions, f"{len(ordered)} pins west to east in interface order"
              if not inversions else "out of order at " + ", ".join(inversions[:8]))

    macro_west = min(box[0] for box in boxes.values())
    north_over = [p["name"] for p in plan["pins"]
                  if p["edge"] == "north" and um(where[p["name"]][0], dbu) > macro_west - HALO]
    check("north pins west", not north_over, f"all west of the macro row at {macro_west:.1f} um"
          if not north_over else ", ".join(north_over[:8]))

    high = [name for name in layers if (layer_number(name) or 99) > TOP_SIGNAL_LAYER]
    check("pin layers", not high, f"on {' '.join(sorted(layers))}" if not high else " ".join(high))


# ----------------------------------------------------------------------------
# Routing layers, in the settings and the database
# ----------------------------------------------------------------------------
def layer_checks(block, config_mk):
    with open(config_mk) as handle:
        text = handle.read()
    settings = dict(re.findall(r"^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[?:]?=\s*(\S+)", text, re.M))
    check("routing settings", settings.get("MAX_ROUTING_LAYER") == f"M{TOP_SIGNAL_LAYER}"
          and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
          f"MIN {settings.get('MIN_ROUTING_LAYER')} MAX {settings.get('MAX_ROUTING_LAYER')}")

    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER:
                high.add(net.getName())
    check("signal layers", not high, "no signal wire above M7" if not high
          else f"{len(high)} nets above M7, first {sorted(high)[0]}")

    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    check("supply layers", {"M8", "M9"} <= supply_layers, "mesh on " + " ".join(sorted(supply_layers)))


def wire_layers(wire):
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            found.add(layer.getName())
    return found


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def chain_checks(chain_file):
    try:
        with open(chain_file) as handle:
            rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        check("scan chains", False, f"no chain file: {error}")
        return
    lengths = {}
    lockups = 0
    for row in rows:
        if len(row) < 5 or not row[0].isdigit():
            check("scan chains", False, f"unparsed line in {chain_file}: {' '.join(row)}")
            return
        if row[2].lower().startswith("lockup"):
            lockups += 1
            continue
        lengths[int(row[0])] = lengths.get(int(row[0]), 0) + 1
    check("scan chains", sorted(lengths) == list(range(CHAINS)), f"{len(lengths)} chains, {lockups} lockup latches")
    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = (longest - shortest) / longest
        check("chain balance", spread <= CHAIN_BALANCE, f"{shortest} to {longest} flops ({spread:.2%})")


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: check_floorplan.py FLOORPLAN_ODB PLACED_ODB PLAN_JSON CONFIG_MK CHAIN_FILE REPORT_JSON")
    floorplan_odb, placed_odb, plan_json, config_mk, chain_file, report_json = sys.argv[1:]
    with open(plan_json) as handle:
        plan = json.load(handle)

    block, dbu = open_block(floorplan_odb)
    die, core, utilization = outline(block, dbu)
    check("start utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% at the floorplan, target {UTILIZATION:g}%")
    aspect = die.dx() / die.dy()
    check("aspect ratio", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"die {um(die.dx(), dbu):.2f} x {um(die.dy(), dbu):.2f} um, {aspect:.3f}:1")

    block, dbu = open_block(placed_odb)
    _, _, placed_utilization = outline(block, dbu)
    check("placed utilization", placed_utilization <= 70.0, f"{placed_utilization:.1f}% after placement")
    boxes = macro_checks(block, dbu, plan)
    pin_checks(block, dbu, plan, boxes)
    layer_checks(block, config_mk)
    chain_checks(chain_file)

    failed = [r for r in results if not r["pass"]]
    with open(report_json, "w") as handle:
        json.dump({"pass": not failed, "start_utilization_pct": round(utilization, 2),
                   "placed_utilization_pct": round(placed_utilization, 2), "checks": results}, handle, indent=1)
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
