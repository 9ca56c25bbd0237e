#!/usr/bin/env python3
# =============================================================================
# bist_tap_sim.py : memory BIST through the TAP on a netlist
# =============================================================================
"""Run memory BIST on a gate-level netlist of qme through its TAP pins.

Both resets are held for their minimum lengths (Interface, section 8.1). Once
the tables are initialised, the testbench reads IDCODE, starts BIST on all nine
macros through MBIST_CTRL, polls MBIST_STATUS until done and checks that every
macro passed (Interface, section 9). Icarus runs four-state, and an unknown
jtag_tdo at any sample is a failure.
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

CLOCK_PERIOD_NS = 1.0
TCK_PERIOD_NS = 20.0
TCK_OFFSET_NS = 7.3
CORE_RESET_CYCLES = 8
TAP_RESET_NS = 20
INIT_CYCLES = 2 + 260
IDLE_TCK = 100
POLL_TIMEOUT_NS = 10000
BIST_CYCLES = 2572
SIMULATION_TIMEOUT_S = 7200
DUMP_TAIL_BYTES = 32 << 20

IDCODE = 0x151E0001
IR_CAPTURE = "0101"
IR_MBIST_CTRL = "1000"
IR_MBIST_STATUS = "1001"
CTRL_LENGTH = 10
STATUS_LENGTH = 83
CTRL_RUN_ALL = 0x3FF
CTRL_CLEAR_RUN = 0x3FE

MACROS = [
    "u_mem_map0", "u_mem_map1", "u_mem_map2", "u_mem_map3", "u_mem_context",
    "u_mem_journal0", "u_mem_journal1", "u_mem_node0", "u_mem_node1",
]


def fail(message):
    print(f"BIST TAP FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_bench(path, top, ports, dump):
    lines = bench_header("bist_tap_tb", top, ports)
    lines += [
        "  integer       unknown = 0;",
        "  logic         tdo_bit;",
        "  logic [3:0]   ir_out;",
        "  logic [127:0] data_out;",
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
        "  task automatic scan_ir(input logic [3:0] code);",
        "    tap_cycle(1'b1, 1'b0);  // Select-DR-Scan",
        "    tap_cycle(1'b1, 1'b0);  // Select-IR-Scan",
        "    tap_cycle(1'b0, 1'b0);  // Capture-IR",
        "    tap_cycle(1'b0, 1'b0);  // Shift-IR",
        "    for (int i = 0; i < 4; i++) begin",
        "      tap_cycle(i == 3, code[i]);",
        "      ir_out[i] = tdo_bit;",
        "    end",
        "    tap_cycle(1'b1, 1'b0);  // Update-IR",
        "    tap_cycle(1'b0, 1'b0);  // Run-Test/Idle",
        "    $display(\"TAP IR_CAPTURE %b\", ir_out);",
        "  endtask",
        "",
        "  // Data scan from Run-Test/Idle",
        "  task automatic scan_dr(input int length, input logic [127:0] data_in);",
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

    lines += [
        "",
        "    // Resets and initialisation",
        "    fork",
        f"      #{TAP_RESET_NS} jtag_trst_n = 1'b1;",
        "      begin",
        f"        #{CORE_RESET_CYCLES * CLOCK_PERIOD_NS} rst_n = 1'b1;",
        f"        repeat ({INIT_CYCLES}) @(posedge clk);",
        "      end",
        "    join",
        "",
        "    // Identification",
        "    tap_cycle(1'b0, 1'b0);  // Run-Test/Idle",
        "    scan_dr(32, '0);",
        "    $display(\"TAP IDCODE %h\", data_out[31:0]);",
        "",
        "    // Start",
        f"    scan_ir(4'b{IR_MBIST_CTRL});",
        "    fork",
        f"      scan_dr({CTRL_LENGTH}, {CTRL_LENGTH}'h{CTRL_RUN_ALL:X});",
        "      begin",
        # Update-DR takes the run bit on the falling edge of the last cycle of
        # the scan, and the window starts there.
        f"        repeat ({3 + CTRL_LENGTH + 2}) @(negedge jtag_tck);",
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
    ]

    # Each poll shifts out done alone, six TCK cycles, so that the window ends
    # soon after done and not one full 83-bit read later.
    lines += [
        "",
        "    // Poll",
        f"    repeat ({IDLE_TCK}) tap_cycle(1'b0, 1'b0);",
        f"    scan_ir(4'b{IR_MBIST_STATUS});",
        "    done = 1'b0;",
        f"    while (!done && $realtime - start_ns < {POLL_TIMEOUT_NS}) begin",
        "      scan_dr(1, '0);",
        "      done = data_out[0] === 1'b1;",
        "    end",
        "",
        "    // Results",
        "    if (!done) begin",
        "      $display(\"TAP TIMEOUT %0.3f\", $realtime - start_ns);",
        "    end else begin",
        "      $display(\"BIST WINDOW END_NS %0.3f\", $realtime);",
    ]
    if dump:
        lines.append("      $dumpoff;")
    lines += [
        f"      scan_dr({STATUS_LENGTH}, '0);",
        f"      $display(\"TAP STATUS %h\", data_out[{STATUS_LENGTH - 1}:0]);",
        f"      scan_ir(4'b{IR_MBIST_CTRL});",
        f"      scan_dr({CTRL_LENGTH}, {CTRL_LENGTH}'h{CTRL_CLEAR_RUN:X});",
        f"      $display(\"TAP CTRL_READBACK %h\", data_out[{CTRL_LENGTH - 1}:0]);",
        "    end",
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

def judge(log, fault_memory):
    problems = []
    values = {}
    for line in log.splitlines():
        found = re.match(r"(TAP \w+|BIST WINDOW \w+)\s*(.*)$", line)
        if found:
            values.setdefault(found.group(1), []).append(found.group(2).strip())

    if fault_memory and not any(": fault kind " in line for line in log.splitlines()):
        problems.append(f"fault on {fault_memory} was planted in no macro model")
    if "TAP SESSION END" not in log.splitlines():
        return ["the TAP session did not finish"]

    captures = values.get("TAP IR_CAPTURE", [])
    wrong = [capture for capture in captures if capture != IR_CAPTURE]
    print(f"IR capture         {len(captures) - len(wrong)} of {len(captures)} scans returned 0b{IR_CAPTURE}")
    if wrong:
        problems.append(f"IR capture 0b{wrong[0]} instead of 0b{IR_CAPTURE}")

    idcode = values.get("TAP IDCODE", ["none"])[0]
    print(f"IDCODE             0x{idcode} (expected 0x{IDCODE:08x})")
    if idcode.lower() != f"{IDCODE:08x}":
        problems.append(f"IDCODE 0x{idcode} instead of 0x{IDCODE:08x}")

    unknown = int(values.get("TAP UNKNOWN_TDO_COUNT", ["0"])[0])
    if unknown:
        problems.append(f"jtag_tdo was unknown at {unknown} samples")

    if "TAP TIMEOUT" in values:
        problems.append(f"done did not rise within {POLL_TIMEOUT_NS} ns of Update-DR")
        return problems

    start = float(values["BIST WINDOW START_NS"][0])
    end = float(values["BIST WINDOW END_NS"][0])
    print(f"BIST time          {end - start:.1f} ns from Update-DR to done seen "
          f"(at least {BIST_CYCLES * CLOCK_PERIOD_NS:.0f} ns)")
    if end - start < BIST_CYCLES * CLOCK_PERIOD_NS:
        problems.append(f"done after {end - start:.1f} ns, shorter than a March C- run")

    readback = values.get("TAP CTRL_READBACK", ["none"])[0]
    if readback.lower() != f"{CTRL_RUN_ALL:03x}":
        problems.append(f"MBIST_CTRL read back 0x{readback} instead of 0x{CTRL_RUN_ALL:03x}")

    text = values.get("TAP STATUS", [""])[0]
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

    for index, name in enumerate(MACROS):
        failed = (status >> (2 + 9 * index)) & 1
        row = (status >> (3 + 9 * index)) & 0xFF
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
    args = parser.parse_args()

    with open("design.json") as handle:
        top = json.load(handle)["top"]
    macros = args.macros if args.macros is not None else sorted(glob.glob("tb/macros/*.sv"))
    for path in [args.netlist] + macros:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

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
    write_bench(bench, top, ports, dump)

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
    problems = judge(log, fault.group(1) if fault else None)
    if problems:
        fail("; ".join(problems))
    print("BIST TAP PASS")


if __name__ == "__main__":
    main()
