#!/usr/bin/env python3
# =============================================================================
# tap_map.py : TAP register map from the RTL, checked against the document
# =============================================================================

import argparse
import ast
import hashlib
import os
import re
import sys
import textwrap

# BIST procedure and its failing example (macro, row)
IDLE_TCK = 100
FAIL_EXAMPLE = (2, 5)


class MapError(Exception):
    pass


def fail(message):
    print(f"TAP MAP FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

def literal(text):
    """Value of an integer or sized SystemVerilog literal."""
    found = re.fullmatch(r"\s*(?:(\d+)?'([bBhHdD]))?([0-9a-fA-F_]+)\s*", text)
    if not found:
        return None
    base = {"b": 2, "h": 16, "d": 10}.get((found.group(2) or "d").lower())
    return int(found.group(3).replace("_", ""), base)


def evaluate(expression, names):
    """Integer arithmetic on literals and known parameter names."""
    text = expression.replace("mbist_pkg::", "")
    text = re.sub(r"\d*'[bBhHdD][0-9a-fA-F_]+", lambda found: str(literal(found.group(0))), text)

    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult)):
            left, right = value(node.left), value(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right}[type(node.op)]
        raise MapError(f"cannot evaluate '{expression}'")

    try:
        return value(ast.parse(text.strip(), mode="eval"))
    except SyntaxError:
        raise MapError(f"cannot evaluate '{expression}'") from None


def read_parameters(path, names=None):
    """localparams of one file, evaluated in order, with their widths."""
    names = dict(names or {})
    widths = {}
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    # A parameter that is not plain arithmetic stays unknown, and any use of it fails.
    for kind, msb, name, expression in re.findall(
            r"localparam\s+(int|logic)\s*(?:\[([^:\]]+):\s*0\s*\])?\s*(\w+)\s*=\s*([^;]+);", text):
        try:
            names[name] = evaluate(expression, names)
            widths[name] = 32 if kind == "int" else evaluate(msb, names) + 1 if msb else 1
        except MapError:
            names.pop(name, None)
    return names, widths


def read_rtl(rtl_dir):
    """Instructions, register lengths, IDCODE and BIST result layout from the RTL."""
    package = os.path.join(rtl_dir, "mbist_pkg.sv")
    names, widths = read_parameters(package)
    for name in ("IR_W", "IR_CAPTURE", "IDCODE_VALUE", "MACROS", "ROW_W", "BIST_STAT_W",
                 "MBIST_CTRL_W", "MBIST_STATUS_W"):
        if name not in names:
            raise MapError(f"{package}: {name} is not defined")
    instructions = {name[3:]: names[name] for name in names
                    if name.startswith("IR_") and name not in ("IR_W", "IR_CAPTURE")}
    for name in instructions:
        if widths[f"IR_{name}"] != names["IR_W"]:
            raise MapError(f"{package}: IR_{name} is not {names['IR_W']} bits wide")
    lengths = {"BYPASS": 1, "IDCODE": widths["IDCODE_VALUE"]}
    lengths.update({name: names[f"{name}_W"] for name in instructions if f"{name}_W" in names})
    missing = sorted(set(instructions) - set(lengths))
    if missing or "BYPASS" not in instructions or "IDCODE" not in instructions:
        raise MapError(f"{package}: no register length for {', '.join(missing) or 'BYPASS or IDCODE'}")

    # Register layouts that the package does not state, read from the modules
    patterns = {
        "tap_regs.sv": [r"mbist_ctrl_shift\s*<=\s*\{mbist_mask,\s*mbist_run\}",
                        r"status_shift\s*<=\s*\{mbist_result,\s*mbist_refused,\s*1'b1\}",
                        r"bypass_shift\s*<=\s*1'b0",
                        r"idcode_shift\s*<=\s*IDCODE_VALUE"],
        "tap_ctrl.sv": [r"TEST_LOGIC_RESET\)\s*begin\s*ir\s*<=\s*IR_IDCODE",
                        r"mbist_mask\s*<=\s*'0;\s*mbist_run\s*<=\s*1'b0;\s*end\s*else\s*if\s*\(state\s*==\s*UPDATE_DR"],
        "mbist_collar.sv": [r"assign\s+bist_status\s*=\s*\{fail_row,\s*fail\}"],
    }
    for name, expected in patterns.items():
        with open(os.path.join(rtl_dir, name)) as handle:
            text = handle.read()
        for pattern in expected:
            if not re.search(pattern, text):
                raise MapError(f"{name} does not hold the layout that the map assumes ({pattern})")

    return {
        "package": package,
        "names": names,
        "instructions": dict(sorted(instructions.items(), key=lambda item: item[1])),
        "lengths": lengths,
        "macros": read_macro_order(rtl_dir, names),
    }


INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\n\s*\);", re.S | re.M)
SLICE = re.compile(r"^\s*(\w+)\s*(?:\[(.+?)\+:(.+?)\])?\s*$")


def read_macro_order(rtl_dir, package):
    """Macro wrapper instances by their place in the BIST result vector."""
    modules = {}
    for path in sorted(os.listdir(rtl_dir)):
        if not path.endswith(".sv"):
            continue
        full = os.path.join(rtl_dir, path)
        with open(full) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        found = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if found:
            names, _ = read_parameters(full, package)
            modules[found.group(1)] = (text, names)

    def slices(module):
        text, names = modules[module]
        for cell, instance, body in INSTANCE.findall(text):
            connection = re.search(r"\.bist_status\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)
            if not connection:
                continue
            found = SLICE.match(connection.group(1))
            if not found:
                raise MapError(f"{module}: cannot read the bist_status connection of {instance}")
            offset = evaluate(found.group(2), names) if found.group(2) else 0
            yield cell, instance, offset

    if "qme" not in modules:
        raise MapError(f"no module qme in {rtl_dir}")
    width = package["BIST_STAT_W"]
    order = {}
    for cell, instance, offset in slices("qme"):
        children = [(cell, instance, 0)] if cell == "sram_sp" else list(slices(cell))
        for child_cell, child, child_offset in children:
            if child_cell != "sram_sp":
                raise MapError(f"{instance}/{child} is a {child_cell}, not a macro wrapper")
            bit = offset + child_offset
            if bit % width or bit // width in order:
                raise MapError(f"{child} takes result bits from {bit}, which is not a free macro slot")
            order[bit // width] = child
    if sorted(order) != list(range(package["MACROS"])):
        raise MapError(f"macro results {sorted(order)} where 0 to {package['MACROS'] - 1} are expected")
    return [order[index] for index in range(package["MACROS"])]


# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

def hexadecimal(value, bits):
    return f"0x{value:0{(bits + 3) // 4}X}"


def status_word(rtl, failures):
    """MBIST_STATUS of a completed run with {macro: first failing row}."""
    width = rtl["names"]["BIST_STAT_W"]
    value = 1
    for macro, row in failures.items():
        value |= (1 | row << 1) << (2 + width * macro)
    return value


def register_map(rtl):
    """Tables of the register map, each as (section, columns, rows) with the facts the RTL fixes."""
    names = rtl["names"]
    lengths = rtl["lengths"]
    ir_width = names["IR_W"]
    idcode = names["IDCODE_VALUE"]
    width = names["BIST_STAT_W"]
    macros = names["MACROS"]
    row_width = names["ROW_W"]
    ctrl = lengths["MBIST_CTRL"]

    # Reset, Capture-DR and Update-DR of each register
    registers = {
        "BYPASS": ["none", "0", "no effect"],
        "IDCODE": ["none", hexadecimal(idcode, 32), "no effect"],
        "MBIST_CTRL": [hexadecimal(0, ctrl), "update register", "loads update register"],
        "MBIST_STATUS": ["none", "results once done, else 0", "no effect"],
    }
    if set(registers) != set(rtl["instructions"]):
        raise MapError(f"instructions {', '.join(rtl['instructions'])} are not the registers this map describes")
    instructions = [[f"0b{code:0{ir_width}b}", name, str(lengths[name])] + registers[name]
                    for name, code in rtl["instructions"].items()]

    fields = [(31, 28, "version"), (27, 12, "part number"), (11, 1, "manufacturer"), (0, 0, "fixed")]
    identification = [[f"{high}:{low}" if high != low else str(low), field,
                       hexadecimal(idcode >> low & (1 << high - low + 1) - 1, high - low + 1)
                       if high != low else str(idcode >> low & 1)]
                      for high, low, field in fields]
    control = [["0", "run", "0"], [f"{ctrl - 1}:1", "mask", "0"]]
    status = [["0", "done"], ["1", "refused"], [f"2+{width}i", "fail"],
              [f"{2 + row_width}+{width}i:3+{width}i", "row"]]
    positions = [[str(index), name, str(2 + width * index),
                  f"{2 + width * index + row_width}:{3 + width * index}"]
                 for index, name in enumerate(rtl["macros"])]
    if len(positions) != macros:
        raise MapError("the macro order does not cover every macro")

    macro, row = FAIL_EXAMPLE
    status_bits = lengths["MBIST_STATUS"]
    results = [["every macro passes", hexadecimal(status_word(rtl, {}), status_bits)],
               [f"{rtl['macros'][macro]} fails first at row {row}",
                hexadecimal(status_word(rtl, {macro: row}), status_bits)]]

    procedure = [[str(step["number"]), step["operation"], step["tdi"], step["tdo"], step["tck"]]
                 for step in bist_procedure(rtl)]

    return [
        ("9.1 Instructions", ["Code", "Instruction", "Length", "Reset", "Capture-DR", "Update-DR"], instructions),
        ("9.2 IDCODE", ["Bits", "Field", "Value"], identification),
        ("9.3 MBIST_CTRL", ["Bits", "Field", "Reset"], control),
        ("9.4 MBIST_STATUS", ["Bits", "Field"], status),
        ("9.4 MBIST_STATUS", ["Macro", "Instance", "fail", "row"], positions),
        ("9.6 BIST procedure", ["Step", "Operation", "TDI", "TDO", "TCK"], procedure),
        ("9.6 BIST procedure", ["Result", "MBIST_STATUS"], results),
    ]


def bist_procedure(rtl):
    """TAP operations from reset to the read of the BIST results."""
    names = rtl["names"]
    lengths = rtl["lengths"]
    codes = rtl["instructions"]
    ir_width = names["IR_W"]
    ctrl = lengths["MBIST_CTRL"]
    every_macro = (1 << names["MACROS"]) - 1
    run_all = every_macro << 1 | 1
    capture = f"0b{names['IR_CAPTURE']:0{ir_width}b}"

    def ir(name):
        return {"kind": "ir", "length": ir_width, "value": codes[name], "expect": names["IR_CAPTURE"],
                "operation": f"IR scan, {name}", "tdi": f"0b{codes[name]:0{ir_width}b}", "tdo": capture,
                "tck": str(ir_width + 6)}

    def dr(length, value, expect, tdo, role=None):
        return {"kind": "dr", "length": length, "value": value, "expect": expect, "role": role,
                "operation": f"DR scan, {length} bits", "tdi": "0" if value == 0 else hexadecimal(value, length),
                "tdo": tdo, "tck": str(length + 5)}

    steps = [
        {"kind": "reset", "operation": "reset", "tdi": "-", "tdo": "-", "tck": "-"},
        {"kind": "idle", "length": 1, "operation": "Run-Test/Idle", "tdi": "-", "tdo": "-", "tck": "1"},
        dr(lengths["IDCODE"], 0, names["IDCODE_VALUE"], hexadecimal(names["IDCODE_VALUE"], 32)),
        ir("MBIST_CTRL"),
        dr(ctrl, run_all, 0, hexadecimal(0, ctrl), "start"),
        {"kind": "idle", "length": IDLE_TCK, "operation": "Run-Test/Idle", "tdi": "-", "tdo": "-",
         "tck": str(IDLE_TCK)},
        ir("MBIST_STATUS"),
        {"kind": "poll", "length": 1, "value": 0, "operation": "DR scan, 1 bit, until TDO = 1", "tdi": "0",
         "tdo": "0, then 1", "tck": "6 each"},
        dr(lengths["MBIST_STATUS"], 0, None, "MBIST_STATUS", "status"),
        ir("MBIST_CTRL"),
        dr(ctrl, run_all & ~1, run_all, hexadecimal(run_all, ctrl), "clear"),
    ]
    for number, step in enumerate(steps, 1):
        step["number"] = number
    return steps


# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------

def clean(text):
    return " ".join(text.replace("``", "").split())


def document_tables(path, wanted):
    """Simple tables of the wanted sections of a reStructuredText file as (section, header, rows),
    with the text of those sections."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    sections = {}
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([-=~^])\1{2,}", following) and not re.fullmatch(r"[-=~^ ]+", line):
            section = line.strip()
            sections.setdefault(section, [])
            index += 2
            continue
        if section is not None:
            sections[section].append(line)
        if not re.fullmatch(r"=+( +=+)+", line):
            index += 1
            continue

        # Border, header, border, rows, border
        starts = [found.start() for found in re.finditer(r"=+", line)]
        borders = [index]
        end = index + 1
        while end < len(lines) and len(borders) < 3:
            if lines[end].strip() == line.strip() or re.fullmatch(r"=+( +=+)+", lines[end]):
                borders.append(end)
            end += 1
        if len(borders) < 3:
            raise MapError(f"{path}:{index + 1}: a table does not end")
        if section not in wanted:
            index = borders[2] + 1
            continue

        gaps = [(found.end(), following.start()) for found, following in
                zip(re.finditer(r"=+", line), list(re.finditer(r"=+", line))[1:])]

        def cells(text):
            if any(text[start:stop].strip() for start, stop in gaps):
                raise MapError(f"{path}: text crosses a column border in '{text.strip()}'")
            bounds = starts[1:] + [max(len(text), starts[-1]) + 1]
            return [text[start:stop].strip() for start, stop in zip(starts, bounds)]

        header = [clean(" ".join(column)) for column in
                  zip(*[cells(text) for text in lines[borders[0] + 1:borders[1]]])]
        rows = []
        for text in lines[borders[1] + 1:borders[2]]:
            if not text.strip():
                continue
            values = cells(text)
            if values[0] or not rows:
                rows.append(values)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
        tables.append((section, header, [[clean(value) for value in row] for row in rows]))
        for text in lines[index + 1:borders[2] + 1]:
            sections[section].append(text)
        index = borders[2] + 1
    return tables, {name: " ".join(text) for name, text in sections.items()}


def check_document(rtl, path):
    """Differences between the register map of the RTL and the tables of the document."""
    expected = register_map(rtl)
    tables, sections = document_tables(path, {table[0] for table in expected})
    differences = []
    matched = []
    for section, columns, rows in expected:
        candidates = [table for table in tables if table[0] == section and table[1][:len(columns)] == columns]
        if len(candidates) != 1:
            differences.append(f"section '{section}' has {len(candidates)} tables with columns {', '.join(columns)}")
            matched.append(None)
            continue
        _, header, found = candidates[0]
        matched.append(candidates[0])
        if len(found) != len(rows):
            differences.append(f"section '{section}', table {columns[0]}: {len(found)} rows, the RTL gives {len(rows)}")
        for expected, actual in zip(rows, found):
            for column, wanted, seen in zip(columns, expected, actual):
                if wanted != seen:
                    differences.append(f"section '{section}', table {columns[0]}, row {expected[0]}, "
                                       f"{column}: document '{seen}', RTL '{wanted}'")

    # Sentences that carry the instruction register and IDCODE
    names = rtl["names"]
    sentences = [
        ("9.1 Instructions", rf"instruction register has {names['IR_W']} bits and captures "
                             rf"0b{names['IR_CAPTURE']:0{names['IR_W']}b} in Capture-IR"),
        ("9.2 IDCODE", rf"identification register captures {hexadecimal(names['IDCODE_VALUE'], 32)}\b"),
    ]
    for section, pattern in sentences:
        if not re.search(pattern, clean(sections.get(section, ""))):
            differences.append(f"section '{section}' does not say '{pattern}'")
    return differences, matched


# -----------------------------------------------------------------------------
# Hand-off copy
# -----------------------------------------------------------------------------

def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def text_table(header, rows, last_width=60):
    """A simple table whose last column wraps onto continuation lines."""
    wrapped = [row[:-1] + [textwrap.wrap(row[-1], last_width, break_on_hyphens=False) or [""]] for row in rows]
    widths = [max(len(value) for value in column) for column in zip(header[:-1], *[row[:-1] for row in rows])]
    widths.append(max([len(header[-1])] + [len(part) for row in wrapped for part in row[-1]]))
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    lines = [rule, line(header), rule]
    for row in wrapped:
        lines.append(line(row[:-1] + [row[-1][0]]))
        lines += [line([""] * (len(row) - 1) + [part]) for part in row[-1][1:]]
    return lines + [rule]


def write_map(path, rtl, document, matched, sources):
    names = rtl["names"]
    ir_width = names["IR_W"]
    lines = [
        "# " + "=" * 77,
        "# tap_register_map.txt : TAP register map of qme",
        "# " + "=" * 77,
        "# Generated by scripts/tap_map.py. Codes, lengths, reset values, IDCODE,",
        "# bit positions and the procedure are derived from the RTL. The descriptions",
        f"# are those of {document} (Queue-Migration Engine: Interface), whose",
        "# section 9 was checked against the RTL, and its section numbers are used here.",
        "",
    ]
    for name, source in sources:
        lines.append(f"source   {name:<14} {digest(source)}")
    lines += [
        "",
        f"Instruction register   {ir_width} bits, captures 0b{names['IR_CAPTURE']:0{ir_width}b}, IDCODE after reset,",
        "                       every unused code selects BYPASS",
        f"IDCODE                 {hexadecimal(names['IDCODE_VALUE'], 32)}",
        "Shift order            least significant bit first, values written most significant bit first",
        f"Scan length            IR scan {ir_width + 6} TCK, DR scan of n bits n + 5 TCK, from and back to",
        "                       Run-Test/Idle",
    ]

    previous = None
    for section, header, rows in (table for table in matched if table is not None):
        if section != previous:
            lines += ["", "# " + "-" * 77, f"# {section}", "# " + "-" * 77]
            previous = section
        lines += [""] + text_table(header, rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the TAP register map from the RTL and check the document.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--document", default="doc/interface.rst")
    parser.add_argument("--out", help="hand-off copy of the register map")
    args = parser.parse_args()

    for path in (os.path.join(args.rtl, "mbist_pkg.sv"), args.document):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        rtl = read_rtl(args.rtl)
        differences, matched = check_document(rtl, args.document)
    except (MapError, OSError) as error:
        fail(str(error))

    names = rtl["names"]
    codes = [f"{name} 0b{code:0{names['IR_W']}b}" for name, code in rtl["instructions"].items()]
    lengths = [f"{name} {length}" for name, length in rtl["lengths"].items()]
    print(f"instructions       {', '.join(codes)}")
    print(f"lengths            {', '.join(lengths)}")
    print(f"IDCODE             {hexadecimal(names['IDCODE_VALUE'], 32)}")
    print(f"macros             {' '.join(rtl['macros'])}")
    if differences:
        for difference in differences:
            print(f"DIFFERENCE {difference}")
        fail(f"{args.document} and the RTL disagree in {len(differences)} place{'s' if len(differences) > 1 else ''}")

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        sources = [("mbist_pkg.sv", rtl["package"]), (os.path.basename(args.document), args.document)]
        write_map(args.out, rtl, args.document, matched, sources)
    print(f"TAP MAP PASS: {args.document} agrees with the RTL" + (f", map written to {args.out}" if args.out else ""))


if __name__ == "__main__":
    main()
