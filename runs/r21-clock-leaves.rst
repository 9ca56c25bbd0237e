.. ===========================================================================
.. r21-clock-leaves.rst : record run with split clock-gate leaves
.. ===========================================================================

r21: split clock-gate leaves
============================

Run r20, the record run of the repaired engine RTL, failed sign-off on one
check, clock slew at TT:

.. code-block:: text

   fail slew/func/TT: 72.594 ps (at most 60), u_freeze_unit/g_slot[28].old_node_reg[5]$_DFF_P_/CLK; 12 of 9935 pins over

Cause
=====

Every clock slew of r20's final database was listed at TT with the
sign-off run's own parasitics (``parasitics/TT.spef``), by a query outside
the flow's scripts. It gave the same 72.6 ps, and the 12 pins over 60 ps
hang on two leaf buffers only, ``clkbuf_gate_leaf_168`` (7 pins) and
``clkbuf_gate_leaf_142`` (5 pins). Both are the ``BUFx8`` below a
freeze-unit open gate, each driving 18 flops. The flops of slots 8, 14 and
28 lie interleaved over about 22 x 20 um, so each leaf net spans 42 to
44 um (half perimeter of the flops' box) and carries about 17 fF of wire
against 8 fF of pins.

The same listing on r20's tree-stage database, with wires estimated from
placement, put those leaves at 33.5 and 31.9 ps. Routed, the worst leaf
came out at 2.2 times its estimate, while the median leaf came out at 1.1
times. Every gate leaf over 45 ps in r20 spanned 33.9 um or more, and no
leaf under 30 um exceeded 31.9 ps.

Fix
===

``flow/post_cts.tcl`` now splits a gate's flops between two leaf buffers
where their box is more than ``QME_GATE_LEAF_SPAN`` = 30 um around, at the
median of its longer side, each buffer at the centre of its half (8db96e0).
A trial of the tree stage on r20's placement split 89 of the 192 gates:

=========================================  ==========  ==========
Tree stage, wires from placement           r20         trial
=========================================  ==========  ==========
worst gate-leaf slew at TT                 36.7 ps     26.2 ps
``clk`` skew at SS (``make clock-stage``)  47.8 ps     46.2 ps
setup slack after repair, SS               +50.2 ps    +54.4 ps
hold slack after repair                    +11.9 ps    +12.1 ps
=========================================  ==========  ==========

Record run
==========

``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` started at 20:41 on a
clean clone of 8db96e0 with ``build/`` empty and the pending list still
holding r20's clock row. Synthesis gave 65,924 cells, as in r20, and the
tree stage matched the trial. Global routing had no overflow, and 6,172
delay cells went in on shift paths and macro inputs. The detailed router
reached 0 violations after iteration 8 (32,040, 6,227, 5,007, 289, 26, 22,
11, 11, 0) in a route stage of 1 h 33 min on 7 threads, with a peak of
30.3 GB. Two CI runs and a bench run shared the machine during placement,
the tree stage and global routing.
The ECO found nothing to swap:

.. code-block:: text

   eco: after all swaps, functional   worst slack max 28.93   min 10.29
   eco: 0 cells swapped in all
   eco: 0 shift-path endpoints under 10.0 ps

Every own script passed: views at both corners, scan shift through the 16
chains, the four-state reset simulation, Vt mix (15.3% of 76,414 logic
cells), the floorplan check, BIST through the TAP on the final netlist,
BIST IR (1.32% VDD) and the clock report. Sign-off then failed only on the
pending row that r20 had needed:

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 1039 s
           fail pending/slew/*/TT: nothing fails under the pending row qme:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL qme (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed and r21's figures committed as ``runs/signoff.csv``
(52ff0ce). ``signoff run signoff/qme.toml -D variant=base_eco`` then ran
again in the same build at 52ff0ce, whose RTL, flow and constraints equal
8db96e0's (its other commits change the Makefile's job control for CI, the
README and those two files), followed by ``make handoff-ir``:

.. code-block:: text

   PASS  clocks       21 of 21 items passed
   SIGNOFF PASS qme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst clock slew is now 40.5 ps at TT, on a TAP data register. With the
flow's own parasitics, the worst gate leaf is at 32.6 ps (the same query).
``make shift-hold`` found no shift-path endpoint under 10 ps at FF.

What was not met
================

The clock report's skew over the register clock pins is 57.3 ps at SS and
54.8 ps at FF, against the specification's goal of 50 ps (section 9.4), and
worse than r20's 55.5 ps. A listing of every register's arrival at SS
(query outside the flow's scripts) gives the two ends:

.. code-block:: text

   earliest: 413 registers below clknet_5_30_0_clk, mean 265.4 ps (registers' mean 285.3 ps), the same branch as in r20
   latest:   leaves of the freeze unit's open-slot gates, 308.0 to 311.1 ps by gate, the latest register 313.8 ps

Both ends are already there at the tree stage. The same listing on r21's
tree-stage database, with wires estimated from placement, puts that branch
14.7 ps before the mean, slot 12's open gate 16.9 ps after it and slot 20's
first-cell gate 20.5 ps before it. The tap search after sizing left one
group of gates 25.5 ps from the registers' mean, because the gates of a
group share one tap, which can only move between the levels of one path,
and the sizing step did not bring the early branch to the mean (why was
not traced). Neither end was changed in this run. The
goal is not a sign-off limit, and the locked pending list admits only rows
of sign-off checks, so the miss stands in the README and the specification.

Before and after
================

Figures are the sign-off command's unless the row names another script.

=========================================  ==========================  ==========================
Figure                                     r20                         r21
=========================================  ==========================  ==========================
synthesized cells                          65,924                      65,924
placed logic cells                         76,267                      76,414
cell area                                  9,970 um2, 55.2%            9,992 um2, 55.2%
delay cells after global routing           6,177                       6,172
ECO swaps                                  0                           0
setup WNS at SS, func and bist             +23.0 ps                    +28.9 ps
hold WNS at FF, func / shift / bist        +13.5 / +13.7 / +13.5 ps    +10.6 / +10.4 / +10.6 ps
hold WNS at SS, every mode                 +18.6 ps                    +23.4 ps
clock slew at registers at TT              72.6 ps, 12 pins over 60    40.5 ps, none over
skew at SS, FF (clock report)              55.5, 50.1 ps               57.3, 54.8 ps
clock skew, port skew (sign-off)           58.6, 31.3 ps               58.6, 32.2 ps
clock buffers and inverters, ``clk``       665                         755
clock power at the bench workload          6.34 of 75.40 mW            6.34 of 75.41 mW
IR drop, bench and BIST workloads          0.98%, 1.32% VDD            0.98%, 1.32% VDD
SLVT share (``scripts/vt_mix.py``)         15.4%                       15.3%
router                                     0 after iteration 7,        0 after iteration 8,
                                           1 h 27 min                  1 h 33 min
sign-off                                   FAIL (clocks)               PASS
=========================================  ==========================  ==========================

The slew fix costs 90 buffers and no measurable clock power. Hold at FF
fell by 3 ps, still above the specification's margins (section 10.7).
