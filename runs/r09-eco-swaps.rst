.. ===========================================================================
.. r09-eco-swaps.rst : margins, macro clock buffers, threshold-voltage ECO
.. ===========================================================================

=====================================================================
r09: Repair margins, macro clock buffers and a threshold-voltage ECO
=====================================================================

Run r09 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
clone of 33c54ff, with ``build/`` empty. Its RTL is the frozen RTL of
337eb9c. Each change against r08 answers a miss of r08's sign-off run:

====================================  ==================================================
r08 miss                              Change
====================================  ==================================================
clock slew 99.3 ps at 11 registers    each macro clock pin gets its own buffer, driven
of the context read register          from the parent of the nearest register leaf
                                      (ec158f6)
``port_buffers``: 16 ``scan_out``     every chain ends in a buffer (ec158f6, 33c54ff)
ports meet logic
setup -50.8 ps, 276 pins over the     ``SETUP_SLACK_MARGIN`` 50 ps, ``SLEW_MARGIN`` 30%,
slew limit                            ``CAP_MARGIN`` 20% (ec158f6)
ECO crash                             setup by threshold-voltage swaps, applied apart
                                      from the analysis session (bcc3d6a, fe315f9)
crossings, structure                  entries in ``signoff/qme.toml`` (190a9a0)
gatesim                               bench power-up and reset model (fb0c6d9)
====================================  ==================================================

The clone was pulled to fb0c6d9 before the ECO and the sign-off run, which
brings the ECO scripts and the bench of this record but no change to the
RTL or to the flow's settings.

Why the ECO saw other slack than sign-off
=========================================

On r08's routed database, the ECO's own timing read +95 ps of setup where
sign-off read -50.8 ps. Two causes were found by reporting the worst
sign-off path in the ECO session:

- The ECO read the routed stage's written SDC, which carries none of the
  functional SDC's derates.
- ``extract_parasitics`` annotated only one of the two corners. The slow
  corner kept pin loads alone:

.. code-block:: text

   ECO session, slow corner   4.993 fF   28.269 ps slew   ^ clk (in)
   sign-off, SS               32.257 fF  141.435 ps slew  ^ clk (in)

With the functional SDC and the extracted SPEF read back into each corner,
the ECO read the same path at -50.842 ps, as sign-off does.

ECO trial on the r08 database
=============================

The new ECO first ran on r08's routed database, as a scratch variant
outside the repository. ``repair_timing -sequence vt_swap`` swapped 57
cells, every one to a cell of the same footprint, and took setup from
-50.84 ps to +15.14 ps in the ECO's view; hold stayed at +5.07 ps.

Two faults were found on the way and fixed before r09 reached its ECO:

- A swap in the session's database, outside the global router's
  incremental mode, crashed OpenROAD in ``GlobalRouter::addDirtyNet``
  (signal 11), and ``global_route -end_incremental`` then stripped the wires
  of the swapped cells' nets (162 nets with partial parasitics in
  sign-off).
- The database written from the session that had run the extractor lost
  its pin-access patches. Sign-off's routing check then found 2,262
  ``Corner_Spacing`` violations on M4 and 164 on M5, with the note
  ``no wire has a patch: extract_parasitics drops them``.

The analysis session now only lists the swaps, and ``flow/eco_apply.py``
applies them to ``6_final.odb`` in a database of its own. On r08 that gave,
from ``signoff run --only parasitics,slack,routing`` on the result:

==================  ==================  ==================
Check               r08 routed          r08 with 57 swaps
==================  ==================  ==================
setup WNS (SS)      -50.8 ps            +15.1 ps
hold WNS            +2.1 ps             +2.1 ps
routing             0 violations        0 violations
parasitics          complete            complete
==================  ==================  ==================

The hold branch (``flow/eco_hold_repair.tcl``) only runs when hold is
missed. It was not run in the trial, because hold was met.

Bench from random starts
========================

The gate-level runs of r08 failed in cycle 0 from random starts, and so did
the bench on RTL with Verilator's random initialisation. The bench held both
resets low from time 0, so ``reset_sync`` and the TAP saw no falling edge,
the engine cleared one ``clk`` edge late, and the link model took only the
falling edge as reset. The bench now starts both resets high and drops them
at 0.2 ns (fb0c6d9). With that, every run gives the same result from the
zero start, seeds 1 to 3 and all ones, on RTL and on both r08 netlists.

The all-ones failure of ``links`` (``DONE of queue a00 reports 16 engine
cycles, more than the 10 the ports show``) had a real cause in the RTL. A
fast release on HANDOFF did not wait for the splice write owed by a first
held cell taken in the same freeze stage, so RESUME could leave ahead of
the link write. ``review`` gained a directed case for it, which fails on
the RTL of r09:

.. code-block:: text

   BENCH FAIL ref cycle 11081: RESUME of queue 556 with 1 link writes of slot 0 not yet accepted

The RTL fix is ca17956, with ``signoff run --only
lock,design,bench,coverage,mutants``: bench 16 of 16, lines 99.4%, branches
97.1%, mutants 30 of 30 and 20 of 20. It is not in r09's layout.

Flow to global route
====================

Synthesis gave 66,826 cells (17,546 um2), as in r08. The chains are 16 of
621 or 622 flops with one lockup latch, and every chain ends in
``scan_out_buffer_N``. After the tree the macros' clock buffers stand 4.2
to 86.8 um from their pins. The functional hold repair after the tree
inserted 4,241 buffers (6,189 in r08), the shift-mode repair 36, and the
tree stage ended at setup +49.87 ps and hold +9.71 ps in the flow's view.

Global routing had no overflow. ``repair_design`` found 52 slew violations
(11 in r08) and inserted 78 buffers, and the stage ended at +48.6 ps of
setup (flow estimate, against the 50 ps margin) with 573 hold buffers.

Detailed route
==============

The first detailed routing was killed by the kernel's OOM killer after
54 minutes, in iteration 1 at 32.5 GB, while a scratch sign-off run of the
ECO trial and its final report ran beside it. ``make signoff`` was started
again in the same clone, and continued from the global-routed database.
Iteration 0 gave 34,406 violations both times. The second routing went
34,406, 7,246, 5,860, 461, 118, 79, 14, 5, 5 and 0 in 3 h 01 min (8 threads,
peak 33 GB), against r08's 2 h 50 min.

ECO
===

On the routed database the ECO read, in the functional SDC with the
extracted SPEF in each corner:

.. code-block:: text

   eco: before, functional
   worst slack max 2.10
   worst slack min -2.82
   eco: 1 cells swapped to a faster threshold voltage
   eco: after the swaps, functional
   worst slack max 16.57
   eco: worst hold slack -2.82 ps, functional and shift case values

So the repair margins alone brought routed setup from -50.8 ps (r08) to
+2.1 ps, and one swap (``u_hazard_filter/deq_frozen_empty[1]``, SDFHx1 LVT
to SLVT) to +16.6 ps. ``eco_apply.py`` wrote the swapped database, and the
hold session began, since hold was missed by 2.8 ps. It added or resized
234 cells (the flow's hold margin is 10 ps) and its detailed routing started
again from all nets: 831 violations after iteration 0, at 33 GB. At that
pace it needed about another hour before the sign-off could start, so the
hold session and ``make signoff`` were stopped, and the
chain was finished by hand on the swapped database, which the hold session
had not yet written:

.. code-block:: text

   make -C $FLOW_HOME ... FLOW_VARIANT=base_eco do-6_final.sdc do-6_report do-gds
   signoff run signoff/qme.toml -D variant=base_eco --record
   make own-final

The abstracts and ``build/handoff`` of this variant were not written. The
hold session's detailed routing is the open fault of the ECO: it routes
every net again, where 234 cells touch only a few hundred.

Sign-off
========

``signoff run signoff/qme.toml -D variant=base_eco --record`` took 12
minutes and ended ``SIGNOFF FAIL``, with 19 groups passed. The lock check
was not applicable there, because the clone lies outside the project's
folder, so the locked limits were not compared in this run. Passed, among
others:

.. code-block:: text

   slack    setup/func/SS   0.016572 ns  deq_frozen_empty[0] to release_old_node[7]
   slack    setup/bist/SS   0.016572 ns
   clocks   slew/func/TT    59.623 ps (at most 60), 0 of 9981 pins over
   clocks   port_skew/func/SS/clk 0.041809 ns (at most 0.05)
   routing  0 violations, 0 of 72808 signal nets open, 0 shorts, 0 nets above M7
   drc      deck: 258 rules; lvs: 0 shorts, 0 of 72810 nets open
   equiv    9980 of 9980 registers
   ir       drop/VDD 0.98243 % (at most 2.4); drop/VSS 0.84086 %
   power    76.46 mW

as well as crossings (13 of 13), structure, placement, macros, grid,
parasitics, corners, size, sdc, constrained, exceptions and goals.
``port_buffers`` passes with the buffered ``scan_out``.

The misses are below. They stand in ``signoff/pending``, where the first
row is kept under gatesim alone, because bench, coverage and mutants pass on
the RTL of ca17956.

===========================  =====================================================
Check                        Figure
===========================  =====================================================
bench, coverage, mutants     review's held-splice case fails on the RTL of r09
gatesim                      22 of 24; review on both netlists, for the same fault
rtl                          37 differences in 64 random runs, journal 1 inputs
                             in cycle 0, as in r08
slack                        hold -2.8 ps at FF in func and shift, -0.4 ps in
                             bist, at ``u_mem_node0``'s ``ce_in``
electrical                   12 pins over 0.32 ns at SS (276 in r08), worst
                             0.416 ns at the context collar's A2 inputs
===========================  =====================================================

The ``rtl`` difference is unchanged by the bench. Its undecided points
include the journal write-data registers of the slot numbers' top bits and
of the padding bits 46 to 56, which are constant at SLOTS = 32, and check
bits that depend on them. Why the random runs see them differ in cycle 0
has not been found.

Own checks
==========

``make own-final`` on the ECO variant: ``SCAN SHIFT PASS``, ``XCHECK PASS``,
``BIST TAP PASS``, ``VT MIX PASS SLVT 16.1% of 176691 cells``, floorplan
check 23 of 23, and the BIST workload's static drop:

.. code-block:: text

   cells 46.80 mW (activity of bist.vcd), macros 29.00 mW
   VDD drop 6.7 mV, 0.96% of 0.7 V, limit 2.4%
   VSS drop 5.3 mV, 0.75% of 0.7 V, limit 2.4%

Before and after
================

============================  ==============  ==============
Figure (sign-off)             r08 routed      r09 with ECO
============================  ==============  ==============
setup WNS, SS                 -50.8 ps        +16.6 ps
hold WNS, worst corner        +2.1 ps         -2.8 ps
clock slew pins over 60 ps    11              0
data slew pins over 0.32 ns   276             12
unlisted crossings, 3 modes   3,316           0
gatesim items passing         0 of 24         22 of 24
cell area                     9,886 um2       9,848 um2
============================  ==============  ==============
