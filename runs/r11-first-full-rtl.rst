.. ===========================================================================
.. r11-first-full-rtl.rst : all three RTL fixes to detailed routing
.. ===========================================================================

r11: The RTL of 268181b to detailed routing
===========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was started on a clean
clone of cd4aba0, which carries the RTL of 268181b (the fixes of ca17956,
e7e8481 and 268181b), with nothing else heavy on the machine. This record
gives the stages reached when it was written.

Stages
======

The table gives the flow's own figures at each stage (SS setup, worst hold of
SS and FF, estimated or global-routed wires).

=======================  ================================================
Stage                    Figure
=======================  ================================================
synthesis                66,455 cells, 17,502 um2 (r10: 66,772)
scan                     9,912 scan flops in 16 chains of 619 to 620,
                         1 lockup latch (chain 11, tck_dr to clk)
clock tree               4,765 + 5 hold buffers, setup +50.66 ps,
                         hold +9.90 ps
global route             0 overflow, 37 slew violations repaired to 0,
                         514 hold buffers, setup +48.95 ps,
                         19,308 um2 at 55% utilization
detailed route           33,413, 7,102, 6,004, 435, 93, 22, 22 violations
                         after iterations 0 to 6 (52, 68, 68, 55, 28, 10
                         and 10 minutes), then the stubborn-tiles
                         iteration, at 7 violations after 82 minutes
                         and 80% of its tiles
=======================  ================================================

The slew repair at global route left no violator, where r09 had 12 pins
over the limit at the context collar after routing, so the constant
codeword of e7e8481 holds at this stage. Detailed routing is about as slow
as r10's, although nothing ran beside it, so r10's pace was not caused by
its neighbours.

Not reached when written
========================

The ECO, the final report, the views, the own checks and the sign-off run
were still ahead when the run was stopped in the stubborn-tiles iteration,
so none of the rows in ``signoff/pending`` is judged by this run. Routing
took about 6 h 30 min to that point, against 3 h 01 min for all of r09, so
the router's pace, not the stages after it, now decides whether
``make signoff`` can run through in one go.
