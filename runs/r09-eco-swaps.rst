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
Iteration 0 gave 34,406 violations both times.
