.. ===========================================================================
.. r12-clean-build.rst : make signoff of fedc60c on a clean clone
.. ===========================================================================

r12: make signoff of fedc60c
============================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was started on a clean
clone of fedc60c, with ``build/`` empty and nothing else heavy on the
machine. The RTL is that of 268181b, so all three RTL changes since the
freeze are in this layout, and the flow is that of r11 with the timing views
of 28fea89. The thread count was raised from 8 to 12 because the router's
peak of 33 GB at 8 threads left room on the 47 GB machine.

Stages
======

The table gives the flow's own figures at each stage (SS setup, worst hold of
SS and FF, estimated or global-routed wires) and each stage's time.

=======================  ===============================================  ==========
Stage                    Figure                                           Time
=======================  ===============================================  ==========
synthesis                66,455 cells, 17,502 um2 in the flow's count     2 min
                         (66,446 in sign-off's), as r11
scan                     9,912 scan flops in 16 chains, 1 lockup latch    2 min
placement                                                                 10 min
clock tree               4,765 + 5 hold buffers, setup +50.66 ps,         6 min
                         hold +9.90 ps, as r11
global route             0 overflow, 37 slew violations repaired,         10 min
                         514 hold buffers, 19,308 um2 at 55%, as r11
detailed route           0 violations after 11 iterations, peak 36.7 GB   3 h 06 min
=======================  ===============================================  ==========

Every figure up to global routing repeats r11's, which ran at 8 threads, so
the thread count did not change the result.

Detailed route
==============

The router's iterations, at 12 threads:

==========  ==========  ========
Iteration   Violations  Elapsed
==========  ==========  ========
0           33,413      21 min
1           7,102       30 min
2           6,004       28 min
3           435         22 min
4           93          11 min
5           22          9 min
6           22          8 min
7           12          38 min
8           1           3 min
9           10          12 min
10          0           1 min
==========  ==========  ========

The counts through iteration 6 are r11's. Iterations 0 to 2 took 20 to
30 minutes here against 52 to 68 minutes in r11 at 8 threads, so the
router ran about 2.3 times as fast with 1.5 times the threads. The machine
was new for this run, so the gain cannot be split between the thread count
and the machine.

ECO
===

The ECO read the routed database in the functional SDC with the extracted
SPEF in each corner, and needed no rerouting:

.. code-block:: text

   eco: before, functional               worst slack max 3.00    min -6.82
   eco: after the setup swaps            worst slack max 22.73   min -6.82
   eco: hold swap round 0, 2 endpoints under the margin, 3 swaps kept
   eco: 5 cells swapped in all
   eco: worst hold slack 3.30 ps, functional and shift case values

Two cells went to a faster Vt for setup (an inverter of the hazard filter
and a buffer of the drain unit) and three to a slower Vt for hold (two
OA21 gates of the third map bank's collar and a buffer of the map unit).
The hold session was not needed. The timing views were then written one
corner per session from the final SDC without its driving cells.

Own checks
==========

``make own-final`` on the ECO variant passed every script:

.. code-block:: text

   SCAN SHIFT PASS            16 chains, 1 domain boundary, 1 lockup latch
   XCHECK PASS
   VT MIX PASS SLVT 16.5% of 176069 cells, limit 35%
   floorplan check            23 passed, 0 failed
   BIST TAP PASS
   cells 46.50 mW (activity of bist.vcd), macros 29.00 mW
   VDD drop 6.7 mV, 0.96% of 0.7 V, limit 2.4%
   VSS drop 6.5 mV, 0.93% of 0.7 V, limit 2.4%

Sign-off
========

``signoff run signoff/qme.toml -D variant=base_eco --record`` took 15
minutes and ended ``SIGNOFF FAIL``, with 24 groups passed, 4 h 21 min after
``make signoff`` had started. Each of the four failed groups (gatesim, rtl,
slack and electrical) passed every item of its own and failed only on its
pending row:

.. code-block:: text

   FAIL  slack        69 of 70 items passed
         fail pending/*: nothing fails under the pending row qme:slack: remove the row

The sign-off figures of the first run, on the ECO variant:

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup WNS, SS, func and bist   +22.7 ps, ``deq_frozen_empty[0]`` to
                               ``release_old_node[3]``
setup WNS, SS, shift           +149.3 ps
hold WNS, FF, every mode       +3.3 ps, ``g_slot[30].new_node_reg[3]`` to
                               ``g_slot[17].new_node_reg[3]/SI``
hold WNS, SS, func             +9.4 ps, ``jtag_tms`` to the TAP state
slew, every mode and corner    0 pins over, worst 0.297 ns (limit 0.32)
clock slew                     42.2 ps (limit 60)
port skew, clk, SS             34.9 ps (limit 50)
routing                        0 violations, 0 of 72,715 nets open, 0 shorts
DRC deck, LVS                  PASS, 258 rules on 76 of 378 windows; LVS PASS
equivalence                    9,941 of 9,941 registers
rtl                            0 differences in 64 random runs
gatesim                        24 of 24 items, seeds 1 to 3 and all ones
IR drop, bench workload        0.98% VDD, 0.87% VSS (limit 2.4%), 76.25 mW
coverage                       99.4% lines, 97.1% branches
mutants                        30 of 30, 20 of 20 in control
cell area                      9,808 um2 without macros
=============================  ==============================================

So the three RTL changes and the hold swaps closed every miss of r09. The
rows were removed in 815d4c5, the clone was pulled to that commit, and
``make signoff`` was run again in it. With synthesis to routing up to date,
it ran the ECO, the views, the hand-off, the own checks and the sign-off
again in 36 minutes. The ECO made the same five swaps, every own script
passed again, and the sign-off run ended:

.. code-block:: text

   SIGNOFF PASS qme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are those of the first run, and only the
time of the RTL simulation differs. The notes of the run that qualify the
pass are that timing through the fakeram macros rests on their
typical-only views, their power on the specification's figures, and their
layout on LEF abstracts in DRC and LVS, and that 159 of 31,137 compare
points of the RTL comparison rest on 20,000 random cycles, not a proof.
Detailed routing from a clean checkout takes about three hours at 12
threads, so a full ``make signoff`` fits inside one working day but not in
CI. A single ``make signoff`` from an empty ``build/`` with the emptied
pending list has not been run.

Before and after
================

The table compares the sign-off figures of r09, the last layout judged
before the three RTL changes, with r12.

============================  ==============  ==============
Figure (sign-off)             r09 with ECO    r12 with ECO
============================  ==============  ==============
setup WNS, SS                 +16.6 ps        +22.7 ps
hold WNS, worst corner        -2.8 ps         +3.3 ps
data slew pins over 0.32 ns   12              0
rtl random differences        37 in 64 runs   0 in 64 runs
gatesim items passing         22 of 24        24 of 24
synthesized cells             66,817          66,446
detailed routing              3 h 01 min, 8   3 h 06 min, 12
                              threads         threads
============================  ==============  ==============
