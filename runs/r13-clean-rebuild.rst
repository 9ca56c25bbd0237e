.. ===========================================================================
.. r13-clean-rebuild.rst : make signoff from an empty build, stopped in the ECO
.. ===========================================================================

r13: make signoff from an empty build, stopped in the ECO
=========================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was started at 22:46 on
a clean clone of ae5090a with ``build/`` empty. ae5090a adds to r12's flow a
delay cell in front of every scan input under 10 ps of hold at FF, the
clock-tree report among the own checks, the logic-cell Vt count and the
corrected BIST power. A trial of that ECO on r12's routed database had
stopped in detailed routing with DRT-1231, so at 00:40, while r13 was in
detailed routing, the clone was fast-forwarded to 3c00f92. That commit
changes only ``flow/eco_hold.tcl``, ``flow/eco_hold_repair.tcl`` and the
specification, which no stage before the ECO reads, so the ECO ran the
files of 3c00f92. The fix had not been run to its end before r13 reached
it. The run did not reach sign-off, so nothing of ae5090a or later is
signed off, and r12 stays the signed-off layout.

Stages
======

Every figure up to detailed routing repeats r12's exactly: 66,455 cells in
the flow's count, 4,765 hold buffers in the repair after the clock tree,
693,781 um of global route with 0 overflow, and the router's violation count
after each of its 11 iterations, from 33,413 to 0. The table gives each
stage's time.

=======================  ==========  ==========
Stage                    r13         r12
=======================  ==========  ==========
synthesis                2 min       2 min
floorplan and scan swap  3 min       2 min
placement                11 min      10 min
clock tree               6 min       6 min
global route             10 min      10 min
detailed route           3 h 25 min  3 h 06 min
=======================  ==========  ==========

Detailed routing took 19 minutes longer with the same counts, because
trials of the ECO fix shared the machine during its first two hours.

Note that the 4,765 buffers that r12's record listed at the clock tree are
the hold buffers of the repair that follows the tree, not clock buffers.
``flow/clock_report.tcl`` counts 1,474 buffers and inverters in the ``clk``
tree on r12's database.

ECO
===

The ECO read the routed database in the functional SDC with the extracted
SPEF in each corner, and its swaps repeat r12's: two cells to a faster Vt
for setup and three to a slower one for hold. With the shift case values,
238 scan inputs were under 10 ps at FF, so the hold session ran and put one
``BUFx2`` (RVT) in front of each.

.. code-block:: text

   eco: after all swaps, functional          worst slack max 22.73   min 3.30
   eco: 238 shift-path endpoints under 10.0 ps
   eco: scan delay round 0, 238 shift-path endpoints under 10.0 ps
   eco: scan delay round 1, 0 shift-path endpoints under 10.0 ps
   eco: after the scan delay cells, functional   max 22.73   min 3.63
   eco: wires of 369 scan-enable and large nets removed
   [INFO DRT-0199]   Number of violations = 12402.
   [INFO DRT-0199]   Number of violations = 1739.
   [ERROR DRT-1231] Pin u_cmd_unit/fifo_entry\[209\]$_DFFE_PP_/SI does not have access point
   eco: routing attempt 0 stopped at u_cmd_unit/fifo_entry\[209\]$_DFFE_PP_/SI, wires of u_cmd_unit/_00048_ removed

The estimated figures after the delay cells (+3.63 ps, now at a macro
input, functional) are those of the session, with the new nets unrouted.
Removing the wires of the scan-enable nets carried the router past the two
SE pins that had stopped the trials, at 20% and 30% of its first pass. It
then stopped in its third iteration on the SI pin of a flop in the command
unit near the south edge, whose net has four pins, was not touched by the
ECO and is not one of the 369. The second attempt started again from the
router's first pass. It was still in
that pass when the run was stopped by hand at 03:57, 5 h 11 min after the
start, because the retry and the stages after it could not end inside the
working window.

Diagnosis
=========

Three stops on three different nets, two of them SE pins of scan-enable
nets and one an SI pin of an untouched four-pin net, show that DRT-1231 on
this routed database is not tied to the new cells or to large nets. Any
net that keeps its old wires can be stopped on when the router rips up its
neighbours. Retrying pin by pin costs a full first pass (about 25 minutes at
12 threads) for each pin, with no bound on how many pins follow. Removing
every wire and keeping the guides would route the whole block again, which
took over three hours in the main run.

The delay cells on the shift paths therefore belong before detailed
routing. The flow already repairs hold after the clock tree and at global
route, with a margin of 10 ps on estimated wires, and the shift paths ended
at +3.3 ps once routed and extracted, about 7 ps below the estimate. The
next run gives the shift paths a wider margin in the flow's own repair with
the shift case values, judged at global route against the 10 ps target,
and keeps the routed ECO for threshold-voltage swaps, which need no
rerouting.

Not run
=======

Sign-off, the own checks, the views, the hand-off and the pictures of this
run. No figure of r13 after its detailed routing exists. The hand-off
scripts of 7e780e8 were run on copies of r12's results only.
