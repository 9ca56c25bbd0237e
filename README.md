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

Routed GDS of run r12 (clean clone of fedc60c, ECO variant `base_eco`, 0
router violations, 5 threshold-voltage swaps), drawn by `make picture`
(`flow/gds_picture.py`).

## Status

**Signed off: SIGNOFF PASS** from run r12 (runs/r12), on the ECO variant of a
clean build of fedc60c. The RTL was frozen at commit 337eb9c. Three RTL
changes have followed, each with its reason in its commit:

| Commit | Reason | Change |
|---|---|---|
| ca17956 | bench, held-splice case | a fast release waits for an owed splice write before RESUME |
| e7e8481 | electrical: slew at the context collar | the context codeword of zero is a constant, not an encoder |
| 268181b | rtl: random differences at the journal macro | journal and context registers hold only the bits that vary |

Run r12 is `make signoff NUM_CORES=12` on a clean clone of fedc60c, which
carries all three. It routed to 0 violations in 3 h 06 min, its ECO swapped
two cells to a faster Vt for setup and three to a slower Vt for hold with no
rerouting, and every own script passed. Its sign-off run passed every
design item but ended SIGNOFF FAIL, because the four rows then pending
(gatesim, rtl, slack and electrical) no longer had anything failing under
them. The rows were removed in 815d4c5, and `make signoff` was run again in
the same clone at that commit. With synthesis to routing up to date, it
repeated the ECO, the views, the hand-off, the own scripts and the sign-off,
and ended SIGNOFF PASS. Nothing is open in [signoff/pending](signoff/pending).
A single `make signoff` from an empty `build/` with the emptied list has not
been run, and hold at FF passes by 3.3 ps. Runs r09 to r11 and their misses
are in runs/.

The project needs the installed `signoff` command as its sign-off; only its
verdict SIGNOFF PASS counts as signed off. The project's own scripts cover
what it does not measure: scan shift through all 16 chains
(`scripts/scan_shift_sim.py`), the four-state reset simulation in Icarus
(`scripts/xcheck_reset.py`), memory BIST through the TAP pins on a netlist
(`scripts/bist_tap_sim.py`, which also gives the BIST workload's activity
for `flow/ir.tcl`), the floorplan and scan targets
(`scripts/check_floorplan.py`) and the Vt mix (`scripts/vt_mix.py`). All of
them passed on the final netlist and database of r12.

## Targets and results

Each figure names the run that made it; the runs are listed in
[runs/README.rst](runs/README.rst). The r12 figures are from the sign-off
command (extracted parasitics, SS for setup, SS and FF for hold) and the own
scripts, on the ECO variant of r12. The fakeram macros have typical-only timing
views and abstract layouts, and their power is the specification's figure,
so the slack of paths through a macro, the power and the IR drop are
estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells (planned size) | about 50,000 | 66,446 synthesized with SLOTS = 32, macros included (95,399 with 64) | r12, fedc60c; r01 |
| SLOTS | 32 to 64, nearest the size | 32 | r01 |
| Setup WNS at SS, func and bist | >= 0 | +22.7 ps (+149.3 ps in shift) | r12, fedc60c |
| Hold WNS, every mode, SS and FF | >= 0 | +3.3 ps at FF in every mode; +9.4 ps at SS | r12, fedc60c |
| Router violations | 0 | 0 after iteration 10 | r12, fedc60c |
| DRC, LVS | clean | deck PASS (258 rules, 76 of 378 windows), LVS PASS | r12, fedc60c |
| Outline | 2:1, 52% start | 268.92 x 134.46 um, 52.8% at the floorplan | r12, fedc60c |
| Scan chains | 16, within 1% | 16 of 619 to 620 flops (0.16%), 1 lockup; shift simulation of the final netlist PASS | r12, fedc60c |
| BIST through the TAP | all nine macros pass | PASS on the final netlist | r12, fedc60c |
| SLVT share | at most 35% | 16.5% of all cells, fill included | r12, fedc60c |
| Signal layers | M1 to M7 | no net above M7 | r12, fedc60c |
| Static IR drop | at most 2.4% at the workload | 0.98% VDD, 0.87% VSS at the bench workload (76.3 mW, signoff); 0.96% / 0.93% at the BIST workload (75.5 mW, own script) | r12, fedc60c |
| Redirect latency | at most 5 cycles | 4 cycles, pin to pin | r12 signoff bench |
| Migration cycles | at most 16 | 16 (worst of 353 migrations) | r12 signoff bench |
| Events per cycle | 4 | 4.0, all four lanes every cycle for 12,000 cycles | r12 signoff bench |
| Bench runs on RTL | all pass | 16 of 16 items | r12, fedc60c |
| Bench on the netlists | all pass | 24 of 24 items, synthesized and final, from seeds 1 to 3 and all ones | r12, fedc60c |
| Coverage | 90% of lines and branches | 99.4% lines, 97.1% branches, no exclusion | r12, fedc60c |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | r12, fedc60c |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | r12, fedc60c (rerun at 815d4c5) |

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
| `make signoff` | everything above from a clean checkout, the own checks of the final netlist, and `signoff run` (4 h 21 min with `NUM_CORES=12` in r12, router peak 36.7 GB) |
| `make triage STAGE=5_1_grt` | timing of every mode at SS and FF, worst paths by unit |
| `make ir STAGE=3_place` | static IR drop from the bump feed points |
| `make picture` | routed layout picture from the final GDS |
| `make model` | the two Murphi protocol models (rumur, outside CI) |

Tools: OpenROAD-flow-scripts with its asap7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, rumur (Debian package) and
the `signoff` command. Everything is built under `build/`, which is not part
of the repository.
