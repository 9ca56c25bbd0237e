#!/usr/bin/env python3
# ============================================================================
# handoff_ir.py : static drop summary and drop maps of one workload
# ============================================================================
#
# Usage:
#   $PYTHON_EXE flow/handoff_ir.py signoff RUN --workload NAME --odb ODB --floorplan DIR
#       --limits TOML --sources TOML --out DIR
#   $PYTHON_EXE flow/handoff_ir.py flow IR_DIR --workload NAME --log LOG --odb ODB --floorplan DIR
#       --limits TOML [--activity VCD] --out DIR

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
CSV_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 1.0
WIDTH = 2000

# Drop bands, low to high
PALETTE = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c,
           0xa4fc3b, 0xd1e834, 0xf3c63a, 0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0402]


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing or empty")
    return path


def near(a, b, relative, absolute=0.0):
    return abs(a - b) <= max(relative * max(abs(a), abs(b)), absolute)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_voltages(path):
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != CSV_HEADER:
            raise InputError(f"{path}: header {header} is not {CSV_HEADER}")
        nodes = []
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} fields, 6 expected")
            try:
                nodes.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable line {','.join(row)}")
    if not nodes:
        raise InputError(f"{path} holds no node")
    return nodes


def read_grid_reports(path):
    """The solver's IR report blocks of a log, by net."""
    fields = {"Total power": "total_w", "Supply voltage": "supply_v", "Average IR drop": "mean_v",
              "Worstcase IR drop": "worst_v"}
    reports = {}
    current = None
    inside = False
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("##########"):
                inside = "IR report" in line
                current = None
                continue
            match = re.match(r"^(Net|Total power|Supply voltage|Average IR drop|Worstcase IR drop)\s*:\s*(\S+)", line)
            if not inside or not match:
                continue
            key, value = match.groups()
            if key == "Net":
                if value in reports:
                    raise InputError(f"{path}: two IR reports of {value}")
                current = reports.setdefault(value, {})
            elif current is not None:
                current[fields[key]] = float(value)
    for net, report in reports.items():
        missing = set(fields.values()) - set(report)
        if missing:
            raise InputError(f"{path}: the IR report of {net} has no {', '.join(sorted(missing))}")
    return reports


def read_macros(floorplan_dir):
    path = need(os.path.join(floorplan_dir, "floorplan.json"))
    with open(path) as handle:
        plan = json.load(handle)
    macros = [{"name": m["name"], "master": m["master"],
               "box": (m["x"], m["y"], m["x"] + m["w"], m["y"] + m["h"])} for m in plan.get("macros", [])]
    if not macros:
        raise InputError(f"{path} lists no macro")
    return plan["die"], macros


def read_macro_mw(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise InputError(f"{path} has no [power.macro_mw]")
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Workload from the sign-off run's power and ir checks
# ----------------------------------------------------------------------------
def from_signoff(args, macros):
    run = args.run
    with open(need(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)

    # The run must have judged the database that is handed off.
    judged = [value for key, value in report.get("inputs", {}).items() if key.endswith("/6_final.odb")]
    if len(judged) != 1:
        raise InputError(f"{run}/report.json names {len(judged)} final databases, 1 expected")
    if judged[0] != sha256(args.odb):
        raise InputError(f"{run} judged another database than {args.odb}")

    power = report.get("checks", {}).get("power", {})
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    wanted = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
              "combinational_power_mw", "pad_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise InputError(f"{run}/report.json: the power check has no {', '.join(missing)}")
    split = [("Macros", figures["macro_power_mw"]), ("Sequential", figures["sequential_power_mw"]),
             ("Clock network", figures["clock_power_mw"]), ("Combinational", figures["combinational_power_mw"])]
    if figures["pad_power_mw"]:
        split.append(("Pads", figures["pad_power_mw"]))
    if not near(sum(value for _, value in split), figures["power_mw"], 0.001):
        raise InputError(f"{run}/report.json: the power groups do not add up to power_mw")

    total_text = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    run_match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_text)
    window = next((re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
                   for note in power.get("notes", []) if "activity is counted" in note), None)
    if not run_match or not window:
        raise InputError(f"{run}/report.json: the power check does not name its run and window")
    test, mode, corner = run_match.groups()

    # Liberty gives a macro's pin power; sign-off adds the limits figure for its array.
    macro_mw = read_macro_mw(args.limits)
    liberty = {}
    with open(need(os.path.join(run, "power", "instances.tsv")), newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "total_w"} <= set(rows.fieldnames or []):
            raise InputError(f"{run}/power/instances.tsv has no instance and total_w columns")
        for row in rows:
            liberty[row["instance"]] = float(row["total_w"]) * 1e3
    used = {}
    for macro in macros:
        if macro["name"] not in liberty:
            raise InputError(f"{run}/power/instances.tsv has no {macro['name']}")
        if macro["master"] not in macro_mw:
            raise InputError(f"{args.limits} has no power figure for {macro['master']}")
        used[macro["name"]] = (liberty[macro["name"]], macro_mw[macro["master"]])
    if not near(sum(a + b for a, b in used.values()), figures["macro_power_mw"], 0.005):
        raise InputError(f"{run}: the macros' Liberty power and figures do not add up to macro_power_mw")

    grids = {}
    for rail in RAILS:
        grids.update(read_grid_reports(os.path.join(run, "ir", f"{rail}.log")))
    if not near(grids["VDD"]["total_w"] * 1e3, figures["power_mw"], 0.005, 0.05):
        raise InputError(f"{run}/ir/VDD.log: the solver's total power is not the power check's power_mw")
    with open(need(args.sources), "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})

    return {
        "title": f"{args.workload} workload, sign-off run",
        "grids": grids,
        "voltages": {rail: os.path.join(run, "ir", f"{rail}.voltage.csv") for rail in RAILS},
        "power_mw": figures["power_mw"],
        "split": split,
        "macro_power": used,
        "sources": {rail: [(x, y) for _, x, y in sources.get(rail, [])] for rail in RAILS},
        "inputs": [
            ("Source", f"sign-off run {run} (power and ir checks)"),
            ("Database", f"{args.odb} (sha256 {judged[0][:16]}, as judged by the run)"),
            ("Activity", f"the run's own annotation (activity/activity.tcl) of the testbench run {test}, "
                         f"counted from {window.group(1)} to {window.group(2)} ns of {window.group(3)} ns"),
            ("Power", f"mode {mode}, corner {corner}, parasitics extracted by the run"),
            ("Macro power", f"Liberty power at the activity, plus power.macro_mw of {args.limits} for each instance"),
            ("Sources", f"{len(sources.get('VDD', []))} VDD and {len(sources.get('VSS', []))} VSS points on M9 "
                        f"from {args.sources}"),
        ],
    }


# ----------------------------------------------------------------------------
# Workload from flow/ir.tcl
# ----------------------------------------------------------------------------
def from_flow(args, macros):
    run = args.run
    summary_path = need(os.path.join(run, "ir_summary.txt"))
    if os.path.getmtime(summary_path) < os.path.getmtime(need(args.odb)):
        raise InputError(f"{summary_path} is older than {args.odb}")
    with open(summary_path) as handle:
        first = handle.readline()
    match = re.match(r"cells [\d.]+ mW \((.*)\), macros [\d.]+ mW", first)
    if not match:
        raise InputError(f"{summary_path}: unreadable first line {first.strip()}")
    basis = match.group(1)
    if args.activity:
        need(args.activity)
        if basis != f"activity of {os.path.basename(args.activity)}":
            raise InputError(f"{summary_path} was computed from '{basis}', not from {args.activity}")
        activity = f"{args.activity}, read by flow/ir.tcl"
    elif basis.startswith("activity of"):
        raise InputError(f"{summary_path} was computed from {basis}: name it with --activity")
    else:
        activity = f"none; {basis}"

    # Group totals of report_power, in watts
    groups = {}
    with open(need(os.path.join(run, "power.rpt"))) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = float(fields[4]) * 1e3
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(groups)
    if missing:
        raise InputError(f"{run}/power.rpt has no {', '.join(sorted(missing))} line")

    grids = read_grid_reports(args.log)
    if set(grids) != set(RAILS):
        raise InputError(f"{args.log} holds IR reports of {sorted(grids)}, not of {list(RAILS)}")
    solver_mw = grids["VDD"]["total_w"] * 1e3
    cells_mw = groups["Total"] - groups["Macro"] - groups["Pad"]

    # ir.tcl sets each macro's power for the solver, in place of its Liberty
    # power: the limits figure alone, or what it lists in macros.csv.
    macro_mw = read_macro_mw(args.limits)
    listed = os.path.join(run, "macros.csv")
    used = {}
    if os.path.exists(listed):
        with open(listed, newline="") as handle:
            rows = csv.DictReader(handle)
            if not {"instance", "liberty_mw", "figure_mw"} <= set(rows.fieldnames or []):
                raise InputError(f"{listed} has no instance, liberty_mw and figure_mw columns")
            for row in rows:
                used[row["instance"]] = (float(row["liberty_mw"]), float(row["figure_mw"]))
        rule = f"Liberty power at the activity plus power.macro_mw of {args.limits} ({listed})"
    else:
        for macro in macros:
            if macro["master"] not in macro_mw:
                raise InputError(f"{args.limits} has no power figure for {macro['master']}")
            used[macro["name"]] = (None, macro_mw[macro["master"]])
        rule = f"power.macro_mw of {args.limits} for each instance, in place of its Liberty power"
    missing = [macro["name"] for macro in macros if macro["name"] not in used]
    if missing:
        raise InputError(f"no power for macro {missing[0]} in {run}")
    macros_mw = sum((a or 0.0) + b for a, b in used.values())
    if not near(cells_mw + macros_mw, solver_mw, 0.005, 0.05):
        raise InputError(f"{args.log}: the solver's {solver_mw:.2f} mW is not the cells' {cells_mw:.2f} mW "
                         f"and the macros' {macros_mw:.2f} mW")

    bumps = {}
    for rail in RAILS:
        with open(need(os.path.join(args.floorplan, f"bumps_{rail}.loc"))) as handle:
            bumps[rail] = [tuple(float(v) for v in line.split(",")[:2]) for line in handle if line.strip()]

    return {
        "title": f"{args.workload} workload, flow/ir.tcl",
        "grids": grids,
        "voltages": {rail: os.path.join(run, f"{rail}.voltage.csv") for rail in RAILS},
        "power_mw": cells_mw + macros_mw,
        "split": [("Macros", macros_mw), ("Sequential", groups["Sequential"]),
                  ("Clock network", groups["Clock"]), ("Combinational", groups["Combinational"])],
        "macro_power": used,
        "sources": bumps,
        "inputs": [
            ("Source", f"flow/ir.tcl outputs in {run}, log {args.log}"),
            ("Database", f"{args.odb}"),
            ("Activity", activity),
            ("Power", "typical corner, as flow/ir.tcl reads it"),
            ("Macro power", rule),
            ("Sources", f"{len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps from "
                        f"{args.floorplan}/bumps_*.loc"),
        ],
    }


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
def draw(png, die, macros, nodes, drops, sources, title, worst):
    import klayout.db as db
    from gds_picture import blank_view

    view, layout, top = blank_view("drop")
    styles = {}

    def layer(name, frame, fill, dither):
        number = layout.layer(db.LayerInfo(len(styles) + 1, 0, name))
        styles[number] = (frame, fill, dither)
        return number

    def text(number, string, x, y, size):
        shape = db.DText(string, db.DTrans(db.DVector(x, y)))
        shape.size = size
        top.shapes(number).insert(shape)

    bands = [layer(f"band{i}", colour, colour, 0) for i, colour in enumerate(PALETTE)]
    outline = layer("die", 0x000000, 0xffffff, 1)
    macro_layer = layer("macro", 0x202020, 0xffffff, 1)
    source_layer = layer("source", 0x000000, 0x000000, 0)
    marker = layer("worst", 0xff00ff, 0xffffff, 1)
    labels = layer("text", 0x000000, 0x000000, 0)

    # Worst drop in each bin
    x0, y0, x1, y1 = die
    step = worst / len(PALETTE) if worst > 0 else 1.0
    binned = {}
    for (name, x, y, _), drop in zip(nodes, drops):
        key = (int((x - x0) // BIN_UM), int((y - y0) // BIN_UM))
        binned[key] = max(binned.get(key, 0.0), drop)
    for (i, j), drop in binned.items():
        band = min(int(drop / step), len(PALETTE) - 1)
        top.shapes(bands[band]).insert(db.DBox(x0 + i * BIN_UM, y0 + j * BIN_UM,
                                               x0 + (i + 1) * BIN_UM, y0 + (j + 1) * BIN_UM))

    top.shapes(outline).insert(db.DBox(*die))
    for macro in macros:
        top.shapes(macro_layer).insert(db.DBox(*macro["box"]))
        short = macro["name"].split("/")[-2] if "/" in macro["name"] else macro["name"]
        text(labels, short.removeprefix("u_mem_"), macro["box"][0] + 1.0, macro["box"][3] - 3.0, 2.0)
    for x, y in sources:
        top.shapes(source_layer).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
    worst_node = max(zip(nodes, drops), key=lambda pair: pair[1])[0]
    top.shapes(marker).insert(db.DBox(worst_node[1] - 2.5, worst_node[2] - 2.5, worst_node[1] + 2.5, worst_node[2] + 2.5))

    # Title and scale below the die
    height = y1 - y0
    text(labels, title, x0, y0 - 0.06 * height, 3.0)
    key_y = y0 - 0.16 * height
    key_w = (x1 - x0) / len(PALETTE)
    for i, number in enumerate(bands):
        top.shapes(number).insert(db.DBox(x0 + i * key_w, key_y, x0 + (i + 1) * key_w - 0.5, key_y + 0.05 * height))
        text(labels, f"{i * step * 1e3:.2f}", x0 + i * key_w, key_y - 0.04 * height, 2.0)
    text(labels, f"{worst * 1e3:.2f} mV", x1 - 0.04 * (x1 - x0), key_y - 0.04 * height, 2.0)

    view.add_missing_layers()
    for node in view.each_layer():
        frame, fill, dither = styles[node.layer_index()]
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        node.width = 2 if node.layer_index() == marker else 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    frame = db.DBox(x0 - 4, key_y - 0.08 * height, x1 + 4, y1 + 4)
    view.zoom_box(frame)
    view.save_image(png, WIDTH, int(WIDTH * frame.height() / frame.width()))


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Static drop summary and drop maps of one workload")
    parser.add_argument("source", choices=("signoff", "flow"))
    parser.add_argument("run", help="sign-off run folder, or the output folder of flow/ir.tcl")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan", required=True, help="folder with floorplan.json and bumps_*.loc")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sources", help="power sources of the sign-off run")
    parser.add_argument("--log", help="log of flow/ir.tcl")
    parser.add_argument("--activity", help="VCD that flow/ir.tcl read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.source == "signoff" and not args.sources:
        parser.error("signoff needs --sources")
    if args.source == "flow" and not args.log:
        parser.error("flow needs --log")

    try:
        die, macros = read_macros(args.floorplan)
        work = (from_signoff if args.source == "signoff" else from_flow)(args, macros)
        supply = work["grids"]["VDD"]["supply_v"]
        if supply <= 0:
            raise InputError("the VDD report gives no supply voltage")

        rails = {}
        for rail in RAILS:
            if rail not in work["grids"]:
                raise InputError(f"no IR report of {rail}")
            nodes = read_voltages(work["voltages"][rail])
            drops = [supply - v if rail == "VDD" else v for _, _, _, v in nodes]
            worst = max(drops)
            if not near(worst, work["grids"][rail]["worst_v"], 0.002, 6e-6):
                raise InputError(f"{work['voltages'][rail]}: worst drop {worst * 1e3:.3f} mV, "
                                 f"the solver reported {work['grids'][rail]['worst_v'] * 1e3:.3f} mV")
            at = {name: drop for (name, _, _, _), drop in zip(nodes, drops)}
            missing = [macro["name"] for macro in macros if macro["name"] not in at]
            if missing:
                raise InputError(f"{work['voltages'][rail]} has no node of macro {missing[0]}")
            rails[rail] = (nodes, drops, worst, at)

        os.makedirs(args.out, exist_ok=True)
        pictures = {}
        for rail, (nodes, drops, worst, _) in rails.items():
            png = os.path.join(args.out, f"{args.workload}_{rail}.png")
            title = (f"qme {rail} static drop, {work['title']}: worst {worst * 1e3:.2f} mV "
                     f"({100 * worst / supply:.2f}% of {supply:g} V), {work['power_mw']:.1f} mW")
            draw(png, die, macros, nodes, drops, work["sources"].get(rail, []), title, worst)
            pictures[rail] = png
    except InputError as problem:
        sys.exit(f"handoff_ir: {problem}")
    except (KeyError, ValueError) as problem:
        sys.exit(f"handoff_ir: unreadable input ({problem!r})")

    rule = "=" * 78
    line = "-" * 78
    out = [rule, f"Static IR drop of qme, {work['title']}", "Generated by flow/handoff_ir.py", rule]
    out += [f"{key:<12} {value}" for key, value in work["inputs"]]
    out += [f"{'Supply':<12} {supply:g} V", ""]

    out += [line, "1 Drop per rail", line,
            "Static drop at the cell and macro terminals, against the rail's ideal level.", "",
            f"  {'Rail':<5} {'Worst (mV)':>10} {'Worst (%)':>10} {'Mean (mV)':>10}   Where"]
    for rail, (nodes, drops, worst, _) in rails.items():
        name, x, y, _ = max(zip(nodes, drops), key=lambda pair: pair[1])[0]
        out.append(f"  {rail:<5} {worst * 1e3:>10.2f} {100 * worst / supply:>10.2f} "
                   f"{work['grids'][rail]['mean_v'] * 1e3:>10.2f}   {name} ({x:.2f}, {y:.2f})")

    total = work["power_mw"]
    out += ["", line, "2 Power", line,
            "Power that the solver drew from both rails, by group.", "",
            f"  {'Group':<16} {'Power (mW)':>10} {'Share':>8}"]
    for group, value in work["split"]:
        out.append(f"  {group:<16} {value:>10.2f} {100 * value / total:>7.1f}%")
    out.append(f"  {'Total':<16} {total:>10.2f} {100.0:>7.1f}%")

    out += ["", line, "3 Drop at each macro", line,
            "Each macro draws its current at one node, at its centre.", "",
            f"  {'Instance':<46} {'Master':<16} {'Liberty':>7} {'Figure':>7} {'VDD':>6} {'VSS':>6}",
            f"  {'':<46} {'':<16} {'(mW)':>7} {'(mW)':>7} {'(mV)':>6} {'(mV)':>6}"]
    for macro in macros:
        liberty, figure = work["macro_power"][macro["name"]]
        liberty = "-" if liberty is None else f"{liberty:.2f}"
        out.append(f"  {macro['name']:<46} {macro['master']:<16} {liberty:>7} {figure:>7.2f} "
                   f"{rails['VDD'][3][macro['name']] * 1e3:>6.2f} {rails['VSS'][3][macro['name']] * 1e3:>6.2f}")

    out += ["", line, "4 Drop maps", line,
            f"Worst drop in each {BIN_UM:g} um square, in {len(PALETTE)} bands from 0 to the rail's worst drop.",
            "Black squares are the supply sources, the magenta square is the worst node.", ""]
    out += [f"  {rail}  {os.path.basename(png)}" for rail, png in pictures.items()]

    report = os.path.join(args.out, f"{args.workload}_ir.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"handoff_ir: wrote {report} and {', '.join(os.path.basename(p) for p in pictures.values())}")


if __name__ == "__main__":
    main()
