# qme: queue-migration engine

`qme` is one pipe's queue-migration engine of a 12.8 Tb/s line-card switch.
When an egress port fails over or a scheduler node is rebalanced, it moves a
live linked-list queue to its new node without drop or reorder. It filters
four 32-bit event lanes against every open migration in one cycle, redirects
new enqueues of a migrating queue into a holding chain, splices that chain
behind the frozen tail through two link-memory write ports, and releases the
queue at its new node once the marker placed behind the old head has been
dequeued. The block is built in ASAP7 at 1.0 GHz with nine fakeram macros
(SEC-DED on every word), full scan in 16 placement-ordered chains, and March
C- memory BIST started and read through an IEEE 1149.1 TAP. The
specification is [doc/spec.rst](doc/spec.rst), the port and register
contract [doc/interface.rst](doc/interface.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

![Routed qme: macro row along the north edge, logic below it and in the west](doc/qme_routed.png)

Routed layout of run r15 (ECO variant `base_eco`), drawn from its GDS by
`flow/gds_picture.py` with the supply layers hidden and every macro named.
The same database's placement coloured by unit, drawn by
`flow/placement_picture.py`, is [doc/qme_units.png](doc/qme_units.png), and
its `clk` tree by arrival, drawn by the flow's final report, is
[doc/qme_clock_tree.png](doc/qme_clock_tree.png).

## Targets and results

Each figure names the run that made it; the runs are listed in
[runs/README.rst](runs/README.rst). Timing, electrical, IR and layout figures
are the sign-off command's (extracted parasitics, SS for setup, SS and FF
for hold); scan, BIST, Vt mix and clock figures are the project's own
scripts. The fakeram macros have typical-only timing views and abstract
layouts, and their power is the specification's figure, so the slack of
paths through a macro, the power and the IR drop are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells (planned size) | about 50,000 in the requirements' estimate; about 66,000 at 32 slots in the specification (section 10.6) | 66,446 synthesized with SLOTS = 32, macros included (95,399 with 64); 74,089 logic cells placed, with scan, tree, repair and the delay cells on shift paths and macro inputs | r16, ef8a876; r01, 888f7e8 |
| SLOTS | 32 to 64, nearest the size | 32 | r01, 888f7e8 |
| Setup WNS at SS, func and bist | >= 0, and +17.5 ps kept from release 1.0 | +19.1 ps (+151.2 ps in shift) | r16, ef8a876 |
| Hold WNS, every mode, SS and FF | >= 0 | +4.3 ps at FF (func and bist, `jtag_tms` into the TAP), +4.7 ps in shift; +7.1 ps at SS | r16, ef8a876 |
| Hold margins at FF (specification, section 10.7) | functional paths 6 ps, macro inputs 10 ps | **missed**: 12 macro inputs under 10 ps, the worst +4.71 ps (map macro 2), `jtag_tms` into the TAP state +4.33 and +4.40 ps; the next worst endpoints in the hand-off report are scan inputs at +9.72 ps | r16, ef8a876 (hand-off timing reports) |
| Shift-path hold margin at FF | 10 ps (specification, section 10.7) | **missed**: two scan inputs at +9.72 and +9.96 ps (three in r15, one in r14, 238 in r12) | r16, ef8a876 (`make shift-hold` on its final database) |
| Router violations | 0 | 0 after iteration 8, route stage 37 min | r16, ef8a876 |
| DRC, LVS | clean | deck PASS (258 rules, 76 of 378 windows), LVS PASS | r16, ef8a876 |
| Outline | 2:1, 52% start, die at most 36,160 um2 | 268.92 x 134.46 um (36,159 um2), 52.7% at the floorplan, 54.8% routed | r16, ef8a876 |
| Scan chains | 16, within 1% | 16 of 619 to 620 flops (0.16%), 1 lockup; shift simulation of the final netlist PASS | r16, ef8a876 |
| BIST through the TAP | all nine macros pass | PASS on the final netlist | r16, ef8a876 |
| SLVT share | at most 35% | 16.9% of 74,089 logic cells (14.2% of their area); filler, decap, tap and macros left out | r16, ef8a876 |
| Signal layers | M1 to M7 | no net above M7 | r16, ef8a876 |
| Static IR drop | at most 2.4% at the workload | 0.98% VDD, 0.83% VSS at the bench workload (75.37 mW, sign-off); 1.32% VDD, 1.14% VSS at the BIST workload (74.46 mW, `flow/ir.tcl`) | r16, ef8a876 |
| Clock insertion delay | reported for the chip's tree | clk 264.8 to 309.9 ps at SS (mean 285.3), 152.7 to 196.0 ps at FF (mean 167.5); macros 254.0 ps at SS on average | r16, ef8a876 (`flow/clock_report.tcl`) |
| Clock skew at SS (specification, section 9.4) | at most 50 ps, port registers within sign-off's 50 ps | 45.2 ps (90.0 in r14); port registers 35.9 ps, 17.4 ps in sign-off's check | r16, ef8a876 (`flow/clock_report.tcl`, sign-off) |
| Clock tree size and power (specification, section 9.4) | at most 1,000 buffers and inverters, clock power below release 1.0's | 666 and no dummy load (1,038 and 487 in r14); 6.39 of 75.37 mW at the bench workload (7.39 of 76.36 mW in r14), 5.4% at SS in the clock report (7.0%) | r16, ef8a876 |
| Redirect latency | at most 5 cycles | 4 cycles, pin to pin | r16, ef8a876 (sign-off bench) |
| Migration cycles | at most 16 | 16 (worst of 353 migrations) | r16, ef8a876 (sign-off bench) |
| Events per cycle | 4 | 4.0, all four lanes every cycle for 12,000 cycles | r16, ef8a876 (sign-off bench) |
| Bench runs on RTL | all pass | 16 of 16 items | r16, ef8a876 |
| Bench on the netlists | all pass | 24 of 24 items, synthesized and final, from seeds 1 to 3 and all ones | r16, ef8a876 |
| Coverage | 90% of lines and branches | 99.4% lines, 97.1% branches, no exclusion | r16, ef8a876 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | r16, ef8a876 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 passed); release 1.0: SIGNOFF PASS with `--release` | r16, ef8a876; r14, be4dc88 |

## Status

**Release 1.0 is signed off at be4dc88 (run r14). Release 1.1 is not yet
made.** Its clock tree was rebuilt (specification, section 9.4) and built
from an empty `build/` in run r15 on a clean clone of 51f28d1
([runs/r15-clock-tree.rst](runs/r15-clock-tree.rst)), and the flow with
delay cells on macro inputs in run r16 on a clean clone of ef8a876
([runs/r16-macro-hold.rst](runs/r16-macro-hold.rst)). Both are record runs
of the release sequence below: each ended SIGNOFF PASS with `--record` and
every own script passed, and r16's `runs/signoff.csv` is committed as
75a9123. The skew at SS fell from 90.0 to 45.2 ps, the `clk` tree from
1,038 buffers and 487 dummy loads to 666 buffers, and the clock power at the
bench workload from 7.39 to 6.39 mW; setup is +19.1 ps. The RTL was frozen
at commit 337eb9c and has three later changes (ca17956, e7e8481, 268181b),
each with its reason in its commit; this work changed none of it.

Three hold margins of the specification (section 10.7) are missed in r16
and stand in [signoff/pending](signoff/pending): 12 macro inputs, mostly of
map macro 2, kept +4.71 ps or more at FF against 10 ps, because those
macros are clocked 17 ps after the registers' mean at FF once routed;
`jtag_tms` into the TAP state kept +4.33 ps against 6 ps; and two scan
inputs kept +9.72 and +9.96 ps against 10 ps.

Closed by r15 and r16: the skew, the clock tree's size and power, setup
kept above +17.5 ps, timing in all three modes at SS and FF, the scan shift
and BIST simulations of the final netlist, IR drop at both workloads, the
Vt mix, the outline and the hand-off views. Open: the three hold margins
above. No run is going. Figures through the fakeram
macros (their timing, power and IR share) rest on typical-only views and
the specification's power figures, and are estimates.

The project needs the installed `signoff` command as its sign-off; only its
verdict SIGNOFF PASS counts as signed off. The project's own scripts cover
what it does not measure: scan shift through all 16 chains
(`scripts/scan_shift_sim.py`), the four-state reset simulation in Icarus
(`scripts/xcheck_reset.py`), memory BIST through the TAP pins on a netlist
(`scripts/bist_tap_sim.py`, which also gives the BIST workload's activity
for `flow/ir.tcl`), the floorplan and scan targets
(`scripts/check_floorplan.py`), the Vt mix of the logic cells
(`scripts/vt_mix.py`) and the clock tree's figures (`flow/clock_report.tcl`).

## Hand-off

`make handoff` builds every view from the signed-off ECO variant into
`build/handoff`; nothing built is committed. The table names each view.

| View | File in `build/handoff` | Made by |
|---|---|---|
| Routed database, GDS | `6_final.odb`, `6_final.gds` | the flow and its ECO (`flow/eco_hold.tcl`) |
| Final netlist, parasitics | `6_final.v`, `6_final.spef` | the flow's final report |
| Abstract | `qme.lef` | `flow/views.tcl` |
| Timing views at SS and FF, late and early | `qme_slow.lib`, `qme_fast.lib`, `qme_slow_early.lib`, `qme_fast_early.lib` | `flow/views.tcl`, `flow/views_arcs.tcl` and `scripts/views_liberty.py`, one corner per session |
| Constraints of each mode | `func.sdc`, `shift.sdc`, `bist.sdc` | committed in `flow/sdc` |
| Chain order and test-mode setup | `chain_order.txt` | `scripts/chain_order.py` |
| TAP register map | `tap_register_map.txt` | `scripts/tap_map.py`, from the RTL package, checked against the interface document |
| Timing reports of each mode | `timing/MODE_CHECK_CORNER.rpt` | `flow/handoff_timing.tcl` |
| IR reports and drop maps | `ir/` | `flow/handoff_ir.py` (`make handoff-ir`, after sign-off) |

## Release

Releases are named by commit; no tag is kept.

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | be4dc88 | r14, `make signoff` of 2c59081 from an empty `build/`, sign-off runs on that build | SIGNOFF PASS with `--release`; stays buildable from be4dc88 |
| 1.1 | not yet made | r16, record run of ef8a876 (75a9123 adds its record); r15 of 51f28d1 before it | SIGNOFF PASS with `--record`; three hold margins pending |

Release 1.0's hand-off views and reports were built inside r14, and its IR
reports after its release run. A release is made in this sequence, as
release 1.0's check ran it:

1. A rebuild whose figures move is run as `make signoff
   SIGNOFF_ARGS=--record` on a clean clone of the candidate commit with an
   empty `build/`, and the renewed `runs/signoff.csv` is committed.
2. The release is `make signoff SIGNOFF_ARGS=--release` on a clean clone of
   a commit whose record matches, again with an empty `build/`. It must end
   SIGNOFF PASS, with every own script passing.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

CI runs the sign-off command's lock, design, bench, mutant and coverage
checks, the four-state reset simulation, the TAP map check, the flow
through placement, `signoff run --early` and the floorplan check. The CI run
of ef8a876 passed in 994 s on a clean clone with an empty HOME.

Other targets:

| Target | Does |
|---|---|
| `make` | synthesis, floorplan, scan swap, placement and scan stitch (the placed database) |
| `make cts`, `make route`, `make final` | later stages, each saving its database; the tree builder clocks the ungated registers, and clock gates and macros are hung on it by measured arrival and the tree sized for skew (`flow/post_cts.tcl`); after global routing a delay cell goes in front of every scan input, scan enable and lockup latch under 18 ps of hold at FF and every macro input under 24 ps (`flow/post_global_route.tcl`) |
| `make eco` | timing ECO on the routed database as the variant NAME_eco: threshold-voltage swaps for setup and hold in the functional SDC with the shift case values, and hold buffers with incremental routing only for a miss that the swaps leave (`flow/eco_hold.tcl`, `flow/eco_hold_repair.tcl`) |
| `make handoff` | the views and reports of the table above |
| `make signoff` | everything above from a clean checkout, the own checks of the final netlist, `signoff run` and the IR reports |
| `make shift-hold` | shift-path endpoints under 10 ps of hold at FF on the final database, in the shift SDC (`flow/shift_hold_report.tcl`) |
| `make clock-stage STAGE=4_cts` | clock tree figures of a stage before routing at SS and FF, wires estimated from placement (`flow/clock_report.tcl`) |
| `make triage STAGE=5_1_grt` | timing of every mode at SS and FF, worst paths by unit |
| `make ir STAGE=3_place` | static IR drop from the bump feed points |
| `make picture` | routed layout and placement pictures of the final database |
| `make model` | the two Murphi protocol models (rumur, outside CI) |

Tools: OpenROAD-flow-scripts with its asap7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, rumur (Debian package) and
the `signoff` command. Everything is built under `build/`, which is not part
of the repository.
