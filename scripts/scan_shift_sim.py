#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py : shift simulation through every scan chain
# =============================================================================

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

from chain_order import OrderError, read_chain_order, read_stitch_chains

CHAIN_COUNT = 16
BALANCE = 0.01
SETUP_STEP_NS = 1.0
CLOCK_TO_OUTPUT_NS = 0.05


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

def read_order(path, stitched_path):
    """Chains of the chain order file, checked against the stitch's chain file when one is given."""
    try:
        order = read_chain_order(path)
        stitched = read_stitch_chains(stitched_path) if stitched_path else None
    except OrderError as error:
        fail(str(error))
    chains = {chain: [entry[:3] + entry[5:] for entry in summary["entries"]]
              for chain, summary in order["chains"].items()}
    problems = []
    if stitched is not None:
        for chain in sorted(set(chains) | set(stitched)):
            if chains.get(chain) != stitched.get(chain):
                problems.append(f"chain {chain} differs between {path} and {stitched_path}")
    return order, chains, problems


def check_chains(chains):
    problems = []
    if sorted(chains) != list(range(CHAIN_COUNT)):
        problems.append(f"chains {sorted(chains)} where 0 to {CHAIN_COUNT - 1} are expected")

    lengths = {}
    lockups = 0
    boundaries = 0
    for chain, entries in sorted(chains.items()):
        cells = [entry for entry in entries if entry[1] == "scan"]
        positions = [entry[0] for entry in cells]
        if positions != list(range(len(cells))):
            problems.append(f"chain {chain}: positions are not 0 to {len(cells) - 1} in order")
        if not cells or entries[0][1] != "scan" or entries[-1][1] != "scan":
            problems.append(f"chain {chain}: must begin and end with a scan cell")
        lengths[chain] = len(cells)

        previous = None
        pending = []
        for entry in entries:
            if entry[1] == "lockup":
                pending.append(entry)
                continue
            if previous is not None:
                crossing = previous[2] != entry[2]
                boundaries += crossing
                if crossing and len(pending) != 1:
                    problems.append(f"chain {chain}: {len(pending)} lockup latches between "
                                    f"{previous[3]} ({previous[2]}) and {entry[3]} ({entry[2]})")
                if crossing and len(pending) == 1 and pending[0][2] != previous[2]:
                    problems.append(f"chain {chain}: lockup {pending[0][3]} is clocked by {pending[0][2]}, "
                                    f"not by the launching domain {previous[2]}")
                if not crossing and pending:
                    problems.append(f"chain {chain}: lockup {pending[0][3]} inside domain {entry[2]}")
            lockups += len(pending)
            pending = []
            previous = entry

    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = (longest - shortest) / longest if longest else 1.0
        print(f"chain lengths      {shortest} to {longest}, spread {100 * spread:.2f}% "
              f"(limit {100 * BALANCE:.0f}%)")
        if spread > BALANCE:
            problems.append(f"chain lengths {shortest} to {longest} are not balanced within "
                            f"{100 * BALANCE:.0f}%")
    print(f"domain boundaries  {boundaries}, lockup latches {lockups}")
    return lengths, problems


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")


def read_netlist(path, top):
    instances = {}
    ports = {}
    connected = set()
    module = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
            if found:
                module = found.group(1)
                continue
            if line.strip().startswith("endmodule"):
                module = None
                continue
            if module != top:
                continue
            found = PORT.match(line)
            if found:
                width = 1
                if found.group(2):
                    width = abs(int(found.group(3)) - int(found.group(4))) + 1
                for name in found.group(5).split(","):
                    ports[name.strip()] = (found.group(1), width)
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                instances[found.group(2).lstrip("\\")] = found.group(1)
                if not re.search(r"\(\s*\)\s*;", line):
                    connected.add(found.group(1))
    if not ports:
        fail(f"top module {top} not found in {path}")
    return instances, ports, connected


def check_netlist(chains, instances):
    problems = []
    listed = set()
    for chain, entries in chains.items():
        for position, kind, domain, instance in entries:
            cell = instances.get(instance)
            wanted = "SDF" if kind == "scan" else "DLL"
            if cell is None:
                problems.append(f"chain {chain}: {instance} is not in the netlist")
            elif not cell.startswith(wanted):
                problems.append(f"chain {chain}: {instance} is a {cell}, not a {wanted} cell")
            listed.add(instance)
    unlisted = [name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed]
    if unlisted:
        problems.append(f"{len(unlisted)} scan flip-flops are in no chain, for example {unlisted[0]}")
    return problems


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def write_models(cell_dir, netlist_cells, path):
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v")))
    if not sources:
        fail(f"no cell models in {cell_dir}")
    primitives = {}
    modules = {}
    block = re.compile(r"(`timescale[^\n]*\n)?\s*(`celldefine\s*\n)?\s*(primitive|module)\s+(\w+)(.*?)"
                       r"(endprimitive|endmodule)(\s*`endcelldefine)?", re.S)
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for found in block.finditer(text):
            kind, name = found.group(3), found.group(4)
            body = found.group(0).strip()
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                modules.setdefault(name, body)

    # Registers and latches switch a little after the clock, so that a
    # zero-delay clock tree cannot race the data.
    output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
    for name in modules:
        if re.match(r"(DFF|SDF|DLL|DHL)", name):
            modules[name] = output.sub(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", modules[name])

    # The kit ships models of the regular threshold only. The other flavours
    # share their function.
    texts = list(primitives.values())
    for cell in sorted(netlist_cells):
        found = re.match(r"(\w+_ASAP7_75t)_(R|L|SL)$", cell)
        if not found:
            continue
        base = f"{found.group(1)}_R"
        if base not in modules:
            continue
        texts.append(modules[base].replace(base, cell, 1) if cell != base else modules[base])
    with open(path, "w") as handle:
        handle.write("\n\n".join(texts) + "\n")
    return {cell for cell in netlist_cells if re.match(r"\w+_ASAP7_75t_(R|L|SL)$", cell)
            and f"{cell.rsplit('_', 1)[0]}_R" in modules}


def write_netlist_models(cell_dir, instances, connected, macros, path):
    """Models of every cell of a netlist, with empty modules for taps and fillers."""
    modelled = write_models(cell_dir, set(instances.values()), path)
    macro_names = set()
    for source in macros:
        with open(source) as handle:
            macro_names |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = set(instances.values()) - modelled - macro_names
    if missing & connected:
        fail(f"no model for cells {', '.join(sorted(missing & connected))}")

    # Taps and fillers have no pins in the netlist and get empty modules.
    with open(path, "a") as handle:
        for cell in sorted(missing):
            handle.write(f"\nmodule {cell};\nendmodule\n")


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def bench_header(bench, top, ports):
    """Opening lines of a testbench: one signal per port of top, and the dut."""
    lines = ["`timescale 1ns/1ps", "", f"module {bench};", ""]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("")
    return lines


def idle_inputs(ports, driven):
    """Assignments that hold every input outside driven at its idle level."""
    lines = []
    for name, (direction, _) in sorted(ports.items()):
        if direction != "input" or name in driven:
            continue
        value = "'1" if name in ("lnk_ready", "cfg_out_ready", "jtag_tms") else "'0"
        lines.append(f"    {name} = {value};")
    return lines


def build_simulation(image, bench_top, sources):
    command = ["iverilog", "-g2012", "-o", image, "-s", bench_top] + sources
    print("run:", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not build the simulation")


def write_bench(path, top, ports, order, patterns, cycles):
    clock = order["clock"]
    pin = clock["pin"]
    high_ns = clock["fall_ns"] - clock["rise_ns"]
    lines = bench_header("scan_shift_tb", top, ports)
    lines.append(f"  reg [{cycles - 1}:0] pattern [{CHAIN_COUNT}];")
    lines.append(f"  integer length [{CHAIN_COUNT}];")
    lines.append(f"  reg parity [{CHAIN_COUNT}];")
    lines.append(f"  integer checked [{CHAIN_COUNT}];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  integer errors;")
    lines.append("  reg expected;")
    lines.append("  reg clock_on = 1'b0;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    wait (clock_on);")
    lines.append("    forever begin")
    lines.append(f"      #{clock['period_ns'] - high_ns} {pin} = 1'b1;")
    lines.append(f"      #{high_ns} {pin} = 1'b0;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {name} = {width}'d0;")

    # Test mode pins in the order of the chain order file, before the clock starts
    for name, value in order["setup"]:
        lines.append(f"    #{SETUP_STEP_NS} {name} = 1'b{value};")
    lines.append("    clock_on = 1'b1;")
    for chain in range(CHAIN_COUNT):
        summary = order["chains"][chain]
        lines.append(f"    pattern[{chain}] = {cycles}'b{patterns[chain][::-1]};")
        lines.append(f"    length[{chain}] = {summary['length']};")
        lines.append(f"    parity[{chain}] = 1'b{summary['parity']};")
        lines.append(f"    checked[{chain}] = 0;")
    lines.append("    errors = 0;")
    lines.append(f"    @(negedge {pin});")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append(f"      @(posedge {pin});")
    lines.append(f"      @(negedge {pin});")
    lines.append(f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)")
    lines.append("        if (cycle + 1 >= length[chain]) begin")
    lines.append("          expected = pattern[chain][cycle + 1 - length[chain]] ^ parity[chain];")
    lines.append("          if (scan_out[chain] !== expected) begin")
    lines.append("            errors = errors + 1;")
    lines.append("            if (errors <= 20)")
    lines.append('              $display("MISMATCH chain %0d bit %0d after %0d shifts: scan_out %b, expected %b",')
    lines.append("                       chain, cycle + 1 - length[chain], cycle + 1, scan_out[chain], expected);")
    lines.append("          end else begin")
    lines.append("            checked[chain] = checked[chain] + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)")
    lines.append('      $display("chain %0d length %0d: %0d bits shifted out correctly", '
                 "chain, length[chain], checked[chain]);")
    lines.append("    if (errors == 0)")
    lines.append('      $display("SCAN SHIFT PASS");')
    lines.append("    else")
    lines.append('      $display("SCAN SHIFT FAIL: %0d mismatches", errors);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order file written by chain_order.py")
    parser.add_argument("--chains", help="chain file of the scan stitch, checked against the order")
    parser.add_argument("--top", help="top module (default: design.json)")
    parser.add_argument("--macros", nargs="*", help="macro models (default: tb/macros/*.sv)")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", default="build/scan/sim")
    parser.add_argument("--extra", type=int, default=64, help="bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    top = args.top
    if top is None:
        with open("design.json") as handle:
            top = json.load(handle)["top"]
    macros = args.macros if args.macros is not None else sorted(glob.glob("tb/macros/*.sv"))
    for path in [args.netlist, args.order] + ([args.chains] if args.chains else []) + macros:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    order, chains, problems = read_order(args.order, args.chains)
    lengths, chain_problems = check_chains(chains)
    problems += chain_problems
    instances, ports, connected = read_netlist(args.netlist, top)
    problems += check_netlist(chains, instances)
    setup_pins = [name for name, _ in order["setup"]]
    for port in ["scan_in", "scan_out", order["clock"]["pin"]] + setup_pins:
        if port not in ports:
            problems.append(f"port {port} is missing from {top}")
    for port in ("scan_en", "scan_mode", "jtag_trst_n"):
        if port not in setup_pins:
            problems.append(f"{args.order} does not set {port}")
    if problems:
        for problem in problems:
            print(f"ERROR {problem}")
        fail(f"{len(problems)} errors in the chain file or netlist")

    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    write_netlist_models(args.cells, instances, connected, macros, models)

    random.seed(args.seed)
    cycles = max(lengths.values()) + args.extra
    patterns = {chain: "".join(random.choice("01") for _ in range(cycles)) for chain in range(CHAIN_COUNT)}
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, top, ports, order, patterns, cycles)

    image = os.path.join(args.work, "scan_shift.vvp")
    build_simulation(image, "scan_shift_tb", [bench, args.netlist, models] + macros)
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(args.work, "scan_shift.log"), "w") as handle:
        handle.write(log)
    print(log.rstrip())
    lines = [line for line in log.splitlines() if line.startswith("SCAN SHIFT")]
    if result.returncode != 0 or lines != ["SCAN SHIFT PASS"]:
        fail("simulation did not pass")


if __name__ == "__main__":
    main()
