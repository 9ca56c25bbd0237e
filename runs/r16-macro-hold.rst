.. ===========================================================================
.. r16-macro-hold.rst : delay cells on macro inputs, record run
.. ===========================================================================

r16: delay cells on macro inputs
================================

Run r15 met the clock tree's goals but left three hold margins of the
specification (section 10.7) unmet at FF: the inputs of map macros 2 and 3
at +1.0 to +5.4 ps against 10 ps, ``jtag_tms`` into the TAP state at
+5.85 ps against 6 ps, and three scan inputs at +9.40 to +9.83 ps against
10 ps. The map macros' clock buffers shared one tap copy, whose 31 fF of
wire made each buffer take 73 ps at FF once routed, so those macros were
clocked 17 ps after the registers' mean at FF where the tree stage had them
ahead of it.

Fix
===

Two trials aimed the macros 50 ps ahead of the registers' mean at SS,
each with a tap copy of its own (``BUFx16f`` in h10, the tapped driver's
size in h11). They put the macros 44 and 51 ps ahead on average, against
32 ps in trial h7 with r15's settings, but the skew at the tree stage rose
from h7's 37.2 ps to 49.0 and 47.3 ps, against the 50 ps goal, so the tree
was kept as in r15. Instead, after global routing, every macro
input under 24 ps of hold, estimated, takes a ``BUFx2`` (RVT) where 40 ps
of setup remain, in the same routed rounds as the shift-path cells, whose
margin rose from 16 to 18 ps (ef8a876).

A first version read the macro pins with a search to those pins and their
setup slack from the pins; on r15's global-route database it stopped
OpenROAD's timer with an assertion:

.. code-block:: text

   stl_vector.h:1149: ... operator[] ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.

It now takes one hold search and one setup search over the whole design and
filters their endpoints by name, which found 155 macro inputs under 24 ps
there (placement estimate) without a fault.

Record run
==========

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` started at 19:36 on a
clean clone of ef8a876 with ``build/`` empty; the CI run of the same commit
shared its first 17 minutes (994 s, passed). Up to the global route's own
repair every stage repeated r15 bit for bit (the tree stage's database has
the same checksum). The delay-cell step then gave:

.. code-block:: text

   shift delay round 0: 3497 endpoints under the margin
   macro delay round 0: 124 endpoints under the margin
   shift delay round 1: 6 endpoints under the margin
   macro delay round 1: 6 endpoints under the margin
   shift delay round 2: 0 endpoints under the margin
   macro delay round 2: 0 endpoints under the margin
   post_global_route: 3633 delay cells on shift paths and macro inputs
   post_global_route: 0 shift-path endpoints still under 18.0 ps

Setup stayed at +50.40 ps and hold at +14.09 ps in the flow's estimate,
as in r15. The detailed router reached 0 violations after iteration 8
(31,762, 6,072, 5,062, 276, 41, 14, 11, 11, 0), in a route stage of
37 min. The ECO, in the functional SDC with the extracted SPEF:

.. code-block:: text

   eco: before, functional               worst slack max -3.18   min -1.24
   eco: after the setup swaps, functional   worst slack max 19.11   min -1.24
   eco: hold swap round 2, 2 endpoints under the margin, 22 swaps kept
   eco: 19 cells swapped in all
   eco: after all swaps, functional      worst slack max 19.11   min 4.71
   eco: 2 shift-path endpoints under 10.0 ps

Every own script passed (views 34 of 34 and 44 of 44 at each corner, scan
shift, four-state reset, Vt mix 16.9% of 74,089 logic cells, floorplan 23
of 23, BIST through the TAP, BIST IR 1.32% VDD, clock report), and the
sign-off run with ``--record`` gave SIGNOFF PASS (28 passed). ``make``
ended at 21:28, 1 h 52 min after the start. The renewed
``runs/signoff.csv`` was committed as 75a9123.

Before and after
================

=========================================  ==========================  ==========================
Figure                                     r15                         r16
=========================================  ==========================  ==========================
delay cells after global routing           1,442                       3,633 (130 on macro inputs)
setup WNS at SS, func and bist             +26.8 ps                    +19.1 ps
hold WNS at FF, func and bist              +1.0 ps                     +4.3 ps (``jtag_tms``)
hold at macro inputs at FF, worst          +1.0 ps, map macro 2        +4.71 ps, map macro 2
macro inputs under 10 ps at FF             31 under 12 ps              12
hold in the tck group at FF                +5.85 ps                    +4.33 ps
hold WNS at SS, every mode                 +8.5 ps                     +7.1 ps
shift-path hold at FF (make shift-hold)    +9.40 ps, 3 under 10 ps     +9.72 ps, 2 under 10 ps
skew at SS (clock report)                  44.7 ps                     45.2 ps
clock slew at registers (sign-off)         44.9 ps                     50.9 ps
power at the bench workload                75.29 mW                    75.37 mW
cell area                                  9,684 um2, 54.4%            9,844 um2, 54.8%
placed logic cells                         71,898                      74,089
=========================================  ==========================  ==========================

The delay cells raised the worst macro input from +1.0 to +4.71 ps, still
under the 10 ps, and cost 7.7 ps of setup. Map macro 2's inputs lost up to
19 ps from the global-route estimate, because the estimate of the macro's
long clock wire is the least sure. Two scan inputs stayed under 10 ps, at
+9.72 and +9.96 ps, and ``jtag_tms`` into the TAP state fell to +4.33 ps.
All three stand in ``signoff/pending`` with these figures.
