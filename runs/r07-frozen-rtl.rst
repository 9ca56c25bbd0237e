.. ===========================================================================
.. r07-frozen-rtl.rst : full flow of the frozen RTL on the denser grid
.. ===========================================================================

===============================================
r06 and r07: Frozen RTL on the grid of c95c15d
===============================================

Run r06 took the RTL of cea2dee through the grid of c95c15d (M5 straps
0.216 um wide, M7 every 5.4 um, a uniform M8/M9 mesh with 3.2 um M9). It
met timing at global route (``worst slack max 0.11``, no overflow) and was
stopped in detailed routing when a bench run found the release fault fixed
in 337eb9c, so that the router could serve the frozen RTL.

Run r07 is the same flow at 337eb9c (``make floorplan``, ``make cts``, then
``grt`` and ``finish`` of the flow at 4 and 8 threads). Synthesis gave
66,826 cells with the nine macros. Scan stitching made 16 chains of 621 or
622 flops (0.16%) with one lockup latch, in chain 9 where it leaves the TAP
data registers for the ``clk`` tree:

.. code-block:: text

   Scan flip-flops         9951
     domain clk             9825
     domain tck_dr          126
   Chain lengths           621 to 622
   Lockup latches          1
     chain  9 before  126  tck_dr to clk  scan_lockup_9_126

Global routing had no overflow (M2 35%, M3 41%, M7 4.8%), and the flow's
own repair left setup at +0.73 ps with 306 hold buffers. ``make triage
STAGE=5_1_grt`` at SS (setup, hold) and FF (hold) gave:

======  =================  ========  ========
Mode    Setup WNS (ps)     Hold SS   Hold FF
======  =================  ========  ========
func    +4.6               +13.2     +3.8
shift   +161.6             -42.0     -40.8
bist    +4.6               +13.2     +4.3
======  =================  ========  ========

The worst setup paths run from ``lnk_ready`` into the per-slot link counts
of the splice unit (12 to 15 levels). The shift-mode hold misses are two
endpoints:

.. code-block:: text

   u_tap_regs/idcode_shift[11]$_SDFFE_PP0P_/SI   -40.81 (VIOLATED)   from scan_in[9]
   u_tap_regs/u_sync_done/capture$_DFF_PN0_/D     -14.82 (VIOLATED)

Cause: the flow times the chains with ``scan_mode`` at 0, where
``clock_mux`` passes ``tck``, so the paths into the TAP data registers are
never seen on ``clk`` as they are in shift mode, and get no hold repair.
Fix: ``make eco`` runs ``flow/eco_shift_hold.tcl`` (since r08 ``flow/eco_hold.tcl``) on the routed database,
a hold repair in the shift mode's constraints with incremental routing,
written as the variant r07_eco. The Vt mix after global routing is 16.8%
SLVT (``VT MIX PASS SLVT 16.8% of 72712 cells``).

Detailed routing, 8 threads, 29 to 33 GB:

==========  ==========  =========
Iteration   Violations  Elapsed
==========  ==========  =========
0           36,973      25 min
1           9,338       33 min
2           8,331       32 min
3           2,423       24 min
4           1,838       13 min
5           1,684       6 min
6           1,644       4 min
7           1,623       2 min
8           1,619       3 min
9           1,605       5 min
==========  ==========  =========

From iteration 4 on the count settles on a few classes on M4 and M5, which
the repair passes do not reduce (iteration 9):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1605.
   Viol/Layer          M3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      3      0     17      0
   Metal Spacing        3    223      0      4      0     16
   Rect Only            0    488      0      0      0      0
   Short                0    355    122    286      0      9
   eolKeepOut           0     67      0     12      0      0

The classes (M4 shapes that are not plain rectangles, shorts on M4, V4 and
M5) point at the M4/M5 level where the macro pins sit. The router's report
after iteration 5 (``5_route_drc.rpt-5.rpt``, 1,684 violations) gives the
locations. All but 14 lie within 1 um of a macro's pin edge, 1,245 of them
at map bank 1:

==================  ==========
Pin edge            Violations
==================  ==========
map bank 1          1,245
map banks 0, 2, 3   114, 109, 105
journal banks       49, 45
node banks          2, 1
standard cells      14
==================  ==========

Two causes were found at those edges.

1. The core grid's M5 straps are not held back by the macro halo at the pin
   edges. On map bank 1 a strap lies across the pin column itself, and the
   violations there are M4 shapes that are not rectangles (492), M5 shorts
   to the supply (266) and V4 shorts (123). Five macros have a strap within
   0.5 um of the pin column.
2. The pins are 24 nm tall, half the M4 pitch, and no macro but the context
   macro stands at a height that puts the pin centres on M4 tracks. The
   router warns for every pin of the map banks (DRT-0419, no track through
   the centre) and of the node banks (DRT-0418, no pin on the routing
   grid). On the other map banks and the journal banks the violations are
   M4 shorts between neighbouring pins' wires and M4 spacing to the macro's
   own supply rails.

The run had started iteration 10 of detailed routing (stage 5_2_route) when
it ended with this record, so there is no routed database, routed timing,
ECO result or sign-off run. The fix, in r08, moves each macro west until the
M5 straps stand 0.5 um clear of its pin column and south until its pin
centres lie on M4 tracks, and the floorplan check gains both conditions. On
the r07 databases that check fails:

.. code-block:: text

   FAIL  macro pins on tracks   off track: u_map_unit/u_mem_map0/g_256x128.u_macro 267 of 267, ...
   FAIL  strap clearance        u_cmd_unit/u_mem_context/g_64x256.u_macro 0.330 um, u_map_unit/u_mem_map1/g_256x128.u_macro 0.000 um, ...
