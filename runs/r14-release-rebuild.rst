.. ===========================================================================
.. r14-release-rebuild.rst : make signoff of 2c59081 from an empty build
.. ===========================================================================

r14: make signoff of 2c59081 from an empty build
================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--release --record"`` was started
at 04:50 on a clean clone of 2c59081, with ``build/`` empty, the lock copied
and the pending list empty as committed. Nothing else heavy ran beside it
after its first 45 minutes, in which the CI run of the same commit (1,169 s
on a clean clone with an empty HOME, passed) and a trial of the new
global-route step on r13's clock-tree database shared the machine. The own
checks ended at 08:51, 4 h 01 min after the start, and the release sign-off
run at 09:29. 2c59081 differs from r13's flow in one place:
the shift-path delay cells are put in after global routing
(``flow/post_global_route.tcl``) and no longer by the ECO on the routed
database, whose incremental detailed route stopped with DRT-1231 in r13.

Stages
======

The table gives the flow's own figures at each stage (SS setup, worst hold of
SS and FF, estimated or global-routed wires) and each stage's time.

=======================  ===============================================  ==========
Stage                    Figure                                           Time
=======================  ===============================================  ==========
synthesis                66,455 cells, 17,502 um2 in the flow's count,    3 min
                         as r12
floorplan and scan       9,912 scan flops in 16 chains, 1 lockup latch    3 min
placement                                                                 8 min
clock tree               4,765 + 5 hold buffers, setup +50.66 ps,         6 min
                         hold +9.90 ps, as r12
global route             0 overflow, 514 hold buffers, 19,308 um2 at      11 min
                         55%, as r12; then 2,785 shift-path delay cells
detailed route           0 violations after 9 iterations, peak 34.9 GB,   2 h 47 min
                         2 h 44 min of it in the iterations
final report             19,511 um2 at 55%                                4 min
=======================  ===============================================  ==========

Every figure up to the global route's own repair repeats r12's and r13's
exactly. The trial of the new step on r13's clock-tree database, at 4
threads, gave the same figures as this run at 12.

Shift-path delay cells
======================

After the global route's repair, with the router's wires estimated and the
shift case values set, 2,785 scan inputs, scan enables and lockup-latch
inputs were under 16 ps of hold at FF. Each got one ``BUFx2`` (RVT), made in
the database at its pin. The detailed placer moved them by 4.8 um at most,
and the changed nets were routed again incrementally with no overflow.

.. code-block:: text

   post_global_route: shift case values, before the delay cells
   worst slack min 2.32
   post_global_route: round 0, 2785 shift-path endpoints under 16.0 ps
   post_global_route: round 1, 0 shift-path endpoints under 16.0 ps
   post_global_route: 2785 delay cells on shift paths
   post_global_route: 13 shift-path endpoints still under 16.0 ps
   post_global_route: functional
   worst slack max 49.56
   worst slack min 2.32

The second round saw the new nets without wires, so it found none under the
margin; once they were routed, 13 endpoints read under 16 ps again. The
worst hold of +2.32 ps is a functional endpoint, which the ECO repairs to
its own margin. ``insert_buffer`` had not placed the cells after ten minutes
in a first trial, so the step makes them with odb and lets the detailed
placer legalize them, which took under two minutes.

Detailed route
==============

The router's iterations, at 12 threads, against r12's:

==========  ==========  ========  ==========
Iteration   Violations  Elapsed   r12
==========  ==========  ========  ==========
0           34,558      20 min    33,413
1           7,388       29 min    7,102
2           5,791       25 min    6,004
3           457         20 min    435
4           101         11 min    93
5           42          7 min     22
6           28          8 min     22
7           28          7 min     12
8           0           36 min    1
9                                 10
10                                0
==========  ==========  ========  ==========

With the 2,785 new cells and nets the first pass left 1,145 violations more
than r12's, and the router then needed two iterations fewer. It took 2 h 44 min
against r12's 3 h 06 min.

ECO
===

The ECO read the routed database in the functional SDC with the extracted
SPEF in each corner:

.. code-block:: text

   eco: before, functional               worst slack max -6.43   min -6.81
   eco: after the setup swaps, functional   worst slack max 22.48   min -6.81
   eco: hold swap round 0, 3 endpoints under the margin, 4 swaps kept
   eco: 9 cells swapped in all
   eco: after all swaps, functional      worst slack max 22.48   min 3.41
   eco: worst hold slack 3.41 ps, functional and shift case values
   eco: 1 shift-path endpoints under 10.0 ps

Five cells went to a faster Vt for setup (an inverter of the hazard filter
and four buffers of the drain unit) and four to a slower Vt for hold (two
OA21 gates of the third map bank's collar, a buffer of the map unit and one
in front of the first marker-count macro). With no hold miss left the hold session
did not run, so the routed database took no new cell. One shift-path
endpoint stayed under 10 ps against 238 in r12.

Own checks and hand-off
=======================

``make signoff`` then wrote the views and the hand-off and ran every own
script on the ECO variant, and each passed:

.. code-block:: text

   views_lef: 34 of 34 checks passed
   views_check: slow corner   44 passed, 0 failed
   views_check: fast corner   44 passed, 0 failed
   CHAIN ORDER PASS: build/handoff/chain_order.txt
   chain lengths      619 to 620, spread 0.16% (limit 1%)
   SCAN SHIFT PASS
   XCHECK PASS
   VT MIX PASS SLVT 17.0% of 74794 logic cells (14.3% of their area), limit 35%
   23 passed, 0 failed
   BIST TAP PASS
   cells 21.10 mW (activity of bist.vcd), macros 54.46 mW
   VDD drop 9.3 mV, 1.33% of 0.7 V, limit 2.4%
   VSS drop 8.0 mV, 1.15% of 0.7 V, limit 2.4%
   CLOCK TREE clk SS insertion min/mean/max 267.8/321.7/357.7 ps skew 90.0 ps buffers 1474
   CLOCK TREE clk FF insertion min/mean/max 156.9/186.1/212.5 ps skew 55.7 ps buffers 1474
   own checks passed

The scan shift simulation shifted 64 bits past each chain's length through
all 16 chains of the final netlist, and the BIST simulation ran March C- on
all nine macros through the TAP pins of the final netlist. The clock tree is
r12's, with 1,474 buffers and inverters in the ``clk`` tree, 743 of them
below the 192 clock gates.

Sign-off
========

``make signoff`` passed ``--release --record`` to the sign-off run, and the
command refused the pair at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``make`` ended with an error after the own checks, and its last step,
the IR reports of the hand-off, found no sign-off report. The two sign-off
runs were then started by hand in the build of the run, at 7 threads each:
one with ``--release`` in the clone of 2c59081, and one with ``--record`` in
a second clone of 2c59081 with its own ``--out``:

.. code-block:: text

   --release   FAIL  record  fail cell_area_um2: 10011, recorded as 9808.4 (within 196)
               SIGNOFF FAIL qme (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   --record    SIGNOFF PASS qme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 2,785 delay cells add 203 um2, 2.07% of the cell area, so the record of
r12 no longer held. The renewed ``runs/signoff.csv`` was committed as
be4dc88, which changes nothing else, and the release run was made on it:

.. code-block:: text

   signoff run signoff/qme.toml -D variant=base_eco --release -j 12
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS qme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff-ir`` then wrote the IR reports and drop maps of both
workloads from that run's report and the BIST run of the own checks, so
``build/handoff`` holds every view and report of the hand-off: the routed
database, GDS, final netlist and SPEF, the LEF, late and early Liberty at SS
and FF, the SDC of each mode, ``chain_order.txt``,
``tap_register_map.txt``, nine timing reports (setup at SS, hold at SS and
FF for each mode), the IR reports with their four drop maps, and the views
checks.

The sign-off figures:

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup WNS, SS, func and bist   +22.5 ps, ``deq_frozen_empty[1]`` to
                               ``release_valid``
setup WNS, SS, shift           +150.9 ps
hold WNS, FF, func and shift   +3.4 ps, ``u_node_table/mem_addr[1]`` to the
                               second marker-count macro's ``addr_in[1]``
hold WNS, FF, bist             +4.4 ps, a collar register to the first
                               marker-count macro's address
hold WNS, SS                   +10.3 ps (func, ``jtag_tms`` to the TAP
                               state), +22.7 ps (shift, at a scan input)
slew, every mode and corner    0 pins over, worst 0.291 ns (limit 0.32)
clock slew                     42.3 ps (limit 60)
port skew, clk, SS             35.7 ps (limit 50)
routing                        0 violations, 0 of 75,500 nets open, 0 shorts
DRC deck, LVS                  PASS, 258 rules on 76 of 378 windows; LVS PASS
equivalence                    9,941 of 9,941 registers
rtl                            0 differences in 64 random runs
IR drop, bench workload        0.98% VDD, 0.87% VSS (limit 2.4%), 76.36 mW
coverage                       99.4% lines, 97.1% branches
mutants                        30 of 30, 20 of 20 in control
gatesim                        24 of 24 items, seeds 1 to 3 and all ones
cells                          66,446 synthesized, 74,794 placed logic cells
cell area                      10,011 um2 without macros, 55.3% utilization
=============================  ==============================================

Timing through the fakeram macros rests on their typical-only views, their
power on the specification's figures, and their layout on LEF abstracts in
DRC and LVS, as the run's notes say. 159 of 31,137 compare points of the
RTL comparison rest on 20,000 random cycles, not a proof.

Hold at FF, worst five paths of each mode
=========================================

From ``build/handoff/timing/MODE_hold_ff.rpt`` of r12's database (before)
and of this run (after), in ps. Endpoints are registers' data or scan
inputs, or macro input pins.

=====  =======================================================  ======  =======================================================  ======
Mode   r12 path                                                 Slack   r14 path                                                 Slack
=====  =======================================================  ======  =======================================================  ======
func   ``g_slot[30].new_node_reg[3]`` to ``g_slot[17]`` SI      3.30    ``mem_addr[1]`` to marker-count macro 1                  3.41
func   ``mem_addr[3]`` to marker-count macro 0                  3.63    map ``mem_wdata[114]`` to map macro 3                    3.97
func   ``mem_addr[1]`` to marker-count macro 1                  3.64    collar ``cmd_row[1]`` to marker-count macro 0            4.03
func   ``count_q[6]`` to ``g_slot[12].first_reg[6]`` SI         3.87    ``ctx_fields[25]`` to the context macro                  4.34
func   ``g_slot[0].new_node_reg[7]`` to ``g_slot[17]`` SI       4.00    ``stage3_queue[10]`` to ``lookup_queue[10]``             4.58
shift  ``g_slot[30].new_node_reg[3]`` to ``g_slot[17]`` SI      3.30    ``mem_addr[1]`` to marker-count macro 1                  3.41
shift  ``mem_addr[3]`` to marker-count macro 0                  3.63    map ``mem_wdata[114]`` to map macro 3                    3.97
shift  ``mem_addr[1]`` to marker-count macro 1                  3.64    collar ``cmd_row[1]`` to marker-count macro 0            4.03
shift  ``count_q[6]`` to ``g_slot[12].first_reg[6]`` SI         3.87    ``ctx_fields[25]`` to the context macro                  4.34
shift  ``g_slot[0].new_node_reg[7]`` to ``g_slot[17]`` SI       4.00    ``stage3_queue[10]`` to ``lookup_queue[10]``             4.58
bist   ``g_slot[30].new_node_reg[3]`` to ``g_slot[17]`` SI      3.30    collar ``cmd_row[1]`` to marker-count macro 0            4.43
bist   collar ``cmd_row[3]`` to marker-count macro 0            3.72    ``stage3_queue[10]`` to ``lookup_queue[10]``             4.58
bist   ``count_q[6]`` to ``g_slot[12].first_reg[6]`` SI         3.87    collar ``cmd_row[3]`` to marker-count macro 0            4.67
bist   ``g_slot[0].new_node_reg[7]`` to ``g_slot[17]`` SI       4.00    ``stage3_queue[11]`` to ``lookup_queue[11]``             4.78
bist   ``resume_node[8]`` to ``g_slot[22]`` SI                  4.30    context collar ``cmd_row[4]`` to the context macro       5.07
=====  =======================================================  ======  =======================================================  ======

No scan input is among the worst 20 hold paths of any mode at FF now. A
query of this run's database in the shift SDC at FF, with the signed-off
SPEF, found 8 shift-path endpoints under 12 ps, the worst
``g_slot[4].new_node_reg[8]/SI`` at +8.52 ps and the next at +10.26 ps. So
one scan input misses the 10 ps margin of the specification by 1.5 ps;
every functional hold path keeps the ECO's 2 ps. The query was a session of
its own on the final database, not part of ``make signoff``. It is committed
after the run as ``make shift-hold`` (``flow/shift_hold_report.tcl``), which
gave the same eight endpoints and slacks on r14's database with
``SHIFT_MARGIN=12``.

Before and after
================

============================  ==============  ==============
Figure (sign-off)             r12 with ECO    r14 with ECO
============================  ==============  ==============
setup WNS, SS                 +22.7 ps        +22.5 ps
hold WNS, FF                  +3.3 ps         +3.4 ps
worst scan input, FF          +3.3 ps         +8.5 ps
scan inputs under 10 ps, FF   238             1
cell area                     9,808 um2       10,011 um2
wire length                   571,065 um      574,013 um
power, bench workload         76.25 mW        76.36 mW
IR drop, BIST workload        1.32% VDD       1.33% VDD
detailed routing              3 h 06 min,     2 h 44 min,
                              11 iterations   9 iterations
ECO cells added on the        0               0
routed database
============================  ==============  ==============

Exit criteria
=============

The four exit criteria of the requirements, on this run:

=====================================  =====================================================
Criterion                              Result in r14
=====================================  =====================================================
timing closed in func, shift and       sign-off slack, electrical and clocks PASS in all three
bist at both corners                   modes at SS and FF (and TT), setup +22.5 ps, hold +3.4 ps
final netlist shifts through all 16    SCAN SHIFT PASS on ``6_final.v``, chains of 619 to 620
chains, balanced, with lockups         flops (0.16%), one lockup latch at the one domain boundary
BIST through the TAP passes all nine   BIST TAP PASS on ``6_final.v``
macros on the final netlist
IR drop and Vt mix meet the targets    0.98% VDD and 0.87% VSS at the bench workload, 1.33% and
                                       1.15% at the BIST workload (limit 2.4%); SLVT 17.0% of
                                       logic cells (limit 35%)
=====================================  =====================================================

Not checked, or failed
======================

- ``make signoff`` itself ended with an error, because the sign-off command
  refuses ``--release`` together with ``--record``. The sign-off runs were
  made by hand on the run's build, the release run one commit later (be4dc88,
  which changes only ``runs/signoff.csv``). The Makefile's ``signoff`` target
  is unchanged, so a release now takes ``SIGNOFF_ARGS=--release`` with a
  record that matches.
- One scan input at +8.52 ps at FF, under the 10 ps margin.
- Until the release run ended, ``make handoff-ir`` had no sign-off report to
  read; it was run after it.


