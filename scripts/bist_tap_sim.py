#!/usr/bin/env python3
# =============================================================================
# bist_tap_sim.py : memory BIST through the TAP on a netlist
# =============================================================================
"""Run memory BIST on a gate-level netlist of qme through its TAP pins.

Both resets are held for their minimum lengths (Interface, section 8.1). The
testbench then runs the BIST procedure of the Interface, section 9.6, step by
step as tap_map.py derives it from the RTL, after checking that the document
still states it. Icarus runs four-state, and an unknown jtag_tdo at any sample
is a failure.
"""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import bench_header, build_simulation, idle_inputs, read_netlist, write_netlist_models  # noqa: E402
from tap_map import MapError, bist_procedure, check_document, read_rtl  # noqa: E402

CLOCK_PERIOD_NS = 1.0
TCK_PERIOD_NS = 20.0
TCK_OFFSET_NS = 7.3
CORE_RESET_CYCLES = 8
TAP_RESET_NS = 20
INIT_CYCLES = 2 + 260
POLL_TIMEOUT_NS = 10000
BIST_CYCLES = 2572
SIMULATION_TIMEOUT_S = 7200
DUMP_TAIL_BYTES = 32 << 20


def fail(message):
    print(f"BIST TAP FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_bench(path, top, ports, dump, steps, ir_width):
    data_width = max(step.get("length", 1) for step in steps)
    lines = bench_header("bist_tap_tb", top, ports)
    lines += [
        "  integer       unknown = 0;",
        "  integer       polls;",
        "  logic         tdo_bit;",
        f"  logic [{ir_width - 1}:0]   ir_out;",
        f"  logic [{data_width - 1}:0] data_out;",
        "  logic         done;",
        "  realtime      start_ns;",
        "",
        "  // Clocks",
        "  initial clk = 1'b0;",
        f"  always #{CLOCK_PERIOD_NS / 2} clk = ~clk;",
        "",
        "  initial begin",
        "    jtag_tck = 1'b0;",
        f"    #{TCK_OFFSET_NS};",
        f"    forever #{TCK_PERIOD_NS / 2} jtag_tck = ~jtag_tck;",
        "  end",
        "",
        "  // One TCK cycle, driven on the falling edge and sampled on the rising edge",
        "  task automatic tap_cycle(input logic tms, input logic tdi);",
        "    @(negedge jtag_tck);",
        "    jtag_tms = tms;",
        "    jtag_tdi = tdi;",
        "    @(posedge jtag_tck);",
        "    tdo_bit = jtag_tdo;",
        "    if (tdo_bit !== 1'b0 && tdo_bit !== 1'b1) begin",
        "      unknown = unknown + 1;",
        "      if (unknown <= 10)",
        "        $display(\"TAP UNKNOWN_TDO %b at %0.3f ns\", tdo_bit, $realtime);",
        "    end",
        "  endtask",
        "",
        "  // Instruction scan from Run-Test/Idle",
        f"  task automatic scan_ir(input logic [{ir_width - 1}:0] code);",
        "    tap_cycle(1'b1, 1'b0);  // Select-DR-Scan",
        "    tap_cycle(1'b1, 1'b0);  // Select-IR-Scan",
        "    tap_cycle(1'b0, 1'b0);  // Capture-IR",
        "    tap_cycle(1'b0, 1'b0);  // Shift-IR",
        f"    for (int i = 0; i < {ir_width}; i++) begin",
        f"      tap_cycle(i == {ir_width - 1}, code[i]);",
        "      ir_out[i] = tdo_bit;",
        "    end",
        "    tap_cycle(1'b1, 1'b0);  // Update-IR",
        "    tap_cycle(1'b0, 1'b0);  // Run-Test/Idle",
        "  endtask",
        "",
        "  // Data scan from Run-Test/Idle",
        f"  task automatic scan_dr(input int length, input logic [{data_width - 1}:0] data_in);",
        "    tap_cycle(1'b1, 1'b0);  // Select-DR-Scan",
        "    tap_cycle(1'b0, 1'b0);  // Capture-DR",
        "    tap_cycle(1'b0, 1'b0);  // Shift-DR",
        "    data_out = '0;",
        "    for (int i = 0; i < length; i++) begin",
        "      tap_cycle(i == length - 1, data_in[i]);",
        "      data_out[i] = tdo_bit;",
        "    end",
        "    tap_cycle(1'b1, 1'b0);  // Update-DR",
        "    tap_cycle(1'b0, 1'b0);  // Run-Test/Idle",
        "  endtask",
        "",
        "  initial begin",
    ]

    # Idle inputs
    lines += idle_inputs(ports, ("clk", "jtag_tck"))

    # Steps after the poll run only once done has been seen, inside its else branch.
    closing = []
    for step in steps:
        number = step["number"]
        lines.append("")
        lines.append(f"    // Step {number}: {step['operation']}")
        if step["kind"] == "reset":
            lines += [
                "    fork",
                f"      #{TAP_RESET_NS} jtag_trst_n = 1'b1;",
                "      begin",
                f"        #{CORE_RESET_CYCLES * CLOCK_PERIOD_NS} rst_n = 1'b1;",
                f"        repeat ({INIT_CYCLES}) @(posedge clk);",
                "      end",
                "    join",
            ]
        elif step["kind"] == "idle":
            lines.append(f"    repeat ({step['length']}) tap_cycle(1'b0, 1'b0);")
        elif step["kind"] == "ir":
            lines.append(f"    scan_ir({ir_width}'b{step['value']:0{ir_width}b});")
            lines.append(f"    $display(\"TAP STEP {number} TDO %b\", ir_out);")
        elif step["kind"] == "dr" and step["role"] == "start":
            # Update-DR takes the run bit on the falling edge of the last cycle
            # of the scan, and the window starts there.
            lines += [
                "    fork",
                f"      scan_dr({step['length']}, {step['length']}'h{step['value']:X});",
                "      begin",
                f"        repeat ({step['length'] + 5}) @(negedge jtag_tck);",
                "        start_ns = $realtime;",
                "        $display(\"BIST WINDOW START_NS %0.3f\", start_ns);",
            ]
            if dump:
                lines += [
                    f"        $dumpfile(\"{dump}\");",
                    "        $dumpvars(2, bist_tap_tb.dut);",
                ]
            lines += [
                "      end",
                "    join",
                f"    $display(\"TAP STEP {number} TDO %h\", data_out[{step['length'] - 1}:0]);",
            ]
        elif step["kind"] == "dr":
            lines.append(f"    scan_dr({step['length']}, {step['length']}'h{step['value']:X});")
            lines.append(f"    $display(\"TAP STEP {number} TDO %h\", data_out[{step['length'] - 1}:0]);")
        elif step["kind"] == "poll":
            # Each poll shifts out done alone, so that the window ends soon
            # after done and not one full MBIST_STATUS read later.
            lines += [
                "    done = 1'b0;",
                "    polls = 0;",
                f"    while (!done && $realtime - start_ns < {POLL_TIMEOUT_NS}) begin",
                f"      scan_dr(1, {step['value']});",
                "      done = data_out[0] === 1'b1;",
                "      polls = polls + 1;",
                "    end",
                f"    $display(\"TAP STEP {number} POLLS %0d\", polls);",
                "    if (!done) begin",
                "      $display(\"TAP TIMEOUT %0.3f\", $realtime - start_ns);",
                "    end else begin",
                "      $display(\"BIST WINDOW END_NS %0.3f\", $realtime);",
            ]
            if dump:
                lines.append("      $dumpoff;")
            closing.append("    end")
        else:
            fail(f"step {number} of kind {step['kind']} cannot be simulated")
    lines += closing
    lines += [
        "",
        "    $display(\"TAP UNKNOWN_TDO_COUNT %0d\", unknown);",
        "    $display(\"TAP SESSION END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Dump
# -----------------------------------------------------------------------------

def trim_dump(path):
    """Cut the closing $dumpoff block, so that the dump ends at done."""
    # Icarus writes every signal as x at $dumpoff, which a power tool would
    # count as transitions at the end of the window.
    with open(path, "rb+") as handle:
        size = handle.seek(0, os.SEEK_END)
        start = max(0, size - DUMP_TAIL_BYTES)
        handle.seek(start)
        found = handle.read().rfind(b"\n$dumpoff")
        if found < 0:
            return False
        handle.truncate(start + found + 1)
    return True


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

def judge(log, fault_memory, steps, rtl):
    problems = []
    values = {}
    outputs = {}
    for line in log.splitlines():
        found = re.match(r"TAP STEP (\d+) (TDO|POLLS) (\S+)$", line)
        if found:
            outputs[(int(found.group(1)), found.group(2))] = found.group(3)
            continue
        found = re.match(r"(TAP \w+|BIST WINDOW \w+)\s*(.*)$", line)
        if found:
            values.setdefault(found.group(1), []).append(found.group(2).strip())

    if fault_memory and not any(": fault kind " in line for line in log.splitlines()):
        problems.append(f"fault on {fault_memory} was planted in no macro model")
    if "TAP SESSION END" not in log.splitlines():
        return ["the TAP session did not finish"]

    unknown = int(values.get("TAP UNKNOWN_TDO_COUNT", ["0"])[0])
    if unknown:
        problems.append(f"jtag_tdo was unknown at {unknown} samples")

    # Every scan whose TDO the procedure fixes
    status_step = None
    for step in steps:
        if step["kind"] == "dr" and step["role"] == "status":
            status_step = step["number"]
        if step["kind"] not in ("ir", "dr") or step["expect"] is None:
            continue
        seen = outputs.get((step["number"], "TDO"))
        if seen is None and "TAP TIMEOUT" in values:
            continue
        radix = 2 if step["kind"] == "ir" else 16
        digits = step["length"] if radix == 2 else (step["length"] + 3) // 4
        wanted = f"{step['expect']:0{digits}{'b' if radix == 2 else 'x'}}"
        print(f"step {step['number']:<3} {step['operation']:<30} TDO {seen or 'none'}, expected {wanted}")
        if seen is None or seen.lower() != wanted:
            problems.append(f"step {step['number']} ({step['operation']}) shifted out {seen or 'nothing'}, "
                            f"not {wanted}")

    if "TAP TIMEOUT" in values:
        problems.append(f"done did not rise within {POLL_TIMEOUT_NS} ns of Update-DR")
        return problems

    start = float(values["BIST WINDOW START_NS"][0])
    end = float(values["BIST WINDOW END_NS"][0])
    polls = [value for (number, kind), value in outputs.items() if kind == "POLLS"]
    print(f"BIST time          {end - start:.1f} ns from Update-DR to done seen "
          f"(at least {BIST_CYCLES * CLOCK_PERIOD_NS:.0f} ns), done in poll {polls[0] if polls else 'none'}")
    if end - start < BIST_CYCLES * CLOCK_PERIOD_NS:
        problems.append(f"done after {end - start:.1f} ns, shorter than a March C- run")

    text = outputs.get((status_step, "TDO"), "")
    if not re.fullmatch(r"[0-9a-fA-F]+", text):
        problems.append(f"MBIST_STATUS read as {text or 'nothing'}")
        return problems
    status = int(text, 16)
    done = status & 1
    refused = (status >> 1) & 1
    print(f"MBIST_STATUS       0x{status:021x}, done {done}, refused {refused}")
    if not done:
        problems.append("done = 0 in the full MBIST_STATUS read")
    if refused:
        problems.append("the BIST request was refused")

    width = rtl["names"]["BIST_STAT_W"]
    for index, name in enumerate(rtl["macros"]):
        failed = (status >> (2 + width * index)) & 1
        row = (status >> (3 + width * index)) & ((1 << rtl["names"]["ROW_W"]) - 1)
        result = f"FAIL, first failing row {row}" if failed else "pass"
        print(f"macro {index}  {name:<15} {result}")
        if failed:
            problems.append(f"macro {index} {name} failed at row {row}")
        elif row:
            problems.append(f"macro {index} {name} passed with row {row}, not 0")
    return problems


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Memory BIST through the TAP on a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/bist/sim")
    parser.add_argument("--vcd", help="dump of the netlist from the BIST start to done")
    parser.add_argument("--plusargs", default="", help="extra plusargs for vvp, such as a planted fault")
    parser.add_argument("--macros", nargs="*", help="macro models (default: tb/macros/*.sv)")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--rtl", default="rtl", help="RTL that fixes the TAP registers")
    parser.add_argument("--document", default="doc/interface.rst", help="document that states the procedure")
    args = parser.parse_args()

    with open("design.json") as handle:
        top = json.load(handle)["top"]
    macros = args.macros if args.macros is not None else sorted(glob.glob("tb/macros/*.sv"))
    for path in [args.netlist, args.document] + macros:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Procedure, as the RTL fixes it and the document states it
    try:
        rtl = read_rtl(args.rtl)
        differences, _ = check_document(rtl, args.document)
        steps = bist_procedure(rtl)
    except (MapError, OSError) as error:
        fail(str(error))
    if differences:
        fail(f"{args.document} differs from the RTL: {'; '.join(differences)}")

    instances, ports, connected = read_netlist(args.netlist, top)
    for name in ("clk", "rst_n", "scan_en", "scan_mode", "jtag_tck", "jtag_tms", "jtag_tdi",
                 "jtag_tdo", "jtag_trst_n"):
        if name not in ports:
            fail(f"port {name} is missing from {top}")

    # Cell models
    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    write_netlist_models(args.cells, instances, connected, macros, models)

    # Testbench
    dump = os.path.abspath(args.vcd) if args.vcd else None
    if dump:
        os.makedirs(os.path.dirname(dump), exist_ok=True)
    bench = os.path.join(args.work, "bist_tap_tb.sv")
    write_bench(bench, top, ports, dump, steps, rtl["names"]["IR_W"])

    # Build
    image = os.path.join(args.work, "bist_tap.vvp")
    build_simulation(image, "bist_tap_tb", [bench, args.netlist, models] + macros)

    # Simulation
    command = ["vvp", "-n", image] + shlex.split(args.plusargs)
    print("run:", " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {SIMULATION_TIMEOUT_S} s")
    log = result.stdout + result.stderr
    with open(os.path.join(args.work, "bist_tap.log"), "w") as handle:
        handle.write(log)
    print(log.rstrip())
    if result.returncode != 0:
        fail(f"vvp ended with code {result.returncode}")
    if dump and "BIST WINDOW END_NS" in log and not trim_dump(dump):
        fail(f"{dump} does not end at done")

    # Verdict
    fault = re.search(r"\+fault_mem=(\S+)", args.plusargs)
    problems = judge(log, fault.group(1) if fault else None, steps, rtl)
    if problems:
        fail("; ".join(problems))
    print("BIST TAP PASS")


if __name__ == "__main__":
    main()
