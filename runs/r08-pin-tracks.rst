.. ===========================================================================
.. r08-pin-tracks.rst : macro pins on M4 tracks, straps clear of pin columns
.. ===========================================================================

==========================================================
r08: Macro pins on M4 tracks, supply straps clear of pins
==========================================================

Run r08 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
clone of 3539b77, with ``build/`` empty. The RTL is the frozen RTL of
337eb9c. Two changes against r07 follow from the router's report of r07
(runs/r07): every macro is moved west until the core's M5 strap pairs
stand at least 0.5 um clear of its pin column, and south until its pin
centres lie on M4 tracks. The map pairs are spaced from the placed
positions, so their channels stay at least 12 um wide. The flow also
repairs hold after the clock tree with the shift mode's case values.

Floorplan
=========

Against r07 the macros stand 1.4 to 5.6 um further west, because each move
carries to the macros west of it, and 0 to 1.6 um further south. The
macro-free columns in the west shrank from 95.0 to 89.8 um, and the map
channels widened from 12.0 to 13.0 and 13.4 um. ``check_floorplan.py`` on the placed database:

.. code-block:: text

   PASS  macro pins on tracks   every signal pin centred on an M4 track
   PASS  strap clearance        M5 straps at least 0.5 um from every pin column
   23 passed, 0 failed

The first clone, of 5e68443, measured 0.43 to 0.48 um at six macros. The
script had taken pdngen's M5 offset as the strap pair's west edge, where it
is the first strap's centre. 3539b77 corrects that, and the run was started
again.

Clock tree and global route
===========================

Synthesis gave 66,826 cells, as in r07. The chains are 16 of 621 or 622
flops with one lockup latch (chain 6, TAP data registers to ``clk``).

Before the shift-mode repair after the tree, the flow's own timing with
``scan_mode`` at 1 read ``worst slack min -69.34`` on 36 endpoints, led by
``u_tap_regs/idcode_shift[22]/SI``. 45 hold buffers took it to +10.0 ps.
The functional repair before it inserted 6,189 hold buffers (809 in r07,
whose repair stopped at -1.23 ps on a journal macro input), most of them on
scan inputs.

Global routing had no overflow (M2 36%, M3 41%, M4 26%, M7 4.4%). The flow's
repair there took setup from -37.4 to +0.09 ps (90 cells resized, 83 of them
to another Vt) and added 400 hold buffers. ``make triage STAGE=5_1_grt``
(estimated parasitics) gave:

======  =================  ========  ========
Mode    Setup WNS (ps)     Hold SS   Hold FF
======  =================  ========  ========
func    +3.8               +12.9     +9.6
shift   +228.9             +12.9     +9.6
bist    +3.8               +12.9     +9.9
======  =================  ========  ========

The worst setup paths still run from ``lnk_ready[0]`` into the splice
unit's link counts (13 to 15 levels).

Detailed route
==============

8 threads, 27 to 33 GB. The M4, V4 and M5 classes that held r07 at 1,605
are mostly gone from the first iterations:

==========  ============  ============
Iteration   r07           r08
==========  ============  ============
0           36,973        34,696
1           9,338         7,231
==========  ============  ============

.. code-block:: text

   r07 iteration 1   M4 Rect Only 678   M4 Short 540   V4 Short 170   M5 Short 290
   r08 iteration 1   M4 Rect Only   0   M4 Short  67   V4 Short   1   M5 Short   7

The router then reached 467 violations after iteration 3, 118, 40, 30, 30,
and 0 after its last iteration, in 2 h 50 min (peak 34 GB). Fill, the final
report and the GDS followed.

ECO
===

On the routed database, the ECO read ``worst slack min -73.43`` in the
flow's constraints and +0.41 ps with the shift case values. It stopped
three times: in ``global_route -end_incremental`` with GRT-0116 (the script
had not set the flow's routing layers), in ``detailed_route`` with DRT-0509
(``-bottom_routing_layer`` is refused by this build), and then with a
segmentation fault of OpenROAD after ``eco: 150 cells added or resized``.
So ``make signoff`` stopped at the ECO, and the sign-off and the own checks
below ran on the routed database before the ECO (variant ``base``).

Sign-off
========

``signoff run signoff/qme.toml -D variant=base --record`` took 11 minutes
and ended ``SIGNOFF FAIL``. Many checks failed only because their pending
rows had become stale (``nothing fails under the pending row``); those rows
are removed. The checks that pass on the routed design include routing
(``0 violations``, 0 opens, 0 shorts), drc (the deck's 258 rules on 76 of
378 windows), lvs (0 shorts, 0 of 73,761 nets open), equiv (9,980 of 9,980
registers), placement, macros, grid, antenna (the kit has no antenna
rules), power (76.49 mW at TT on the bench's workload) and ir:

.. code-block:: text

   ir | drop/VDD | 0.98171 % (at most 2.4), 6.87 mV at u_cmd_unit/u_mem_context/g_64x256.u_macro
   ir | drop/VSS | 0.837 % (at most 2.4), 5.86 mV at u_splice_unit/u_mem_journal0/g_256x64.u_macro

The misses, each in ``signoff/pending``:

==============  =================================================================
Check           Figure
==============  =================================================================
slack           setup -50.8 ps at SS in func and bist, 21 endpoints, from
                ``u_hazard_filter/deq_frozen_empty[1]`` to
                ``u_drain_unit/release_old_node[7]``; hold met in every mode
gatesim         the bench fails in cycle 0 from random starts on both netlists
rtl             37 differences in 64 random runs, journal 1 inputs in cycle 0
structure       2 constant outputs and 23 unread inputs not yet listed
crossings       86 (func, bist) and 3,144 (shift) crossings without an entry
clocks          clock slew 99.3 ps at 11 pins of the context read register
electrical      276 pins over the 0.32 ns slew limit at SS; scan_out unbuffered
==============  =================================================================

The gate-level bench failures start in cycle 0 from random register
values, and the RTL comparison differs in cycle 0 at journal macro inputs.
Both point at state that the bench's reset does not clear in the netlist;
the cause has not been found yet.

Own checks
==========

``make own-final ECO_VARIANT=base`` on the routed database and its netlist:
``SCAN SHIFT PASS`` (16 chains, 621 to 622 flops, one lockup), ``XCHECK
PASS``, ``BIST TAP PASS`` (all nine macros), ``VT MIX PASS SLVT 15.7% of
177052 cells`` (fill included), floorplan check 23 of 23, and the BIST
workload's static drop:

.. code-block:: text

   cells 46.90 mW (activity of bist.vcd), macros 29.00 mW
   VDD drop 6.7 mV, 0.96% of 0.7 V, limit 2.4%
   VSS drop 6.2 mV, 0.89% of 0.7 V, limit 2.4%

The functional workload (76.5 mW) is the heavier, and its drop of 0.98% is
within the 2.4% limit.
