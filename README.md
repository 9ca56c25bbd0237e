# qme: queue-migration engine

`qme` is one pipe's queue-migration engine of a 12.8 Tb/s line-card switch.
When an egress port fails over or a scheduler node is rebalanced, it moves a
live linked-list queue to its new node without drop or reorder: it filters
four 32-bit event lanes against every open migration in one cycle, redirects
new enqueues of a migrating queue into a holding chain, splices that chain
behind the frozen tail through two link-memory write ports, and releases the
queue at its new node once the marker placed behind the old head has been
dequeued. The block is built in ASAP7 at 1.0 GHz with nine fakeram macros
(SEC-DED on every word), full scan in 16 placement-ordered chains, and March
C- memory BIST started and read through an IEEE 1149.1 TAP. The
specification is [doc/spec.rst](doc/spec.rst), the port and register
contract is [doc/interface.rst](doc/interface.rst).

![Placed qme, cells coloured by unit, macros grey, channel blockages yellow](doc/qme_placed.png)

Globally routed database of run r07 (commit 337eb9c), drawn by
`make snapshot STAGE=5_1_grt` (`flow/snapshot.py`): macros in the north row,
the hazard filter (pink) and freeze unit in the south-west, the splice unit
(dark red) filling the west half, the map unit (cyan) under the map banks,
the command unit (green) and node table in the east.

## Status

**Not signed off.** The RTL is frozen at commit 337eb9c; any later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The full flow of that RTL (run r07) was placed, clock-tree built and
globally routed with no overflow. Its detailed routing had settled at about
1,605 violations on M4, V4 and M5 after 9 repair iterations and ended in
iteration 10 at this landing, so there is no routed database, GDS or full
sign-off run yet (runs/r07). The leading cause is the core grid's M5 straps
standing within 0.5 um of six macro pin edges.

Closed, by `signoff run --only` or the flow: the bench (12 runs), coverage
and mutants; the bench goals (events per cycle, redirect latency, migration
cycles); the floorplan and scan checks and the Vt mix on the placed and
globally routed databases; global routing without overflow. Open: detailed
routing and every check of the routed database, GDS and final netlist
(gatesim, equivalence, crossings, timing with extraction, IR, DRC, LVS), the
shift-mode hold misses at global route, and the own scripts on a final
netlist. Each stands in [signoff/pending](signoff/pending) with its figure.

The project needs the installed `signoff` command as its sign-off; only its
verdict SIGNOFF PASS counts as signed off. The project's own scripts cover
what it does not measure: scan shift through all 16 chains
(`scripts/scan_shift_sim.py`), the four-state reset simulation in Icarus
(`scripts/xcheck_reset.py`), memory BIST through the TAP pins on a netlist
(`scripts/bist_tap_sim.py`, which also gives the BIST workload's activity
for `flow/ir.tcl`), the floorplan and scan targets
(`scripts/check_floorplan.py`) and the Vt mix (`scripts/vt_mix.py`).

## Targets and results

Each figure names the run that made it; the runs are listed in
[runs/README.rst](runs/README.rst). Timing is from `make triage` (OpenSTA in
OpenROAD, SS for setup, SS and FF for hold, estimated parasitics), not from
the sign-off command.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells (planned size) | about 50,000 | 66,826 synthesized with SLOTS = 32, macros included (95,399 with 64) | r07, 337eb9c; r01 |
| SLOTS | 32 to 64, nearest the size | 32 | r01 |
| Setup WNS at SS, func and bist, global route | >= 0 | +4.6 ps (lnk_ready into the splice unit's link counts) | r07, 337eb9c |
| Setup WNS at SS, shift, global route | >= 0 at 10 ns | +161.6 ps | r07, 337eb9c |
| Hold WNS, func and bist, global route | >= 0 | +13.2 ps (SS), +3.8 ps (FF) | r07, 337eb9c |
| Hold WNS, shift, global route | >= 0 | -42.0 ps (SS), -40.8 ps (FF): scan_in[9] into the TAP data registers, and the done synchronizer; 2 endpoints | r07, 337eb9c |
| Global-route overflow | 0 | 0 (M3 the fullest at 41%) | r07, 337eb9c |
| Outline | 2:1, 52% start | 268.92 x 134.46 um, 51.5% | r03 and later |
| Scan chains | 16, within 1% | 16 of 621 to 622 flops (0.16%), 1 lockup | r07, 337eb9c |
| SLVT share | at most 35% | 16.8% after global routing | r07, 337eb9c |
| Signal layers | M1 to M7 | M2 to M7 set, no signal above M7 (placed) | make ci, ab630d1 |
| Static IR drop | at most 2.4% at the workload | 2.39% VDD, 2.45% VSS on the grid of r07, placed trial at an assumed activity (estimate); BIST workload 1.31% on the earlier grid | r05 record; r04 netlist |
| Redirect latency | at most 5 cycles | 4 cycles, pin to pin | bench test=workload, ab630d1 |
| Migration cycles | at most 16 | 16 (worst of 353 migrations) | bench test=workload, ab630d1 |
| Events per cycle | 4 | 4.0, all four lanes every cycle for 12,000 cycles, 31.4 of 32 slots open on average | bench test=workload, ab630d1 |
| Bench runs | all pass | 12 of 12 | make ci on a clean clone, ab630d1 |
| Coverage | 90% of lines and branches | 99.4% lines, 97.1% branches, no exclusion | make ci, ab630d1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | make ci, ab630d1 |
| Routed, DRC, LVS, sign-off | clean, SIGNOFF PASS | not reached; r07 in detailed routing, 1,605 router violations after iteration 9 | r07, 337eb9c |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

On a clean clone of ab630d1 it passed in 19 minutes on 4 threads (SIGNOFF
PARTIAL for lock, design, bench, coverage and mutants, XCHECK PASS, the flow
through placement, `signoff run --early`, floorplan check 21 of 21).

Other targets:

| Target | Does |
|---|---|
| `make` | synthesis, floorplan, scan swap, placement and scan stitch (the placed database) |
| `make cts`, `make route`, `make final` | later stages, each saving its database |
| `make eco` | shift-mode hold repair on the routed database (`flow/eco_hold.tcl`), as the variant NAME_eco |
| `make handoff` | GDS, database, netlist, SPEF, LEF, Liberty for SS and FF, chain order and SDCs in `build/handoff` |
| `make signoff` | everything above from a clean checkout, the own checks of the final netlist, and `signoff run` |
| `make triage STAGE=5_1_grt` | timing of every mode at SS and FF, worst paths by unit |
| `make ir STAGE=3_place` | static IR drop from the bump feed points |
| `make picture` | routed layout picture from the final GDS |
| `make model` | the two Murphi protocol models (rumur, outside CI) |

Tools: OpenROAD-flow-scripts with its asap7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, rumur (Debian package) and
the `signoff` command. Everything is built under `build/`, which is not part
of the repository.
