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

![Routed qme: macros in the north row, logic below and in the west](doc/qme_routed.png)

Routed GDS of run r10 (clean clone of 301f8fc, ECO variant `base_eco`, 0
router violations, 11 threshold-voltage swaps), drawn by `make picture`
(`flow/gds_picture.py`).

## Status

**Not signed off.** The RTL was frozen at commit 337eb9c. Three RTL
changes have followed, each with its reason in its commit:

| Commit | Reason | Change |
|---|---|---|
| ca17956 | bench, held-splice case | a fast release waits for an owed splice write before RESUME |
| e7e8481 | electrical: slew at the context collar | the context codeword of zero is a constant, not an encoder |
| 268181b | rtl: random differences at the journal macro | journal and context registers hold only the bits that vary |

Each passes the bench, coverage and mutants. ca17956 is in the layout of
r10. e7e8481 has been through a trial to global route and the fix of
268181b through a placement trial, each apart (runs/r10).

Run r09, `make signoff` on a clean clone of 33c54ff (RTL of 337eb9c),
placed, built the trees, routed with 0 router violations, and its ECO
swapped one cell to SLVT for setup. The ECO's hold session, for a 2.8 ps
miss, was stopped in its detailed routing, and the GDS, the sign-off run
and the own scripts were then run by hand on the swapped database
(runs/r09).

Run r10, `make signoff` on a clean clone of 301f8fc (RTL of ca17956), routed
to 0 violations in about 6 h 10 min. Its ECO swapped one cell for setup and
ten to a slower Vt for hold, and read setup +20.5 ps and hold +2.21 ps in
its extracted view, with no rerouting. Sign-off had not yet judged it when
this was written (runs/r10). Run r11, `make signoff` on a clean clone of
cd4aba0 (RTL of 268181b, so all three changes), reached 0 overflow and no
slew violator at global route, and was stopped in detailed routing at 7
violations, in its last iteration after about 6 h 30 min (runs/r11). Run
r12, `make signoff` on a clean clone of fedc60c at 12 threads, routed to 0
violations in 3 h 06 min, with the same figures as r11 up to global route
(runs/r12). The layout figures below are r09's.

Closed by r09's sign-off run: setup in every mode, clock slew and port skew,
routing (0 violations, opens or shorts), DRC, LVS, equivalence, crossings,
structure, placement, macros, grid, parasitics, power and IR drop, and the
constraints checks. Open, each in [signoff/pending](signoff/pending) with
its figure: the review run on the RTL and netlists of r09 (the fault fixed
in ca17956, listed under gatesim, because bench, coverage and mutants pass
on ca17956), hold at FF by 2.8 ps at one macro input, slew at 12 pins, and
the random RTL comparison.

The project needs the installed `signoff` command as its sign-off; only its
verdict SIGNOFF PASS counts as signed off. The project's own scripts cover
what it does not measure: scan shift through all 16 chains
(`scripts/scan_shift_sim.py`), the four-state reset simulation in Icarus
(`scripts/xcheck_reset.py`), memory BIST through the TAP pins on a netlist
(`scripts/bist_tap_sim.py`, which also gives the BIST workload's activity
for `flow/ir.tcl`), the floorplan and scan targets
(`scripts/check_floorplan.py`) and the Vt mix (`scripts/vt_mix.py`). All of
them passed on the final netlist and database of r09.

## Targets and results

Each figure names the run that made it; the runs are listed in
[runs/README.rst](runs/README.rst). The r09 figures are from the sign-off
command (extracted parasitics, SS for setup, SS and FF for hold) and the own
scripts, on the ECO variant of r09.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells (planned size) | about 50,000 | 66,817 synthesized with SLOTS = 32, macros included (95,399 with 64) | r09, 33c54ff; r01 |
| SLOTS | 32 to 64, nearest the size | 32 | r01 |
| Setup WNS at SS, func and bist | >= 0 | +16.6 ps | r09, 33c54ff |
| Hold WNS, every mode, SS and FF | >= 0 | -2.8 ps at FF in func and shift (1 endpoint, `u_mem_node0` `ce_in`), -0.4 ps in bist; +15.6 ps at SS | r09, 33c54ff |
| Router violations | 0 | 0 after the last iteration | r09, 33c54ff |
| DRC, LVS | clean | deck PASS (258 rules, 76 of 378 windows), LVS PASS | r09, 33c54ff |
| Outline | 2:1, 52% start | 268.92 x 134.46 um, 52.8% at the floorplan | r09, 33c54ff |
| Scan chains | 16, within 1% | 16 of 621 to 622 flops (0.16%), 1 lockup; shift simulation of the final netlist PASS | r09, 33c54ff |
| BIST through the TAP | all nine macros pass | PASS on the final netlist | r09, 33c54ff |
| SLVT share | at most 35% | 16.1% of all cells, fill included | r09, 33c54ff |
| Signal layers | M1 to M7 | no net above M7 | r09, 33c54ff |
| Static IR drop | at most 2.4% at the workload | 0.98% VDD, 0.84% VSS at the bench workload (76.5 mW, signoff); 0.96% / 0.75% at the BIST workload (75.8 mW, own script) | r09, 33c54ff |
| Redirect latency | at most 5 cycles | 4 cycles, pin to pin | r09 signoff bench |
| Migration cycles | at most 16 | 16 (worst of 353 migrations) | r09 signoff bench |
| Events per cycle | 4 | 4.0, all four lanes every cycle for 12,000 cycles | r09 signoff bench |
| Bench runs on RTL | all pass | 16 of 16 items on 268181b; 15 of 16 on the RTL of r09 (review) | signoff --only, 268181b; r09 |
| Bench on the netlists | all pass | 22 of 24 items from random starts and all ones (review fails) | r09, 33c54ff |
| Coverage | 90% of lines and branches | 99.4% lines, 97.1% branches, no exclusion | signoff --only, 268181b |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff --only, 268181b |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, misses listed in signoff/pending | r09, 33c54ff |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

On a clean clone of 8ea50ab with an empty environment and HOME it passed in
1,782 s on 4 threads at low priority beside a detailed routing job (SIGNOFF
PARTIAL for lock, design, bench, coverage and mutants, XCHECK PASS, the flow
through placement, `signoff run --early`, floorplan check 23 of 23). Alone,
a13240c took 1,057 s.

Other targets:

| Target | Does |
|---|---|
| `make` | synthesis, floorplan, scan swap, placement and scan stitch (the placed database) |
| `make cts`, `make route`, `make final` | later stages, each saving its database |
| `make eco` | timing ECO on the routed database as the variant NAME_eco: threshold-voltage swaps, to a faster Vt for setup and to a slower one for hold, timed in the functional SDC with the shift case values (`flow/eco_hold.tcl`, `flow/eco_procs.tcl`, applied by `flow/eco_apply.py`), and hold buffers with incremental routing only for what the swaps leave (`flow/eco_hold_repair.tcl`) |
| `make handoff` | GDS, database, netlist, SPEF, LEF, Liberty for SS and FF, chain order and SDCs in `build/handoff`; each Liberty view is written in a session with only its corner loaded, from the final SDC without its driving cells (`flow/views.tcl`), so that a parent's own clock driver is not counted twice |
| `make signoff` | everything above from a clean checkout, the own checks of the final netlist, and `signoff run` |
| `make triage STAGE=5_1_grt` | timing of every mode at SS and FF, worst paths by unit |
| `make ir STAGE=3_place` | static IR drop from the bump feed points |
| `make picture` | routed layout picture from the final GDS |
| `make model` | the two Murphi protocol models (rumur, outside CI) |

Tools: OpenROAD-flow-scripts with its asap7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, rumur (Debian package) and
the `signoff` command. Everything is built under `build/`, which is not part
of the repository.
