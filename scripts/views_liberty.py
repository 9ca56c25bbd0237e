#!/usr/bin/env python3
# ============================================================================
# views_liberty.py : derated late and early Liberty views
# ============================================================================
"""Late and early Liberty views from write_timing_model and measured arcs.

Usage: views_liberty.py MODEL_LIB ARCS_CSV LATE_LIB EARLY_LIB

MODEL_LIB is the corner's model from flow/views.tcl, ARCS_CSV its figures
from flow/views_arcs.tcl. The late view carries the derated setup and hold
constraints and the late clock-to-output delays, and the early view the same
constraints with the early delays. A parent reads them with read_liberty
-max and -min. Each clock-to-output table is scaled by the ratio of the
timed delay to the model's at the SDC's load, where the two must agree
without derates. The supply pins become pg_pin groups. Exit status 1 when a
figure without derates differs from the model, an arc lacks its figures or a
figure lacks its arc.
"""

import csv
import re
import sys

# The timing model lumps an output's wire into its load, while the block's
# timing adds the wire's RC delay, about 2.3 ps on the 34 um scan_out wires
# at FF. The views are scaled to the timed figure, so the model need only
# come near it.
TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.01
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
CLOCKED_OUTPUTS = {"rising_edge": "rise", "falling_edge": "fall"}


class LibertyError(Exception):
    pass


def tolerance(reference):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []
        self.end = None

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')


def split_args(text):
    return [part.strip().strip('"') for part in text.split(",")] if text.strip() else []


def parse(path):
    """Library group tree of a Liberty file as write_timing_model writes it."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    root = None
    stack = []
    for number, line in enumerate(lines):
        text = line.strip()
        if not text or text.startswith("/*") or text.startswith("//"):
            continue
        opened = GROUP_OPEN.match(line)
        if opened:
            group = Group(opened.group(1), split_args(opened.group(2)), number)
            if stack:
                stack[-1].children.append(group)
            elif root is None:
                root = group
            else:
                raise LibertyError(f"{path}:{number + 1}: second top-level group")
            stack.append(group)
            continue
        if text == "}":
            if not stack:
                raise LibertyError(f"{path}:{number + 1}: unbalanced brace")
            stack.pop().end = number
            continue
        if not stack:
            raise LibertyError(f"{path}:{number + 1}: statement outside the library: {text}")
        complex_attribute = COMPLEX.match(line)
        if complex_attribute:
            stack[-1].complex[complex_attribute.group(1)] = (complex_attribute.group(2), number)
            continue
        simple = SIMPLE.match(line)
        if simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
            continue
        raise LibertyError(f"{path}:{number + 1}: unparsed line: {text}")
    if stack or root is None or root.kind != "library":
        raise LibertyError(f"{path}: no complete library group")
    return root, lines


def numbers(argument):
    return [float(value) for value in argument.strip().strip('"').replace('"', "").split(",") if value.strip()]


def pins(cell):
    found = []
    for child in cell.children:
        if child.kind == "pin":
            found.append(child)
        elif child.kind == "bus":
            found.extend(child.find("pin"))
    return found


class Arc:
    """One timing group: constraint values or clock-to-output tables by rf."""

    def __init__(self, pin, timing):
        self.pin = pin.name()
        self.related = timing.attributes.get("related_pin", "")
        self.type = timing.attributes.get("timing_type", "")
        self.capacitance = float(pin.attributes.get("capacitance", "0"))
        self.tables = {}
        for table in timing.children:
            if "values" not in table.complex:
                raise LibertyError(f"{self.pin}: {table.kind} has no values")
            index = numbers(table.complex["index_1"][0]) if "index_1" in table.complex else []
            values = numbers(table.complex["values"][0])
            if index and len(index) != len(values):
                raise LibertyError(f"{self.pin}: {table.kind} has {len(values)} values for {len(index)} loads")
            self.tables[table.kind] = (index, values, table.complex["values"][1])

    def value(self, kind, load=None):
        """Scalar, or the table at a total load, linear between index points."""
        index, values, _ = self.tables[kind]
        if not index:
            return values[0]
        if load <= index[0]:
            low = 0
        elif load >= index[-1]:
            low = len(index) - 2
        else:
            low = max(i for i in range(len(index) - 1) if index[i] <= load)
        share = (load - index[low]) / (index[low + 1] - index[low])
        return values[low] + share * (values[low + 1] - values[low])


def read_arcs(path):
    """Arcs of the library's one cell, keyed by (pin, related pin, timing type)."""
    root, lines = parse(path)
    cells = root.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    pin_groups = pins(cells[0])
    for pin in pin_groups:
        for timing in pin.find("timing"):
            arc = Arc(pin, timing)
            key = (arc.pin, arc.related, arc.type)
            if key in arcs and arc.type in {**CONSTRAINTS, **CLOCKED_OUTPUTS}:
                raise LibertyError(f"{path}: two {arc.type} arcs of {arc.pin} against {arc.related}")
            arcs[key] = arc
    return root, lines, cells[0], pin_groups, arcs


def read_figures(path):
    """Measured figures: {(port, clock, edge, check, rf, derated, load): ps}."""
    figures = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise LibertyError(f"{path}: no figures")
    for row in rows:
        try:
            key = (row["port"], row["clock"], row["edge"], row["check"], row["rf"],
                   row["derated"] == "1", float(row["load"]) if row["load"] else None)
            value = float(row["ps"])
        except (KeyError, TypeError, ValueError) as error:
            raise LibertyError(f"{path}: unparsed row {row}: {error}")
        if key in figures:
            merge = min if key[3] == "early" else max
            value = merge(value, figures[key])
        figures[key] = value
    return figures


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def build(model_path, figures_path):
    root, lines, cell, pin_groups, arcs = read_arcs(model_path)
    figures = read_figures(figures_path)
    faults = []
    late_lines = list(lines)
    early_lines = list(lines)
    used = set()

    def figure(key):
        if key not in figures:
            return None
        used.add(key)
        return figures[key]

    def write(target, line_number, values):
        text = target[line_number]
        start = text.index("values(")
        listed = ", ".join(f"{value:.5f}" for value in values)
        target[line_number] = f'{text[:start]}values("{listed}");'

    for (pin, related, kind), arc in sorted(arcs.items()):
        if kind in CONSTRAINTS:
            check, edge = CONSTRAINTS[kind]
            for table, rf in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                if table not in arc.tables:
                    continue
                model = arc.value(table)
                bare = figure((pin, related, edge, check, rf, False, None))
                derated = figure((pin, related, edge, check, rf, True, None))
                if bare is None or derated is None:
                    faults.append(f"{pin} {kind} {rf} against {related}: no figure")
                    continue
                if abs(bare - model) > tolerance(bare):
                    faults.append(f"{pin} {kind} {rf} against {related}: model {model:.2f} ps, "
                                  f"timed without derates {bare:.2f} ps")
                line_number = arc.tables[table][2]
                write(late_lines, line_number, [derated])
                write(early_lines, line_number, [derated])
        elif kind in CLOCKED_OUTPUTS:
            edge = CLOCKED_OUTPUTS[kind]
            for table, rf in (("cell_rise", "rise"), ("cell_fall", "fall")):
                if table not in arc.tables:
                    continue
                index, values, line_number = arc.tables[table]
                timed = {key[3:]: value for key, value in figures.items()
                         if key[:3] == (pin, related, edge) and key[4] == rf}
                loads = {key[3] for key in timed}
                if len(loads) != 1:
                    faults.append(f"{pin} {kind} {rf} from {related}: timed at {len(loads)} loads, expected one")
                    continue
                load = loads.pop()
                model = arc.value(table, load + arc.capacitance)
                bare = figure((pin, related, edge, "late", rf, False, load))
                figure((pin, related, edge, "early", rf, False, load))
                late = figure((pin, related, edge, "late", rf, True, load))
                early = figure((pin, related, edge, "early", rf, True, load))
                if None in (bare, late, early):
                    faults.append(f"{pin} {kind} {rf} from {related}: no figure")
                    continue
                if abs(bare - model) > tolerance(bare):
                    faults.append(f"{pin} {kind} {rf} from {related} at {load:g} fF: model "
                                  f"{model:.2f} ps, timed without derates {bare:.2f} ps")
                write(late_lines, line_number, [value * late / model for value in values])
                write(early_lines, line_number, [value * early / model for value in values])

    for key in sorted(set(figures) - used, key=str):
        port, clock, edge, check, rf, derated, load = key
        if not derated and check in ("setup", "hold", "late"):
            faults.append(f"{port} {check} {rf} against {clock} ({edge}): timed, but the model has no arc")

    # A distinct library name keeps a parent's timer from warning that the
    # library already exists when it reads both views.
    early_lines[root.line] = early_lines[root.line].replace(f"({root.name()})", f"({root.name()}_early)", 1)

    supply_pins = [pin for pin in pin_groups if pin.name() in SUPPLIES]
    for target in (late_lines, early_lines):
        mark_supplies(target, root, supply_pins)
    comment = ('  comment                        : "Generated by scripts/views_liberty.py from '
               'write_timing_model and flow/views_arcs.tcl ({}, derated)";')
    for target, view in ((late_lines, "late"), (early_lines, "early")):
        for number, line in enumerate(target):
            if line.strip().startswith("comment") and number < 10:
                target[number] = comment.format(view)
                break
        else:
            faults.append(f"{model_path}: no comment line in the library header")
    return faults, late_lines, early_lines


def mark_supplies(target, root, supply_pins):
    """Supply pins as pg_pin groups, with the library's voltage map."""
    voltage = root.attributes.get("nom_voltage")
    if voltage is None:
        raise LibertyError("library has no nom_voltage")
    for pin in supply_pins:
        name = pin.name()
        indent = target[pin.line][: len(target[pin.line]) - len(target[pin.line].lstrip())]
        target[pin.line] = f'{indent}pg_pin("{name}") {{'
        inner = indent + "  "
        body = [f"{inner}voltage_name : {name};", f"{inner}pg_type : {SUPPLIES[name]};"]
        for number in range(pin.line + 1, pin.end):
            target[number] = None
        target[pin.line + 1] = "\n".join(body)
    for number, line in enumerate(target):
        if line is not None and line.strip().startswith("nom_voltage"):
            mapped = [f"  voltage_map ({name}, {voltage if SUPPLIES[name] == 'primary_power' else '0.0'});"
                      for name in SUPPLIES]
            target[number] = line + "\n" + "\n".join(mapped)
            break
    target[:] = [line for line in target if line is not None]


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    model_path, figures_path, late_path, early_path = sys.argv[1:]
    try:
        faults, late_lines, early_lines = build(model_path, figures_path)
    except (OSError, LibertyError) as error:
        print(f"views_liberty: {error}")
        sys.exit(1)
    for fault in faults:
        print(f"views_liberty: {fault}")
    if faults:
        print(f"views_liberty: {len(faults)} faults, no view written")
        sys.exit(1)
    for path, lines in ((late_path, late_lines), (early_path, early_lines)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    print(f"views_liberty: {late_path} and {early_path} written")


if __name__ == "__main__":
    main()
