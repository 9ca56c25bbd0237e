.. ===========================================================================
.. r10-hold-swaps.rst : hold by Vt swaps, causes of the rtl and slew misses
.. ===========================================================================

=====================================================================
r10: Hold by threshold-voltage swaps, and the rtl and slew misses
=====================================================================

Run r10 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
clone of 301f8fc, with ``build/`` empty. Its RTL is that of ca17956, which
holds the held-splice fix that r09's layout lacked. It is the first layout
of that RTL. The clone was pulled to 251eaef during detailed routing, which
brings only the ECO's hold swaps (``flow/eco_hold.tcl``,
``flow/eco_procs.tcl``, ``flow/eco_hold_repair.tcl`` and
``QME_ECO_HOLD_MARGIN`` in ``flow/config.mk``) ahead of the ECO stage.

While r10 routed, the two sign-off misses of r09 that do not depend on the
layout were traced to their causes in the RTL and fixed. Both fixes are
after r10's RTL.

Hold by threshold-voltage swaps
===============================

r09's ECO met setup with one swap, but hold stayed at -2.8 ps at FF, and
its hold session repaired 234 cells to the flow's 10 ps margin and then
routed every net again (831 violations after iteration 0). That session was
stopped for time, so ``make signoff`` did not run through by itself.

The ECO's analysis session now swaps cells on the data path of each hold
miss to the next slower Vt (SLVT to LVT, LVT to RVT), in the functional view
and then with the shift case values. A swap is kept only when its endpoint
gains, the worst hold slack does not fall, and functional setup stays at or
above the floor. The swaps keep the footprint, so ``flow/eco_apply.py``
applies them with the setup swaps and no wire moves. The hold session runs
only for what the swaps leave, and now repairs to 2 ps.

The stage was tried on r10's tree-stage database with 20 ps of hold
uncertainty in place of 8, with estimated wires:

.. code-block:: text

   eco: test before        worst slack min -8.04
   kept func: 260 in 23 s
   kept shift: 58 in 52 s
   (estimated again)       worst slack min -2.22

In the same trial the worst hold read -71 ps right after the swaps, on a
macro clock net whose estimated wires the resizer had redone. Estimated
afresh it read -2.22 ps. The ECO therefore reads the extracted SPEF into
both corners again after the swaps, before the figures that decide the hold
session.

Slew at the context collar: cause and fix
=========================================

r09's electrical miss was 12 pins over 0.32 ns, worst 0.416 ns, at the
context collar's A2 inputs. On r10's global-routed database (placement
estimate) the same pins read up to 796 ps:

.. code-block:: text

   u_cmd_unit/u_mem_context/u_collar/_567_/A2  320.000  796.132 -476.132 (VIOLATED)
   Net u_cmd_unit/ctx_zero[61]
    Driver pins
     u_cmd_unit/u_ctx_zero_enc/_192_/Y output (XNOR2x1_ASAP7_75t_SL) (4, 53)
    Load pins
     u_cmd_unit/u_mem_context/u_collar/_413_/A2 input (OA21x2_ASAP7_75t_R) (232, 7)

The codeword of zero for context codewords 1 to 3 came from an encoder
instance. Synthesis is hierarchical and the encoder module is shared with
``u_ctx_enc``, so the constant stayed as XNOR gates at the west edge, each
driving three collar inputs 230 um away, and the repair did not buffer the
constant nets. e7e8481 assigns the codeword as the constant it is. A trial
of e7e8481 to global route (scratch clone, 4 threads) had no pin over the
slew limit in the flow's report, and the worst collar A2 pin at 106 ps.

Random RTL comparison: cause and fix
====================================

r09's ``rtl`` check found 37 differences in 64 random runs, at journal 1's
``wd_in`` in cycle 0. ``signoff run --only rtl`` on r10's placed database
gave the same:

.. code-block:: text

   fail random: 37 differences from the RTL in 64 random runs of 20000 cycles:
   u_splice_unit.u_mem_journal1.g_256x64.u_macro/wd_in[5] in cycle 0, ...wd_in[28],
   ...wd_in[46], ...wd_in[47], ...wd_in[48] and 32 more

The undecided registers were ``mem_wdata_q`` bits 5, 28 and 46 to 61 and
their journal 1 copies, ``stage_row_q`` bits 5 and 28, and
``u_cmd_unit.ctx_word`` bits 46 to 56. Each only ever loads 0: the top slot
bit of a record (SLOTS = 32), the padding of the 57 data bits, and check
bits that follow from them. The hierarchical netlist keeps them as flops
with a random start value, while the flattened RTL folds them to 0. 268181b
registers only the bits that vary and puts the zeros back after the
registers, so the macros are written with the same words. The fix was
placed in a scratch clone on top of 301f8fc, that is without e7e8481, and
on that placed database, standing in for the final one, ``rtl`` passed with
0 differences in 64 random runs (7 of 7 items). The combined RTL of 268181b
has not been placed.

Both RTL changes passed ``signoff run --only
lock,design,bench,coverage,mutants``: bench 16 of 16, lines 99.4%,
branches 97.1%, mutants 30 of 30 and 20 of 20.

Flow to global route
====================

Synthesis gave 66,772 cells (17,542 um2). The chains are 16 with 9,951
scan flops and one lockup latch. The tree stage inserted 3,412 hold buffers
in the functional repair and 182 in the shift case, and ended at setup
+49.83 ps and hold +3.96 ps in the flow's view. Global routing had no
overflow. ``repair_design`` found 52 slew violations, the repair inserted
670 hold buffers, and the stage ended at setup +34.85 ps (flow estimate).

Detailed route
==============

Iterations 0 to 5 gave 34,202, 7,551, 6,258, 640, 153 and 40 violations
(8 threads, 33 GB), in 4 h 47 min against r09's 3 h 01 min for all ten.
Scratch jobs (the rtl check, two sign-off checks of the RTL fixes, the
trial to global route and a CI run) shared the machine with it, each at a
lower priority and at most 4 threads, and this run's routing was slower
than r09's from iteration 1 on. Iterations 6 and 7 left 17 violations, and
the stubborn-tiles iterations then reached 0 at about 06:50 UTC, some 6 h
10 min after routing began.

ECO
===

The ECO ran by itself on the routed database, in the functional SDC with
the extracted SPEF in both corners:

.. code-block:: text

   eco: before, functional                 worst slack max 6.91   min -8.97
   eco: after the setup swaps, functional  worst slack max 20.50  min -8.97
   eco: hold swap round 0, 7 endpoints under the margin, 10 swaps kept
   eco: 11 cells swapped in all
   eco: after all swaps, functional        worst slack max 20.50  min 2.21
   eco: worst hold slack 2.21 ps, functional and shift case values

One swap to a faster Vt took setup from +6.9 to +20.5 ps, and ten swaps to a
slower Vt took hold from -8.97 to +2.21 ps, read after the extracted SPEF
was loaded again. The hold session with new buffers and rerouting was not
needed. These are the ECO's own figures, which matched sign-off's on r09;
sign-off has not yet judged r10.

Not reached
===========

The ECO variant's final report and GDS were written (07:08 UTC), and the
README's picture is drawn from that GDS by ``make picture``. When this
record was written, ``make signoff`` was writing the timing views. There
is no sign-off run or own-check result of r10, and the session's stop ends
the run. The next full run should take the RTL of 268181b, so that the two
fixes above go through the layout too, and run with nothing beside it.
