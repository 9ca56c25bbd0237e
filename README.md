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

Routed layout of run r18 (ECO variant `base_eco`), drawn from its GDS by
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
| Cells (planned size) | about 50,000 in the requirements' estimate; about 66,000 at 32 slots in the specification (section 10.6) | 66,446 synthesized with SLOTS = 32, macros included (95,399 with 64); 76,795 logic cells placed, with scan, tree, repair and the delay cells on shift paths and macro inputs | r18, f8b47dc; r01, 888f7e8 |
| SLOTS | 32 to 64, nearest the size | 32 | r01, 888f7e8 |
| Setup WNS at SS, func and bist | >= 0, and +17.5 ps kept from release 1.0 | +21.3 ps (+159.8 ps in shift) | r18, f8b47dc |
| Hold WNS, every mode, SS and FF | >= 0 | +8.0 ps at FF (func and bist, `jtag_tms` into the TAP state), +12.4 ps in shift; +16.2 ps at SS | r18, f8b47dc |
| Hold margins at FF (specification, section 10.7) | functional paths 6 ps, macro inputs 10 ps | functional paths +8.05 ps (tck group, TAP state); every `clk` endpoint, macro inputs included, +12.39 ps or more; macro inputs +28.0 ps at worst (map macro 2) by a one-off query of the final database that is not kept in the repository | r18, f8b47dc (hand-off timing reports) |
| Shift-path hold margin at FF | 10 ps (specification, section 10.7) | no shift-path endpoint under 10 ps (two in r16, three in r15, one in r14, 238 in r12) | r18, f8b47dc (`make shift-hold` on its final database) |
| Router violations | 0 | 0 after iteration 7, route stage 1 h 5 min on 7 threads | r18, f8b47dc |
| DRC, LVS | clean | deck PASS (258 rules, 76 of 378 windows), LVS PASS | r18, f8b47dc |
| Outline | 2:1, 52% start, die at most 36,160 um2 | 268.92 x 134.46 um (36,159 um2), 52.7% at the floorplan, 55.4% routed | r18, f8b47dc |
| Scan chains | 16, within 1% | 16 of 619 to 620 flops (0.16%), 1 lockup; shift simulation of the final netlist PASS | r18, f8b47dc |
| BIST through the TAP | all nine macros pass | PASS on the final netlist | r18, f8b47dc |
| SLVT share | at most 35% | 16.3% of 76,795 logic cells (14.0% of their area); filler, decap, tap and macros left out | r18, f8b47dc |
| Signal layers | M1 to M7 | no net above M7 | r18, f8b47dc |
| Static IR drop | at most 2.4% at the workload | 0.98% VDD, 0.83% VSS at the bench workload (75.41 mW, sign-off); 1.32% VDD, 1.14% VSS at the BIST workload (74.56 mW, `flow/ir.tcl`) | r18, f8b47dc |
| Clock insertion delay | reported for the chip's tree | clk 263.8 to 304.9 ps at SS (mean 285.3), 153.1 to 197.0 ps at FF (mean 167.6); macros 245.9 ps at SS on average, every one ahead of the registers' mean at both corners | r18, f8b47dc (`flow/clock_report.tcl`) |
| Clock skew at SS (specification, section 9.4) | at most 50 ps, port registers within sign-off's 50 ps | 41.1 ps (90.0 in r14); port registers 34.6 ps, 16.3 ps in sign-off's check | r18, f8b47dc (`flow/clock_report.tcl`, sign-off) |
| Clock tree size and power (specification, section 9.4) | at most 1,000 buffers and inverters, clock power below release 1.0's | 666 and no dummy load (1,038 and 487 in r14); 6.37 of 75.41 mW at the bench workload (7.39 of 76.36 mW in r14), 5.3% at SS in the clock report (7.0%) | r18, f8b47dc |
| Redirect latency | at most 5 cycles | 4 cycles, pin to pin | r18, f8b47dc (sign-off bench) |
| Migration cycles | at most 16 | 16 (worst of 353 migrations) | r18, f8b47dc (sign-off bench) |
| Events per cycle | 4 | 4.0, all four lanes every cycle for 12,000 cycles | r18, f8b47dc (sign-off bench) |
| Bench runs on RTL | all pass | 16 of 16 items | r18, f8b47dc |
| Bench on the netlists | all pass | 24 of 24 items, synthesized and final, from seeds 1 to 3 and all ones | r18, f8b47dc |
| Coverage | 90% of lines and branches | 99.4% lines, 97.1% branches, no exclusion | r18, f8b47dc |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | r18, f8b47dc |
| Sign-off | SIGNOFF PASS | release 1.1: SIGNOFF PASS with `--release` (29 passed), after SIGNOFF PASS with `--record` (28 passed); release 1.0: SIGNOFF PASS with `--release` | r19, d0cdb94; r18, f8b47dc; r14, be4dc88 |

## Status

**Release 1.1 is signed off at d0cdb94: its release run r19 ended SIGNOFF
PASS with `--release` and matched the record of run r18. Release 1.0 stays
signed off at be4dc88 (run r14).** Release
1.1 rebuilds the clock tree (specification, section 9.4) and widens the
hold repair (section 10.7), with the RTL unchanged. Run r18
([runs/r18-macro-clock-spacing.rst](runs/r18-macro-clock-spacing.rst)), the
record run of f8b47dc on a clean clone with an empty `build/`, ended
SIGNOFF PASS with `--record`, every own script passed, and its
`runs/signoff.csv` is committed as d0cdb94. Run r19
([runs/r19-release-1.1.rst](runs/r19-release-1.1.rst)), `make signoff
SIGNOFF_ARGS=--release` on a clean clone of d0cdb94, repeated every
recorded figure, and every own script passed again. Against release 1.0 the skew
at SS fell from 90.0 to 41.1 ps, the `clk` tree from 1,038 buffers and 487
dummy loads to 666 buffers, the clock power at the bench workload from 7.39
to 6.37 mW, and hold at FF rose from +3.4 to +8.0 ps with setup at
+21.3 ps. The RTL was frozen at commit 337eb9c and has three later changes
(ca17956, e7e8481, 268181b), each with its reason in its commit; this
release changed none of it.

Every target above and every margin of section 10.7 is met in r18 and r19, and
`signoff/pending` is empty. The macro clock nets at double spacing put
map macros 2 and 3 ahead of the registers at FF, where r16 had them 18 ps
behind; the ECO now reads the extracted wires before the SDC, which lifted
`jtag_tms` into the TAP state from +4.33 to +8.05 ps; and the shift-path
margin of 22 ps left no scan input under 10 ps. The cell area rose from
r16's 9,844 to 10,040 um2, mostly for the 2,478 delay cells that the
wider shift-path margin added (5,981 in all).
Figures through the fakeram macros (their timing, power and IR share) rest
on typical-only views and the specification's power figures, and are
estimates.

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
| 1.1 | d0cdb94 | r18, record run of f8b47dc (d0cdb94 adds its record); r19, release run of d0cdb94 from an empty `build/` | SIGNOFF PASS with `--release` (29 passed, record matched) |

Release 1.0's hand-off views and reports were built inside r14, and its IR
reports after its release run. Both runs of release 1.1 use `NUM_CORES=7`,
so that the release repeats its record with the same thread count. The
release commit d0cdb94 still lists r16's three missed hold margins in
`signoff/pending`; r18 met them, and the rows were removed in ff7f574,
which followed with r18's figures.

A release is made in this sequence, as release 1.0's check ran it:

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
of f8b47dc passed in 1,026 s and that of 4109273 in 910 s, each on a clean
clone with an empty HOME.

Other targets:

| Target | Does |
|---|---|
| `make` | synthesis, floorplan, scan swap, placement and scan stitch (the placed database) |
| `make cts`, `make route`, `make final` | later stages, each saving its database; the tree builder clocks the ungated registers, and clock gates and macros are hung on it by measured arrival and the tree sized for skew, and the macros' clock nets are routed at double spacing (`flow/post_cts.tcl`); after global routing a delay cell goes in front of every scan input, scan enable and lockup latch under 22 ps of hold at FF and every macro input under 32 ps (`flow/post_global_route.tcl`) |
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
