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

Routed layout of run r21 (ECO variant `base_eco`), drawn from its GDS by
`flow/gds_picture.py` with the supply layers hidden and every macro named.
The same database's placement coloured by unit, drawn by
`flow/placement_picture.py`, is [doc/qme_units.png](doc/qme_units.png). The
`clk` tree by arrival, drawn by the flow's final report of the same run,
is [doc/qme_clock_tree.png](doc/qme_clock_tree.png).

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
| Cells (planned size) | about 50,000 in the requirements' estimate; about 66,000 at 32 slots in the specification (section 10.6) | 65,924 synthesized with SLOTS = 32, macros included; 76,414 logic cells placed, with scan, tree, repair and the delay cells on shift paths and macro inputs | r21, 8db96e0 |
| SLOTS | 32 to 64, nearest the size | 32 | r01, 888f7e8 |
| Setup WNS at SS, func and bist | >= 0, and +17.5 ps kept from release 1.0 | +28.9 ps (+191.6 ps in shift) | r21, 8db96e0 |
| Hold WNS, every mode, SS and FF | >= 0 | +10.6 ps at FF (func and bist), +10.4 ps in shift; +23.4 ps at SS | r21, 8db96e0 |
| Hold margins at FF (specification, section 10.7) | functional paths 6 ps, macro inputs 10 ps | +10.6 ps over every endpoint of func and bist at FF, macro inputs included | r21, 8db96e0 |
| Shift-path hold margin at FF | 10 ps (specification, section 10.7) | no shift-path endpoint under 10 ps | r21, 8db96e0 (`make shift-hold` on its final database) |
| Router violations | 0 | 0 after iteration 8, route stage 1 h 33 min on 7 threads | r21, 8db96e0 |
| DRC, LVS | clean | deck PASS (258 rules), LVS PASS | r21, 8db96e0 |
| Outline | 2:1, 52% start, die at most 36,160 um2 | 268.92 x 134.46 um (36,159 um2), 52.5% at the floorplan, 55.2% routed | r21, 8db96e0 |
| Scan chains | 16, within 1% | 16 of 619 flops (0.00%), 1 lockup; shift simulation of the final netlist PASS | r21, 8db96e0 |
| BIST through the TAP | all nine macros pass | PASS on the final netlist | r21, 8db96e0 |
| SLVT share | at most 35% | 15.3% of 76,414 logic cells (12.9% of their area); filler, decap, tap and macros left out | r21, 8db96e0 |
| Signal layers | M1 to M7 | no net above M7 | r21, 8db96e0 |
| Static IR drop | at most 2.4% at the workload | 0.98% VDD, 0.83% VSS at the bench workload (75.41 mW, sign-off); 1.32% VDD, 1.15% VSS at the BIST workload (74.6 mW, `flow/ir.tcl`) | r21, 8db96e0 |
| Clock insertion delay | reported for the chip's tree | clk 256.6 to 313.8 ps at SS (mean 285.3), 146.7 to 201.5 ps at FF (mean 168.9); macros 249.3 ps at SS on average, every one ahead of the registers' mean at both corners | r21, 8db96e0 (`flow/clock_report.tcl`) |
| Clock skew at SS (specification, section 9.4) | at most 50 ps, port registers within sign-off's 50 ps | **missed:** 57.3 ps at SS, 54.8 ps at FF (55.5 ps in r20, 41.1 ps in r18); port registers 32.4 ps, 21.6 ps in sign-off's check | r21, 8db96e0 (`flow/clock_report.tcl`, sign-off) |
| Clock slew at register clock pins | at most 60 ps (sign-off) | 40.5 ps at TT, no pin over (72.6 ps on 12 pins in r20) | r21, 8db96e0 (sign-off) |
| Clock tree size and power (specification, section 9.4) | at most 1,000 buffers and inverters, clock power below release 1.0's | 755 and no dummy load; 6.34 of 75.41 mW at the bench workload (release 1.0: 7.39 of 76.36 mW), 5.3% at SS in the clock report | r21, 8db96e0 |
| Redirect latency | at most 5 cycles | 4 cycles, pin to pin | r21, 8db96e0 (sign-off bench) |
| Migration cycles | at most 16 | 16 (worst of 399 migrations) | r21, 8db96e0 (sign-off bench) |
| Events per cycle | 4 | 4.0, all four lanes every cycle for 12,000 cycles | r21, 8db96e0 (sign-off bench) |
| Bench runs on RTL | all pass | 16 of 16 items | r21, 52ff0ce |
| Bench on the netlists | all pass | 24 of 24 items, synthesized and final, from seeds 1 to 3 and all ones | r21, 52ff0ce |
| Coverage | 90% of lines and branches | 99.4% lines, 97.2% branches, no exclusion | r21, 52ff0ce |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20, no survivor | r21, 52ff0ce |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed, on r21's build at 52ff0ce (the record run's own sign-off failed only on r20's stale pending row). Release 1.1 (d0cdb94, run r19) and release 1.0 (be4dc88, run r14) stay signed off with `--release` | r21, 52ff0ce; r19, d0cdb94; r14, be4dc88 |

## Status

**The repaired RTL is signed off: run r21 gave SIGNOFF PASS, and every own
script passed. The specification's clock skew goal of 50 ps is missed
(57.3 ps at SS). No release run has been made of it; release 1.1 stays
signed off at d0cdb94 (run r19) and release 1.0 at be4dc88 (run r14).**

Six faults of release 1.1's RTL were found against the interface and the
specification and mended (design review, section 8): the link ports lost
drain cycles after short stalls, so the journal overflowed inside the
interface's bound; HANDOFF could name a cell lost to a full journal; a
PURGED that came during BIST was dropped and MIGRATE stayed refused; the
core reset was asserted asynchronously into synchronous-reset flops; lookups
just before a BIST start were answered with an error; and STATUS and
SLOT_DATA read slot state from the wrong cycle. Each fix has a bench test
that fails on release 1.1's RTL, and the reference model, the interface and
the specification follow the changed behaviour. The RTL changes are 7a5d186,
1241911, 10c831f, 66824e6, be0293d, 5c8f619 and 491faee, each with its
failing test in its commit or in the merge 2f5717f.

The first record run of that RTL, r20
([runs/r20-engine-repair.rst](runs/r20-engine-repair.rst)), failed sign-off
on clock slew: 12 register clock pins had 72.6 ps at TT against 60 ps, all
below two clock-gate leaf buffers whose 18 flops each spread over 42 to
44 um. `flow/post_cts.tcl` now gives a gate whose flops spread over more
than 30 um two leaf buffers (8db96e0). Run r21
([runs/r21-clock-leaves.rst](runs/r21-clock-leaves.rst)) is `make signoff
NUM_CORES=7 SIGNOFF_ARGS=--record` on a clean clone of 8db96e0 with an
empty `build/`. Every own script passed, and the worst clock slew is
40.5 ps. Its sign-off failed only because `signoff/pending` still held
r20's clock slew row, under which nothing failed. The row was removed and
r21's figures committed in `runs/signoff.csv` (52ff0ce), and `signoff run`
on the same build at 52ff0ce, whose RTL, flow and constraints equal
8db96e0's, gave SIGNOFF PASS with 29 checks passed. Setup is +28.9 ps at
SS, hold +10.4 ps at FF and +23.4 ps at SS, and no shift-path endpoint is
under 10 ps.

The clock report's skew over the register clock pins is 57.3 ps at SS and
54.8 ps at FF, against the 50 ps goal of specification section 9.4. One
tree branch of 413 registers is 20 ps early and the freeze unit's
open-slot gates are up to 28 ps late (run record r21). The goal is not a
sign-off limit, and the locked pending list admits only rows of sign-off
checks, so this miss has no row in `signoff/pending`.

Other known weaknesses: with one redirected enqueue a
cycle the journal gives out about one record a cycle while rows arrive, so a
ready link port can go without a write, although the backlog does not grow
(specification, sections 3.4 and 10.2); after a journal fatal error, cells
lost to the full journal are not reported as overflow; the core reset's
timing is checked at the ports, because the bench may not reach
`core_rst_n`. Figures through the fakeram macros (their timing, power and IR
share) rest on typical-only views and the specification's power figures,
and are estimates.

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

    make -j2 ci

The bench then runs beside the flow, and the checks of the placed database
follow placement.

CI runs the sign-off command's lock, design, bench, mutant and coverage
checks, the four-state reset simulation, the TAP map check, the flow
through placement, `signoff run --early` and the floorplan check. The bench
takes about 200 s, and the flow through placement 19 to 27 minutes, most
of it in global placement and the scan swap, so CI ends near the 20
minutes aimed at or over them. The CI run of 4d73d7a passed in 1,182 s on
a clean clone with an empty HOME, with 252 s in global placement and 112 s
in the scan swap with its floorplan step. The run of 90e9586 passed in
1,594 s on a clean clone with only a short timing query beside it; its
global placement took 319 s and its scan swap 214 s. The run of 27f6dfd
passed in 1,316 s beside record run r21, with 256 s and 158 s for those
steps. Why the same steps took longer on the quieter machine was not
traced.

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
