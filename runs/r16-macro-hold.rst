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
as in r15. Detailed routing started at 20:05.
