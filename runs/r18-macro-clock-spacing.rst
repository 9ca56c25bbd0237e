.. ===========================================================================
.. r18-macro-clock-spacing.rst : macro clock nets at double spacing, record run
.. ===========================================================================

r18: macro clock nets at double spacing
=======================================

Run r16 left three hold margins of the specification (section 10.7) unmet
at FF: 12 macro inputs under 10 ps (worst +4.71 ps, map macro 2),
``jtag_tms`` into the TAP state at +4.33 ps against 6 ps, and two scan
inputs at +9.72 and +9.96 ps against 10 ps. Run r18 is the record run of
f8b47dc, which carries one fix for each.

Causes
======

**Map macros 2 and 3.** Both macro buffers hang on one tap copy 35 um
south of the macro row, and their clock pins are at the macros' north end,
so the copy net runs 119 um up the channel between the two macros on M5,
beside the channel's signal wires. Each macro's arrival was read on r16's final
database against the mean of the 9,983 register clock pins, estimated from
placement and extracted, one corner per session (no derates):

=====================  =================  =================  =================  =================
Macro                  SS, estimated      SS, extracted      FF, estimated      FF, extracted
=====================  =================  =================  =================  =================
map 2 and 3            -15.0 ps           +5.4 ps            -1.0 ps            +17.9 ps
map 0 and 1            -35.2 ps           -42.6 ps           -6.6 ps            -12.1 ps
marker counts 0 and 1  -30.6 ps           -23.8 ps           -13.9 ps           -7.8 ps
=====================  =================  =================  =================  =================

The copy net's wire took 31.2 ps at SS estimated and 50.7 ps extracted.
Its SPEF entry holds 25.6 fF, of which 18.3 fF are coupling, against 2.0 of
16.4 fF for the context macro's copy net. The
estimate has no coupling, so the tap search, which times the macros with
it, put map macros 2 and 3 ahead of the registers while routing put them
18 ps behind at FF. The delay cells of r16 could not make up 19 ps lost
after they were placed.

**TAP port.** The ECO read the functional SDC before the extracted wires.
The SDC sets its port budgets from the registers' mean clock arrival, so the
ECO's budgets came from wires that were not yet read, and it saw
``jtag_tms`` into ``u_tap_ctrl/state[2]`` at 4.71 ps or more where
sign-off, which reads the wires first, saw 4.33 ps. No swap was tried there.

**Scan inputs.** Two scan inputs lost 8.3 ps from the global-route estimate
to extraction, more than the 8 ps that the 18 ps margin allowed.

Fixes
=====

* The feed and pin nets of every macro buffer (15 nets) are routed at twice
  the minimum spacing on every layer, as a non-default rule made in
  ``flow/post_cts.tcl`` (f8b47dc).
* The ECO reads the extracted wires ahead of the functional SDC
  (026261c). Tried on r16's routed database, its swap rounds found 15
  endpoints under 8 ps in place of 13, kept 24 swaps in place of 22, and
  the hand-off timing of that database at FF read the tck group at
  +8.03 ps in place of +4.33 ps.
* Delay cells after global routing: shift paths under 22 ps (was 18 ps),
  macro inputs under 32 ps (was 24 ps) where 50 ps of setup remain (was
  40 ps) (026261c).

Run r17, the record run of 026261c alone, was stopped by the kernel out of
memory when both runs routed at once (``r17-out-of-memory.rst``), so the
three fixes are judged together here, and the macro clock figures below
are read at the clock pins, where the delay cells play no part.

Record run
==========

``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` started at 22:15 on a
clean clone of f8b47dc with ``build/`` empty. The tree stage reported:

.. code-block:: text

   post_cts: 26 tap copies kept
   post_cts: clkbuf_macro_u_map_unit_u_mem_map2_g_256x128.u_macro on a copy of clknet_3_6_0_clk's driver, level 2 above its leaf, 1 sinks
   post_cts: 15 macro clock nets at double spacing

After global routing (no overflow):

.. code-block:: text

   shift delay round 0: 5979 endpoints under the margin
   macro delay round 0: 285 endpoints under the margin
   shift delay round 1: 2 endpoints under the margin
   macro delay round 1: 58 endpoints under the margin
   shift delay round 2: 0 endpoints under the margin
   macro delay round 2: 1 endpoints under the margin
   post_global_route: 6325 delay cells on shift paths and macro inputs

The detailed router reached 0 violations after iteration 7 (31,857, 6,313,
5,474, 332, 29, 3, 3, 0) in a route stage of 1 h 5 min on 7 threads, with a
peak of 29.5 GB. The ECO, in the functional SDC with the extracted SPEF:

.. code-block:: text

   eco: before, functional                  worst slack max -9.78   min 4.93
   eco: after the setup swaps, functional   worst slack max 21.31   min 4.93
   eco: hold swap round 0, 2 endpoints under the margin, 2 swaps kept
   eco: 6 cells swapped in all
   eco: after all swaps, functional         worst slack max 21.31   min 8.56
   eco: 0 shift-path endpoints under 10.0 ps

Every own script passed (views at both corners, scan shift, four-state
reset, Vt mix 16.3% of 76,795 logic cells, floorplan, BIST through the TAP,
BIST IR 1.32% VDD, clock report), and the sign-off run with ``--record``
gave SIGNOFF PASS (28 passed). ``make`` ended at 00:39, 2 h 24 min after
the start. The renewed ``runs/signoff.csv`` was committed as d0cdb94.
``make shift-hold`` on the final database then found no shift-path
endpoint under 10 ps at FF.

The macros' clock arrival against the registers' mean, extracted, one
corner per session, as in the table above:

=====================  ==========  ==========  ==========  ==========
Macro                  SS, r16     SS, r18     FF, r16     FF, r18
=====================  ==========  ==========  ==========  ==========
map 2 and 3            +5.4 ps     -18.0 ps    +17.9 ps    -1.2 ps
map 0 and 1            -42.6 ps    -42.8 ps    -12.1 ps    -11.5 ps
marker counts 0 and 1  -23.8 ps    -37.0 ps    -7.8 ps     -17.4 ps
context, journal 0     -59 ps      -59 ps      -31 ps      -30 ps
=====================  ==========  ==========  ==========  ==========

The copy net of map macros 2 and 3 now takes 32.2 ps at SS and 31.9 ps at
FF, against 50.7 and 49.0 ps in r16, about 1 ps over r16's estimate.

Before and after
================

Figures are the sign-off command's unless the row names
``flow/clock_report.tcl`` (extracted wires, no derates) or another script.
The macro-input row is a one-off query on the final database at FF (hold
paths under 30 ps that end at a macro input), not kept in the repository,
which reads r16's database as +4.71 ps with 12 inputs under 10 ps, as
r16's hand-off report does. In r18's hand-off report every ``clk``
endpoint at FF, macro inputs included, keeps +12.39 ps or more.

=========================================  ==========================  ==========================  ==========================
Figure                                     r14 (release 1.0)           r16                         r18
=========================================  ==========================  ==========================  ==========================
clock buffers and inverters, ``clk``       1,038 and 487 dummy loads   666, no dummy load          666, no dummy load
insertion at SS, registers min/mean/max    267.8 / 321.7 / 357.7 ps    264.8 / 285.3 / 309.9 ps    263.8 / 285.3 / 304.9 ps
insertion at SS, macros min/mean/max       322.8 / 371.1 / 410.4 ps    224.6 / 254.0 / 289.3 ps    224.6 / 245.9 / 265.9 ps
insertion at FF, registers min/mean/max    156.9 / 186.1 / 212.5 ps    152.7 / 167.5 / 196.0 ps    153.1 / 167.6 / 197.0 ps
insertion at FF, macros min/mean/max       185.8 / 227.0 / 262.8 ps    135.8 / 157.9 / 184.7 ps    136.1 / 151.9 / 165.7 ps
skew at SS, FF (clock report)              90.0, 55.7 ps               45.2, 43.4 ps               41.1, 44.0 ps
skew, port registers at SS (clock report)  50.9 ps                     35.9 ps                     34.6 ps
clock skew, port skew (sign-off)           89.4, 53.3 ps               49.2, 31.4 ps               49.1, 30.9 ps
clock slew at registers (sign-off)         42.3 ps                     50.9 ps                     47.7 ps
clock power share at SS (clock report)     7.0%                        5.4%                        5.3%
clock power at the bench workload          7.39 of 76.36 mW (9.7%)     6.39 of 75.37 mW (8.5%)     6.37 of 75.41 mW (8.4%)
power at the BIST workload (flow/ir.tcl)   75.56 mW                    74.46 mW                    74.56 mW
hold buffers, tree stage and global route  4,770 and 514               5,167 and 181               5,167 and 193
delay cells after global routing           2,785                       3,633 (130 on macros)       6,325 (344 on macros)
ECO swaps                                  9                           19                          6
setup WNS at SS, func and bist             +22.5 ps                    +19.1 ps                    +21.3 ps
hold WNS at FF, func / shift / bist        +3.4 / +3.4 / +4.4 ps       +4.3 / +4.7 / +4.3 ps       +8.0 / +12.4 / +8.0 ps
hold WNS at SS, func / shift / bist        +10.3 / +22.7 / +10.3 ps    +7.1 / +13.0 / +7.1 ps      +16.2 / +23.5 / +16.2 ps
hold at macro inputs at FF, worst          +3.4 ps                     +4.71 ps, 12 under 10 ps    +28.0 ps (map macro 2)
hold in the tck group at FF, func          +7.6 ps                     +4.33 ps                    +8.05 ps (TAP state)
shift-path hold at FF (make shift-hold)    +8.5 ps, 1 under 10 ps      +9.72 ps, 2 under 10 ps     none under 10 ps
IR drop, bench and BIST workloads          0.98%, 1.33% VDD            0.98%, 1.32% VDD            0.98%, 1.32% VDD
cell area                                  10,011 um2, 55.3%           9,844 um2, 54.8%            10,040 um2, 55.4%
placed logic cells                         74,794                      74,089                      76,795
SLVT share (``scripts/vt_mix.py``)         17.0%                       16.9%                       16.3%
router                                     0 after iteration 8,        0 after iteration 8,        0 after iteration 7,
                                           2 h 44 min                  37 min (12 threads)         1 h 5 min (7 threads)
=========================================  ==========================  ==========================  ==========================

Every hold margin of section 10.7 is now met: functional paths keep
+8.05 ps at FF and +16.2 ps at SS, the macro inputs +28.0 ps at FF, and no
shift-path endpoint is under 10 ps. The skew, the tree size, the clock
power and setup stay within their goals. The cost is area: the shift-path
margin of 22 ps put 5,981 cells where r16's 18 ps put 3,503, and the cell
area rose by 196 um2, back above release 1.0's. The macro margin of 32 ps
is now wider than the macro inputs need, since they keep 28 ps at FF
with the clock fixed, and its 344 cells could be cut in a later release.
