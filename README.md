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

Routed layout of run r12 (ECO variant `base_eco`), drawn from its GDS by
`flow/gds_picture.py` of ae5090a with the supply layers hidden and every
macro named. The same database's placement coloured by unit, drawn by
`flow/placement_picture.py`, is [doc/qme_units.png](doc/qme_units.png).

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
| Cells (planned size) | about 50,000 in the requirements' estimate; about 66,000 at 32 slots in the specification (section 10.6) | 66,446 synthesized with SLOTS = 32, macros included (95,399 with 64) | r12, fedc60c; r01 |
| SLOTS | 32 to 64, nearest the size | 32 | r01 |
| Setup WNS at SS, func and bist | >= 0 | +22.7 ps (+149.3 ps in shift) | r12, fedc60c |
| Hold WNS, every mode, SS and FF | >= 0 | +3.3 ps at FF in every mode; +9.4 ps at SS | r12, fedc60c |
| Router violations | 0 | 0 after iteration 10 | r12, fedc60c |
| DRC, LVS | clean | deck PASS (258 rules, 76 of 378 windows), LVS PASS | r12, fedc60c |
| Outline | 2:1, 52% start, die at most 36,160 um2 | 268.92 x 134.46 um (36,158 um2), 52.8% at the floorplan | r12, fedc60c |
| Scan chains | 16, within 1% | 16 of 619 to 620 flops (0.16%), 1 lockup; shift simulation of the final netlist PASS | r12, fedc60c |
| BIST through the TAP | all nine macros pass | PASS on the final netlist | r12, fedc60c |
| SLVT share | at most 35% | 17.6% of 72,009 logic cells (14.5% of their area); filler, decap, tap and macros left out | r12 database, `scripts/vt_mix.py` of c04ea42 |
| Signal layers | M1 to M7 | no net above M7 | r12, fedc60c |
| Static IR drop | at most 2.4% at the workload | 0.98% VDD, 0.87% VSS at the bench workload (76.3 mW, sign-off); 1.32% VDD, 1.15% VSS at the BIST workload (75.5 mW, `flow/ir.tcl` of ae5090a) | r12, fedc60c |
| Clock insertion delay | reported for the chip's tree | clk 267.6 to 356.8 ps at SS (mean 321.6), 156.6 to 212.0 ps at FF; skew 89.2 and 55.4 ps | r12 database, `flow/clock_report.tcl` of ae5090a |
| Redirect latency | at most 5 cycles | 4 cycles, pin to pin | r12 signoff bench |
| Migration cycles | at most 16 | 16 (worst of 353 migrations) | r12 signoff bench |
| Events per cycle | 4 | 4.0, all four lanes every cycle for 12,000 cycles | r12 signoff bench |
| Bench runs on RTL | all pass | 16 of 16 items | r12, fedc60c |
| Bench on the netlists | all pass | 24 of 24 items, synthesized and final, from seeds 1 to 3 and all ones | r12, fedc60c |
| Coverage | 90% of lines and branches | 99.4% lines, 97.1% branches, no exclusion | r12, fedc60c |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | r12, fedc60c |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | r12, fedc60c (rerun at 815d4c5) |

## Status

**Not signed off at the current commit.** The last layout signed off is
run r12 (runs/r12-clean-build.rst): SIGNOFF PASS on the ECO variant of a
clean build of fedc60c, repeated at 815d4c5 after the pending rows were
removed. The RTL was frozen at commit 337eb9c and has three later changes
(ca17956, e7e8481, 268181b), each with its reason in its commit.

Since r12 the ECO puts a delay cell in front of every scan input under
10 ps of hold at FF, the Vt mix counts logic cells only, the BIST workload's
IR counts each macro's Liberty power with its figure, the clock tree is
reported, and the hand-off views and reports have been added. Run r13
(runs/r13-clean-rebuild.rst), one `make signoff` from an empty `build/` of
ae5090a with the ECO fix of 3c00f92, repeated r12 exactly up to detailed
routing and then stopped in the ECO's incremental detailed route with
DRT-1231 on a pin of an untouched net. It reached no sign-off. The miss
stands in [signoff/pending](signoff/pending). The next run moves the
shift-path delay cells into the flow's hold repair before detailed routing.
Hold at FF on r12 passes by 3.3 ps, on a shift path.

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
| Timing views at SS and FF | `qme_slow.lib`, `qme_fast.lib` | `flow/views.tcl`, one corner per session |
| Constraints of each mode | `func.sdc`, `shift.sdc`, `bist.sdc` | committed in `flow/sdc` |
| Chain order and test-mode setup | `chain_order.txt` | `scripts/chain_order.py` |
| TAP register map | `tap_register_map.txt` | `scripts/tap_map.py`, from the RTL package, checked against the interface document |
| Timing reports of each mode | `timing/MODE_CHECK_CORNER.rpt` | `flow/handoff_timing.tcl` |
| IR reports and drop maps | `ir/` | `flow/handoff_ir.py` (`make handoff-ir`, after sign-off) |

## Release

No release has been made. Release 1.0 will be the commit on which one
`make signoff` from an empty `build/`, with `--release` given to the sign-off
run, ends SIGNOFF PASS with every own script passing and builds every view
of the hand-off table. The hand-off views and reports of that table were
built from r12's routed database through the Makefile's own targets, but
have not yet run inside a `make signoff`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

CI runs the sign-off command's lock, design, bench, mutant and coverage
checks, the four-state reset simulation, the TAP map check, the flow
through placement, `signoff run --early` and the floorplan check. The CI run
of 0cc2c96 passed in 1,251 s.

Other targets:

| Target | Does |
|---|---|
| `make` | synthesis, floorplan, scan swap, placement and scan stitch (the placed database) |
| `make cts`, `make route`, `make final` | later stages, each saving its database |
| `make eco` | timing ECO on the routed database as the variant NAME_eco: threshold-voltage swaps for setup and hold in the functional SDC with the shift case values, then a delay cell in front of every scan input, scan enable and lockup latch under 10 ps at FF, with incremental routing (`flow/eco_hold.tcl`, `flow/eco_hold_repair.tcl`) |
| `make handoff` | the views and reports of the table above |
| `make signoff` | everything above from a clean checkout, the own checks of the final netlist, `signoff run` and the IR reports |
| `make triage STAGE=5_1_grt` | timing of every mode at SS and FF, worst paths by unit |
| `make ir STAGE=3_place` | static IR drop from the bump feed points |
| `make picture` | routed layout and placement pictures of the final database |
| `make model` | the two Murphi protocol models (rumur, outside CI) |

Tools: OpenROAD-flow-scripts with its asap7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, rumur (Debian package) and
the `signoff` command. Everything is built under `build/`, which is not part
of the repository.
