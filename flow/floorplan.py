#!/usr/bin/env python3
# ============================================================================
# floorplan.py : die, macros, keep-outs and pins of qme
# ============================================================================
#
# Usage (inside OpenROAD's Python):
#   openroad -python -exit flow/floorplan.py plan    SYNTH_ODB OUT_DIR
#   openroad -python -exit flow/floorplan.py sources PDN_ODB   OUT_DIR

import json
import math
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 0.52
ASPECT = 2.0                # width over height, long edges north and south
# The outline is held at the core height that 52% gave at the first full
# synthesis at 32 slots (runs/r03), so that the bump feed points of the
# sign-off configuration stay valid; the floorplan check reports the
# utilization that results.
CORE_HEIGHT = 132.3
CORE_MARGIN = 1.08          # die edge to core, um (four rows)
HALO = 2.0                  # keep-out around every macro, um
CHANNEL = 12.0              # shared pin channel between two facing macros, um
TAP_PITCH = 25.0            # tapcell distance of the platform script, um

PIN_LAYER = "M5"
PIN_TRACK = (0.012, 0.048)  # offset and pitch of M5 tracks, um
ROW_TRACK = (0.012, 0.048)  # offset and pitch of M4 tracks, um

# Core M5 strap pairs of flow/pdn.tcl (west edge from the core edge, pair
# width, pitch), and the clearance that a macro's pin edge keeps from them.
# pdngen's offset of 0.300 um gives the first strap's centre.
STRAP_PAIR = (0.192, 0.504, 2.7)
STRAP_CLEARANCE = 0.5
PIN_SIZE = (0.024, 0.480)
PIN_PITCH_MIN = 0.288
PIN_PITCH_MAX = 1.008

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
SUPPLY_LAYER = "M9"
SUPPLY_VOLTS = {"VDD": 0.7, "VSS": 0.0}   # typical corner, as for the drop limit

# Macro roles by master, west to east in the order of their consumers
ROLES = {
    "fakeram_256x64": "journal",
    "fakeram_256x128": "map",
    "fakeram7_64x256": "context",
    "fakeram7_256x34": "node",
}

# South edge, west to east, in the queue manager's pin order; then north
SOUTH = [
    ("event", ["ev_valid", "ev_kind", "ev_queue", "ev_cell"]),
    ("redirect", ["rdr_valid", "rdr_redirect", "rdr_slot", "rdr_notice_valid",
                  "rdr_notice_kind", "rdr_notice_queue", "rdr_notice_pointer",
                  "rdr_notice_node"]),
    ("link", ["lnk_valid", "lnk_addr", "lnk_data", "lnk_ready"]),
    ("clock", ["clk"]),
    ("map", ["map_req_valid", "map_req_queue", "map_req_ready", "map_rsp_valid",
             "map_rsp_node", "map_rsp_migrating", "map_rsp_error"]),
    ("config", ["cfg_in_valid", "cfg_in_data", "cfg_in_last", "cfg_in_ready",
                "cfg_out_valid", "cfg_out_data", "cfg_out_last", "cfg_out_ready"]),
    ("reset", ["rst_n"]),
]
NORTH = [
    ("scan", ["scan_in", "scan_out", "scan_en", "scan_mode"]),
    ("tap", ["jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n"]),
]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 4)


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def find_master(db, pattern):
    for lib in db.getLibs():
        for master in lib.getMasters():
            if re.fullmatch(pattern, master.getName()):
                return master
    return None


# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
def measure(db, block, dbu):
    def area(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    cells = 0.0
    flops = 0
    scan_growth = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        cells += area(master)
        name = master.getName()
        if name.startswith("DFF"):
            flops += 1
            flavour = name.rsplit("_", 1)[-1]
            scan = find_master(db, rf"SDFHx1_ASAP7_75t_{flavour}")
            if scan is None:
                sys.exit(f"floorplan: no scan flop of flavour {flavour}")
            scan_growth += max(0.0, area(scan) - area(master))
    macro_area = sum(area(m.getMaster()) for m in macros)
    return cells, flops, scan_growth, macros, macro_area


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def pin_width(master, dbu):
    """Width of the signal pins on the macro's edge, in um."""
    widths = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                widths.add((box.xMax() - box.xMin()) / dbu)
    if len(widths) != 1:
        sys.exit(f"floorplan: {master.getName()} has signal pins of widths {sorted(widths)}")
    return widths.pop()


def crosses_track(low, high):
    """True when an M5 track centre lies within [low, high] um."""
    offset, pitch = PIN_TRACK
    first = math.ceil((low - offset) / pitch - 1e-9)
    return offset + first * pitch <= high + 1e-9


def strap_clearance(low, high):
    """Distance from [low, high] um, taken from the core edge, to the nearest M5 strap pair."""
    offset, width, pitch = STRAP_PAIR
    nearest = float("inf")
    first = math.floor((low - offset) / pitch) - 1
    for k in range(first, first + 4):
        start = offset + k * pitch
        end = start + width
        gap = max(start - high, low - end, 0.0)
        nearest = min(nearest, gap)
    return nearest


def pin_centre_residue(master, dbu):
    """Signal pin centre height modulo the M4 pitch, in database units."""
    pitch = round(ROW_TRACK[1] * dbu)
    residues = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                residues.add(((box.yMin() + box.yMax()) // 2) % pitch)
    if len(residues) != 1:
        sys.exit(f"floorplan: {master.getName()} has signal pins off one M4 pitch")
    return residues.pop()


def off_row_track(y, centre, dbu):
    """Distance in database units from pin centres at macro height y um to the M4 track below."""
    offset, pitch = ROW_TRACK
    return (round(y * dbu) + centre - round(offset * dbu)) % round(pitch * dbu)


def arrange(macros, core, dbu):
    """Pack the macro row against the north edge, from the east edge west."""
    by_role = {role: [] for role in ROLES.values()}
    for inst in macros:
        role = ROLES.get(inst.getMaster().getName())
        if role is None:
            sys.exit(f"floorplan: macro {inst.getName()} of unknown master {inst.getMaster().getName()}")
        by_role[role].append(inst)
    for role, found in by_role.items():
        found.sort(key=lambda inst: natural(inst.getName()))
    expected = {"journal": 2, "map": 4, "context": 1, "node": 2}
    for role, count in expected.items():
        if len(by_role[role]) != count:
            sys.exit(f"floorplan: {len(by_role[role])} {role} macros, expected {count}")

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    lx, ly, ux, uy = core
    placed = []
    channels = []

    def put(inst, x, y, orient, role):
        """Place on the site grid, never east or north of the given corner.

        The fakeram pins are M4 squares 24 or 36 nm wide inside the macro's M4
        obstruction. Where an M5 track crosses a pin, the router offers only a
        via onto it, whose M4 enclosure meets the obstruction, and it found no
        path (DRT-0255). The macro is moved west a site at a time until no
        track crosses its pins, which leaves the router a plain M4 exit, and
        until the core's M5 straps stand clear of the pin edge.

        The pins are 24 nm tall, half the M4 pitch. Off the track centre the
        router joined them with jogs that broke the M4 rules (DRT-0418 and
        DRT-0419 in runs/r07), so the macro is then moved south a row at a
        time until every pin centre lies on an M4 track.
        """
        w, h = size(inst)
        x = snap(x, 0.054)
        y = snap(y, 0.27)
        pin = pin_width(inst.getMaster(), dbu)
        for _ in range(64):
            low = x + w - pin if orient == "MY" else x
            if not crosses_track(low, low + pin) and strap_clearance(low - lx, low + pin - lx) >= STRAP_CLEARANCE:
                break
            x = round(x - 0.054, 4)
        else:
            sys.exit(f"floorplan: no site clears the M5 tracks and straps at the pins of {inst.getName()}")
        centre = pin_centre_residue(inst.getMaster(), dbu)
        for _ in range(8):
            if off_row_track(y, centre, dbu) == 0:
                break
            y = round(y - 0.27, 4)
        else:
            sys.exit(f"floorplan: no row puts the pins of {inst.getName()} on M4 tracks")
        placed.append({"name": inst.getName(), "master": inst.getMaster().getName(), "role": role,
                       "x": x, "y": y, "w": w, "h": h, "orient": orient,
                       "pins": "east" if orient == "MY" else "west"})
        return x, y

    # Context in the north-east corner, pins west
    context = by_role["context"][0]
    cw, ch = size(context)
    context_x, context_y = put(context, ux - cw, uy - ch, "R0", "context")

    # Node banks below it, facing one channel between them
    node_west, node_east = by_role["node"]
    nw, nh = size(node_east)
    east_x, node_y = put(node_east, ux - nw, context_y - nh, "R0", "node")
    west_x, _ = put(node_west, east_x - CHANNEL - nw, node_y, "MY", "node")
    channels.append(("node", west_x + nw, node_y, east_x, node_y + nh))
    column = min(context_x, west_x)

    # The context channel is widened by the context's pin density over that of a map pair.
    map_w, map_h = size(by_role["map"][0])
    context_pins = sum(1 for _ in context.getMaster().getMTerms())
    map_pins = sum(1 for _ in by_role["map"][0].getMaster().getMTerms())
    density = (context_pins / ch) / (2 * map_pins / map_h)
    context_channel = snap(max(CHANNEL, CHANNEL * density), 0.054, up=True)
    channels.append(("context", column - context_channel, uy - min(ch + nh, map_h), column, uy))
    x = column - context_channel

    # Map banks as FN/N pairs, each pair facing its own channel, pairs back to back
    banks = by_role["map"]
    for west, east in reversed(list(zip(banks[0::2], banks[1::2]))):
        east_x, _ = put(east, x - map_w, uy - map_h, "R0", "map")
        west_x, _ = put(west, east_x - CHANNEL - map_w, uy - map_h, "MY", "map")
        channels.append(("map", west_x + map_w, uy - map_h, east_x, uy))
        x = west_x - 2 * HALO
    x += 2 * HALO

    # Journal banks stacked, pins west toward the splice unit, which placement
    # puts west of them. Facing east, their read data crossed the macros on M6
    # and the router found no path at their pins.
    journal_w, journal_h = size(by_role["journal"][0])
    x -= 2 * HALO
    top = uy
    for inst in by_role["journal"]:
        _, top = put(inst, x - journal_w, top - journal_h, "R0", "journal")
    west_edge = x - journal_w - HALO

    return placed, channels, west_edge


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def port_bits(block):
    bits = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        bits.setdefault(base, []).append((int(index.group(1)) if index else 0, name))
    return {base: [name for _, name in sorted(found)] for base, found in bits.items()}


def spread(names, start, end, snap_track):
    """Positions for names between start and end, pitch within its bounds."""
    count = len(names)
    pitch = PIN_PITCH_MAX if count < 2 else min(PIN_PITCH_MAX, (end - start) / count)
    pitch = max(pitch, PIN_PITCH_MIN)
    middle = (start + end) / 2
    first = middle - pitch * (count - 1) / 2
    return [(name, snap_track(first + i * pitch)) for i, name in enumerate(names)], pitch


def place_pins(block, die, spans):
    offset, pitch = PIN_TRACK

    def on_track(x):
        return round(offset + round((x - offset) / pitch) * pitch, 4)

    bits = port_bits(block)
    listed = set()
    pins = []
    for edge, groups in (("south", SOUTH), ("north", NORTH)):
        cursor = 0.0
        for group, ports in groups:
            names = []
            for port in ports:
                if port not in bits:
                    sys.exit(f"floorplan: port {port} is not in the design")
                names += bits[port]
                listed.add(port)
            start, end = spans[group]
            start = max(start, cursor)
            end = max(end, start + PIN_PITCH_MIN * len(names))
            placed, used = spread(names, start, end, on_track)
            if placed[0][1] < cursor:
                shift = cursor - placed[0][1]
                placed = [(name, on_track(x + shift)) for name, x in placed]
            for name, x in placed:
                pins.append({"name": name, "edge": edge, "group": group, "x": x})
            cursor = placed[-1][1] + PIN_PITCH_MIN
            if cursor > die[2] - CORE_MARGIN:
                sys.exit(f"floorplan: {edge} pins overrun the die at group {group}")
    missing = sorted(set(bits) - listed)
    if missing:
        sys.exit(f"floorplan: ports with no place in the pin order: {' '.join(missing)}")
    return pins


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def plan(synth_odb, out_dir):
    db, block, dbu = open_block(synth_odb)
    site = None
    for lib in db.getLibs():
        for candidate in lib.getSites():
            if candidate.getName() == "asap7sc7p5t":
                site = candidate
    if site is None:
        sys.exit("floorplan: no asap7sc7p5t site")
    site_w = site.getWidth() / dbu
    row_h = site.getHeight() / dbu
    tap = find_master(db, r"TAPCELL_ASAP7_75t_.*")

    cells, flops, scan_growth, macros, macro_area = measure(db, block, dbu)

    # Core from the utilization target, with taps counted once the size is
    # known. The die, margins included, keeps the aspect ratio exactly.
    tap_area = 0.0
    for _ in range(3):
        area = (cells + scan_growth + tap_area + macro_area) / UTILIZATION
        height = round(round(math.sqrt(area / ASPECT) / row_h) * row_h, 4)
        if CORE_HEIGHT is not None:
            height = CORE_HEIGHT
        die_h = round(height + 2 * CORE_MARGIN, 4)
        die_w = round(ASPECT * die_h, 4)
        width = snap(die_w - 2 * CORE_MARGIN, site_w)
        rows = height / row_h
        tap_area = rows * (math.ceil(width / TAP_PITCH) + 2) * tap.getWidth() * tap.getHeight() / dbu / dbu
    margin_x = snap((die_w - width) / 2, site_w)
    core = (margin_x, CORE_MARGIN, margin_x + width, CORE_MARGIN + height)
    die = (0.0, 0.0, die_w, die_h)

    placed, channels, west_edge = arrange(macros, core, dbu)
    if west_edge - core[0] < 0.15 * width:
        sys.exit(f"floorplan: the macro row leaves only {west_edge - core[0]:.1f} um of macro-free columns")
    for record in placed:
        if record["y"] < core[1] + 0.25 * height:
            sys.exit(f"floorplan: macro {record['name']} comes within a quarter height of the south edge")

    # Pin spans follow the columns of each interface's consumers
    def columns(role):
        found = [r for r in placed if r["role"] == role]
        return min(r["x"] for r in found), max(r["x"] + r["w"] for r in found)

    journal = columns("journal")
    maps = columns("map")
    context = columns("context")
    spans = {
        "event": (core[0], west_edge * 0.7),
        "redirect": (west_edge * 0.7, west_edge),
        "link": (journal[0], maps[0] - 1.0),
        "clock": (maps[0] - 1.0, maps[0]),
        "map": (maps[0], maps[1]),
        "config": (context[0] - CHANNEL, core[2] - 1.0),
        "reset": (core[2] - 1.0, core[2]),
        "scan": (core[0], west_edge * 0.6),
        "tap": (west_edge * 0.6, west_edge),
    }
    pins = place_pins(block, die, spans)

    record = {
        "die": die, "core": core, "site": [site_w, row_h],
        "utilization": UTILIZATION, "aspect": ASPECT, "halo": HALO, "channel": CHANNEL,
        "cell_area_um2": round(cells, 1), "flops": flops, "scan_growth_um2": round(scan_growth, 1),
        "tap_area_um2": round(tap_area, 1), "macro_area_um2": round(macro_area, 1),
        "west_free_um": round(west_edge - core[0], 2),
        "macros": placed,
        "channels": [{"kind": k, "box": [round(v, 4) for v in box]} for k, *box in channels],
        "pins": pins, "pin_layer": PIN_LAYER,
        "routing_layers": ["M1", "M7"],
    }
    with open(f"{out_dir}/floorplan.json", "w") as out:
        json.dump(record, out, indent=1)

    with open(f"{out_dir}/die.mk", "w") as out:
        out.write(f"export DIE_AREA  = {' '.join(f'{v:.4f}' for v in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(f'{v:.4f}' for v in core)}\n")

    with open(f"{out_dir}/macros.tcl", "w") as out:
        for m in placed:
            out.write(f"place_macro -macro_name {{{m['name']}}} -location {{{m['x']:.4f} {m['y']:.4f}}} "
                      f"-orientation {m['orient']} -exact\n")
        out.write("\n")
        for kind, x1, y1, x2, y2 in channels:
            out.write(f"create_blockage -soft -region {{{x1 + HALO:.4f} {y1:.4f} {x2 - HALO:.4f} {y2:.4f}}}\n")

    with open(f"{out_dir}/pins.tcl", "w") as out:
        for pin in pins:
            y = die[1] if pin["edge"] == "south" else die[3]
            out.write(f"place_pin -pin_name {{{pin['name']}}} -layer {PIN_LAYER} "
                      f"-location {{{pin['x']:.4f} {y:.4f}}} -pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} "
                      f"-force_to_die_boundary\n")

    print(f"floorplan: cells {cells:.0f} um2 ({flops} flops, scan +{scan_growth:.0f} um2), "
          f"macros {macro_area:.0f} um2, taps {tap_area:.0f} um2")
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {width:.2f} x {height:.2f} um, "
          f"macro-free west {west_edge - core[0]:.1f} um, context channel "
          f"{channels[1][3] - channels[1][1]:.1f} um")


# ----------------------------------------------------------------------------
# Supply sources: each bump as its pad on the top straps
# ----------------------------------------------------------------------------
def sources(pdn_odb, out_dir):
    db, block, dbu = open_block(pdn_odb)
    die = block.getDieArea()
    width = die.xMax() / dbu
    height = die.yMax() / dbu

    straps = {"VDD": [], "VSS": []}
    for net_name in straps:
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"sources: no supply net {net_name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != SUPPLY_LAYER:
                    continue
                straps[net_name].append(((box.xMin() + box.xMax()) / 2 / dbu,
                                         box.yMin() / dbu, box.yMax() / dbu))
        if not straps[net_name]:
            sys.exit(f"sources: {net_name} has no {SUPPLY_LAYER} straps")

    # Bump array centred on the die, VDD and VSS in a checkerboard
    columns = int((width - PAD_SIZE) // BUMP_PITCH) + 1
    rows = int((height - PAD_SIZE) // BUMP_PITCH) + 1
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for i in range(columns):
        for j in range(rows):
            bumps.append(("VDD" if (i + j) % 2 == 0 else "VSS", x0 + i * BUMP_PITCH, y0 + j * BUMP_PITCH))

    points = {"VDD": [], "VSS": []}
    half = PAD_SIZE / 2
    for net_name, bx, by in bumps:
        under = [s for s in straps[net_name] if abs(s[0] - bx) <= half]
        if not under:
            sys.exit(f"sources: no {net_name} strap under the pad at ({bx:.1f}, {by:.1f})")
        for x, y_low, y_high in under:
            for step in range(5):
                y = by - half + step * PAD_SIZE / 4
                if y_low <= y <= y_high:
                    points[net_name].append((round(x, 3), round(y, 3)))

    with open(f"{out_dir}/power_sources.toml", "w") as out:
        out.write("# Generated by flow/floorplan.py: supply bumps as pads on the M9 straps\n")
        out.write("[power]\n")
        for net_name, found in points.items():
            listed = ", ".join(f'["{SUPPLY_LAYER}", {x}, {y}]' for x, y in found)
            out.write(f"sources.{net_name} = [{listed}]\n")
    for net_name in points:
        with open(f"{out_dir}/bumps_{net_name}.loc", "w") as out:
            for name, bx, by in bumps:
                if name == net_name:
                    out.write(f"{bx:.3f},{by:.3f},{PAD_SIZE},{SUPPLY_VOLTS[net_name]}\n")
    with open(f"{out_dir}/bumps.json", "w") as out:
        json.dump({"pitch": BUMP_PITCH, "pad": PAD_SIZE, "bumps": bumps,
                   "points": {k: len(v) for k, v in points.items()}}, out, indent=1)
    print(f"sources: {columns} x {rows} bumps, "
          f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS points on {SUPPLY_LAYER}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("plan", "sources"):
        sys.exit("usage: floorplan.py plan|sources ODB OUT_DIR")
    {"plan": plan, "sources": sources}[sys.argv[1]](sys.argv[2], sys.argv[3])
