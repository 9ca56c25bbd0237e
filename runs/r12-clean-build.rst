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

=======================  ===============================================  =========
Stage                    Figure                                           Time
=======================  ===============================================  =========
synthesis                as r11 (66,455 cells, 17,502 um2)                2 min
scan                     9,912 scan flops in 16 chains, 1 lockup latch    2 min
placement                                                                 10 min
clock tree               4,765 + 5 hold buffers, setup +50.66 ps,         6 min
                         hold +9.90 ps, as r11
global route             0 overflow, 37 slew violations repaired,         10 min
                         514 hold buffers, 19,308 um2 at 55%, as r11
detailed route           0 violations after 11 iterations, peak 36.7 GB   3 h 06
=======================  ===============================================  =========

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
