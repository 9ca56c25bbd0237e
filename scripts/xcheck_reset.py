#!/usr/bin/env python3
# =============================================================================
# xcheck_reset.py : four-state reset simulation of qme in Icarus
# =============================================================================
"""Check that no control output of qme is unknown after both resets.

Every register starts unknown, as Icarus leaves it. Both resets are held for
their minimum lengths (Interface, section 8.1), the inputs stay idle, and each
control output is sampled on every clk cycle from the first cycle after the
core reset has ended until the tables are initialised and beyond.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import bench_header, build_simulation, idle_inputs, read_netlist, write_models, write_netlist_models  # noqa: E402

CONTROL_OUTPUTS = [
    "rdr_valid", "rdr_notice_valid", "lnk_valid", "map_req_ready", "map_rsp_valid",
    "cfg_in_ready", "cfg_out_valid", "cfg_out_last", "jtag_tdo",
]
CORE_RESET_CYCLES = 8
TAP_RESET_NS = 20
CHECKED_CYCLES = 600


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_bench(path, top, ports):
    lines = bench_header("xcheck_tb", top, ports)
    lines += [
        "  integer unknown = 0;",
        "  integer cycle;",
        "",
        "  initial begin",
    ]
    lines += idle_inputs(ports, ("clk", "jtag_tck", "rst_n", "jtag_trst_n"))
    lines += [
        "    clk = 1'b0;",
        "    jtag_tck = 1'b0;",
        "    rst_n = 1'b0;",
        "    jtag_trst_n = 1'b0;",
        "  end",
        "",
        "  always #0.5 clk = ~clk;",
        "  always #10 jtag_tck = ~jtag_tck;",
        "",
        "  initial begin",
        f"    #{TAP_RESET_NS};",
        "    jtag_trst_n = 1'b1;",
        "  end",
        "",
        "  initial begin",
        f"    repeat ({CORE_RESET_CYCLES}) @(posedge clk);",
        "    #0.1 rst_n = 1'b1;",
        "    repeat (2) @(posedge clk);",
        f"    for (cycle = 0; cycle < {CHECKED_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
    ]
    for name in CONTROL_OUTPUTS:
        lines += [
            f"      if ((^{name}) === 1'bx) begin",
            "        if (unknown < 10)",
            f"          $display(\"unknown {name} = %b in cycle %0d after reset\", {name}, cycle);",
            "        unknown = unknown + 1;",
            "      end",
        ]
    lines += [
        "    end",
        "    if (unknown == 0)",
        "      $display(\"XCHECK PASS\");",
        "    else",
        "      $display(\"XCHECK FAIL %0d unknown samples\", unknown);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a netlist or the RTL.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist")
    source.add_argument("--rtl", action="store_true", help="the RTL files of design.json")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", default="build/xcheck")
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    top = design["top"]
    macros = sorted(glob.glob("tb/macros/*.sv"))
    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")

    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail(f"{args.netlist} is missing")
        instances, ports, connected = read_netlist(args.netlist, top)
        write_netlist_models(args.cells, instances, connected, macros, models)
        sources = [args.netlist]
    else:
        sources = design["files"]
        for path in sources:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        rtl_text = open(os.path.join("rtl", f"{top}.sv")).read()
        instances, ports, _ = read_netlist_ports_only(rtl_text, top)
        write_models(args.cells, {"ICGx1_ASAP7_75t_R"}, models)
    for name in CONTROL_OUTPUTS:
        if name not in ports:
            fail(f"output {name} is missing from {top}")

    bench = os.path.join(args.work, "xcheck_tb.sv")
    write_bench(bench, top, ports)
    image = os.path.join(args.work, "xcheck.vvp")
    build_simulation(image, "xcheck_tb", sources + [models] + macros + [bench])
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    with open(os.path.join(args.work, "xcheck.log"), "w") as handle:
        handle.write(log)
    print(log.rstrip())
    verdicts = [line for line in log.splitlines() if line.startswith("XCHECK")]
    if result.returncode != 0 or verdicts != ["XCHECK PASS"]:
        fail("simulation did not pass")


def read_netlist_ports_only(text, top):
    """Ports of the RTL top, read from its ANSI port list."""
    header = re.search(rf"module\s+{top}\b.*?\((.*?)\);", text, re.S)
    if not header:
        fail(f"no port list for {top}")
    ports = {}
    for direction, width, name in re.findall(
            r"\b(input|output)\s+(?:wire|logic)?\s*(?:\[(\d+):0\])?\s*(\w+)", header.group(1)):
        ports[name] = (direction, int(width) + 1 if width else 1)
    return {}, ports, set()


if __name__ == "__main__":
    main()
