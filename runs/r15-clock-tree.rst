.. ===========================================================================
.. r15-clock-tree.rst : clock tree recovery, trials and record run
.. ===========================================================================

r15: clock tree recovery
========================

Release 1.0 clocked its macros 49 ps after its registers at SS, spread its
register clock pins over 90.0 ps, and by its clock report held 743 of 1,474
tree buffers and inverters below the 192 clock gates, a count that took in the
tree builder's dummy loads (run r14). The tree was rebuilt in
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``, judged in trials at the clock
tree stage, and then built from an empty ``build/`` by ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of 51f28d1.

Cause
=====

``flow/clock_report.tcl`` gives each register's arrival by branch. On r14's
placed database with the stock settings (trial t0) the ungated registers
spread over 47 ps and the gated ones over 77 ps at SS. The tree builder
gave the 192 gates a tree of their own, four gates a cluster over up to
168 um, balanced against the register tree as a whole, and a small tree
below every gate. The same report had counted the tree builder's 487 dummy
loads as tree buffers. In the register tree, fanout buffers at one level
drove 6 to 16 leaves, 38 ps apart (trial y1).

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 192 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6782 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   [INFO CTS-0207]  Dummy loads inserted 317

Fix
===

The tree builder now clocks the 6,782 ungated registers alone, without
dummy loads. The clock gates and macros are taken off the clock before it
and hung on its tree afterwards:

1. Each gate drives its flops through one ``BUFx8`` leaf buffer, and gates
   within 20 um share a ``BUFx8`` driver in groups of up to four.
2. Each macro gets a ``BUFx12f`` just outside its edge beside its clock pin.
3. Each driver hangs on a copy of a tree buffer on the path from its
   nearest leaf to the root, chosen by measured arrival: the gates' flops at
   the registers' mean, the macros 30 ps ahead of it. The copy keeps the
   new wire off the tree's own nets.
4. Every buffer and gate above the leaves is sized level by level from the
   root against the registers' mean, and the taps are searched again.

Trials
======

Each trial starts from r14's placed database and runs the tree stage alone,
with the wires estimated from placement. With the stock settings the
estimate gave 92.8 ps of skew, where r14's extracted figure was 90.0 ps.
The table gives ``flow/clock_report.tcl`` at SS.

=====  ===================================================  =========  ===============  ===============  =======  ==========
Trial  Change                                               Skew (ps)  Ungated (ps)     Gated (ps)       Buffers  Clock (mW)
=====  ===================================================  =========  ===============  ===============  =======  ==========
t0     stock settings, as r14                               92.8       328.0 to 374.9   282.1 to 358.7   1,038    8.14
t2     gates direct on the leaves' parent nets              205.6      298.3 to 464.6   325.4 to 503.9   399      5.73
w4     gates in groups behind a buffer, hung on tree nets   81.7       308.7 to 390.3   319.5 to 387.9   736      7.49
x1     hung on copies of tree buffers                       55.5       308.7 to 352.5   303.1 to 358.6   745      7.52
z1     and every buffer sized level by level                39.1       310.4 to 339.9   300.9 to 333.0   759      7.74
h1     a leaf buffer below each gate, stock clustering      50.2       286.3 to 336.5   290.4 to 318.0   666      6.38
h7     no sizing of the leaf buffers, no step back          37.2       294.9 to 329.0   291.8 to 328.5   666      6.16
h8     h7 with leaves of 12 registers within 25 um          37.8       315.9 to 337.3   301.3 to 339.1   950      7.76
=====  ===================================================  =========  ===============  ===============  =======  ==========

Hanging new buffers on the tree's own nets slowed everything below those
nets (t2, w4): 64 gates landed on one fanout net in t2. Copies of the tree
buffers removed most of that (x1). In z1 each gate drove its flops
directly, and a static timing review of its tree found clock slews up to
107 ps at TT at the gated flops, 1,692 register clock pins over the 60 ps
limit, which no repair sees because the library's own limit is 320 ps
(design review, R30). The leaf buffer below each gate mended that (45.1 ps
worst at TT in h7). Sizing the leaf buffers too widened the spread
(h4 to h6, 49.5 to 66.0 ps), so they keep their size. The leaves of 12
registers in h8 gave no better skew than the stock clustering for 43% more
buffers, so h7's settings were taken.

The clock power column is the report's estimate with every input toggling
at 0.2 of the clock rate; the bench workload's figure comes from sign-off.

Record run
==========

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` started at 17:10 on a
clean clone of 51f28d1 with ``build/`` empty. The CI run of the same commit
shared its first 17 minutes (997 s on a clean clone with an empty HOME,
passed). The table gives the flow's own figures at each stage (SS setup,
worst hold of SS and FF, estimated or global-routed wires) against r14's.

=======================  ================================================  ==========  ==========================
Stage                    Figure                                            Time        r14
=======================  ================================================  ==========  ==========================
synthesis to placement   placed database bit for bit r14's                 13 min      the same
clock tree               666 tree buffers, 5,158 + 9 hold buffers, setup   8 min       1,474 (with dummy loads),
                         +47.65 ps, hold +13.11 ps                                     4,765 + 5 hold buffers
global route             0 overflow, 181 hold buffers, 19,079 um2 at 54%;  8 min       514 hold buffers,
                         then 1,442 shift-path delay cells, setup                      19,308 um2; 2,785 cells
                         +50.40 ps, hold +14.09 ps
=======================  ================================================  ==========  ==========================

``make clock-stage STAGE=4_cts`` on the run's tree, with the wires
estimated from placement:

.. code-block:: text

   CLOCK TREE clk SS insertion min/mean/max 293.1/312.1/329.3 ps macros 261.2/280.5/295.9 ps skew 36.2 ps port-register skew 28.8 ps buffers 666 depth 4-7 clock power 5.5%
   CLOCK TREE clk FF insertion min/mean/max 167.3/181.8/210.0 ps macros 156.6/170.7/180.0 ps skew 42.7 ps port-register skew 39.5 ps buffers 666 depth 4-7 clock power 6.4%

The worst clock slew at a register at TT on the same database was 45.1 ps
(at a TAP data register), and no pin was over 60 ps.

The shift-path delay cells now take three rounds, each routed before the
next reads the paths:

.. code-block:: text

   shift delay round 0: 1437 shift-path endpoints under 16.0 ps
   shift delay round 1: 5 shift-path endpoints under 16.0 ps
   shift delay round 2: 0 shift-path endpoints under 16.0 ps
   post_global_route: 1442 delay cells on shift paths
   post_global_route: 0 shift-path endpoints still under 16.0 ps

The detailed router reached 0 violations after iteration 7, in 39 min of
iterations against r14's 2 h 44 min, with 2,896 fewer cells to route:

==========  ==========  ========  ==========
Iteration   Violations  Elapsed   r14
==========  ==========  ========  ==========
0           31,510      11 min    34,558
1           6,284       11 min    7,388
2           5,191       9 min     5,791
3           329         4 min     457
4           29          1 min     101
5           12          0 min     42
6           12          0 min     28
7           0           3 min     28
8                                 0
==========  ==========  ========  ==========

The ECO read the routed database in the functional SDC with the extracted
SPEF in each corner:

.. code-block:: text

   eco: before, functional               worst slack max -8.41   min -2.04
   eco: after the setup swaps, functional   worst slack max 26.76   min -2.04
   eco: hold swap round 0, 28 endpoints under the margin, 31 swaps kept
   eco: hold swap round 1, 16 endpoints under the margin, 39 swaps kept
   eco: hold swap round 2, 8 endpoints under the margin, 39 swaps kept
   eco: 36 cells swapped in all
   eco: after all swaps, functional      worst slack max 26.76   min 1.01
   eco: 4 shift-path endpoints under 10.0 ps

With no hold miss left the hold session did not run, so 8 endpoints stayed
under the ECO's 8 ps, all of them inputs of the map macros 2 and 3. Every
own script then passed on the ECO variant:

.. code-block:: text

   views_lef: 34 of 34 checks passed
   views_check: slow corner   44 passed, 0 failed
   views_check: fast corner   44 passed, 0 failed
   chain lengths      619 to 620, spread 0.16% (limit 1%)
   SCAN SHIFT PASS
   XCHECK PASS
   VT MIX PASS SLVT 17.4% of 71898 logic cells (14.5% of their area), limit 35%
   23 passed, 0 failed
   BIST TAP PASS
   cells 19.90 mW (activity of bist.vcd), macros 54.46 mW
   VDD drop 9.3 mV, 1.32% of 0.7 V, limit 2.4%
   VSS drop 8.0 mV, 1.14% of 0.7 V, limit 2.4%
   CLOCK TREE clk SS insertion min/mean/max 265.0/285.5/309.7 ps macros 222.5/251.1/289.3 ps skew 44.7 ps port-register skew 36.0 ps buffers 666 depth 4-7 clock power 5.4%
   CLOCK TREE clk FF insertion min/mean/max 152.6/167.8/196.1 ps macros 133.9/155.9/185.0 ps skew 43.5 ps port-register skew 38.2 ps buffers 666 depth 4-7 clock power 6.3%
   own checks passed

The sign-off run with ``--record`` gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS qme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its renewed ``runs/signoff.csv`` was committed as e23be59, which changes
nothing else. ``make`` ended at 19:10, 1 h 59 min after the start, against
r14's 4 h 39 min to the end of its hand-off.

Before and after
================

Figures are the sign-off command's unless the row names
``flow/clock_report.tcl`` (extracted wires, no derates) or another script.

=========================================  ==========================  ==========================
Figure                                     r14 (release 1.0)           r15
=========================================  ==========================  ==========================
clock buffers and inverters, ``clk``       1,038 and 487 dummy loads   666, no dummy load
                                           (1,474 in the report)
buffers below the 192 clock gates          576 (743 in the report)     192, one leaf buffer each
insertion at SS, registers min/mean/max    267.8 / 321.7 / 357.7 ps    265.0 / 285.5 / 309.7 ps
insertion at SS, macros min/mean/max       322.8 / 371.1 / 410.4 ps    222.5 / 251.1 / 289.3 ps
insertion at FF, registers min/mean/max    156.9 / 186.1 / 212.5 ps    152.6 / 167.8 / 196.1 ps
insertion at FF, macros min/mean/max       185.8 / 227.0 / 262.8 ps    133.9 / 155.9 / 185.0 ps
skew at SS, FF (clock report)              90.0, 55.7 ps               44.7, 43.5 ps
skew, port registers at SS (clock report)  50.9 ps                     36.0 ps
clock skew, port skew (sign-off)           89.4, 53.3 ps               48.9, 31.0 ps
clock slew at registers (sign-off)         42.3 ps                     44.9 ps
clock power share at SS (clock report)     7.0%                        5.4%
clock power at the bench workload          7.39 of 76.36 mW (9.7%)     6.38 of 75.29 mW (8.5%)
power at the BIST workload (flow/ir.tcl)   75.56 mW                    74.36 mW
hold buffers, tree stage and global route  4,770 and 514               5,167 and 181
shift-path delay cells                     2,785                       1,442
ECO swaps                                  9 (5 setup, 4 hold)         36 cells
setup WNS at SS, func and bist             +22.5 ps                    +26.8 ps
hold WNS at FF, func / shift / bist        +3.4 / +3.4 / +4.4 ps       +1.0 / +1.0 / +1.0 ps
hold WNS at SS, func / shift / bist        +10.3 / +22.7 / +10.3 ps    +8.5 / +8.5 / +8.5 ps
hold at macro inputs at FF, worst          +3.4 ps                     +1.0 ps (map macro 2)
hold in the tck group at FF, func          +7.6 ps                     +5.9 ps (``jtag_tms``)
shift-path hold at FF (make shift-hold)    +8.5 ps, 1 under 10 ps      +9.4 ps, 3 under 10 ps
IR drop, bench and BIST workloads          0.98%, 1.33% VDD            0.98%, 1.32% VDD
cell area                                  10,011 um2, 55.3%           9,684 um2, 54.4%
placed logic cells                         74,794                      71,898
SLVT share (``scripts/vt_mix.py``)         17.0%                       17.4%
router                                     0 after iteration 8,        0 after iteration 7,
                                           2 h 44 min                  39 min
=========================================  ==========================  ==========================

The skew, the clock buffers, the clock power and setup met their goals.
Hold did not. The two map macros 2 and 3 were clocked at 194 ps at FF
with derates, 12 ps after the registers' mean instead of ahead of it: a
``BUFx8`` copy drove both macros' buffers over 31 fF of wire, and each
buffer took 73 ps at FF. Their inputs kept 1.0 to 5.4 ps of hold, against
10 ps. Three scan inputs of the freeze unit stayed under 10 ps (9.40 to
9.83 ps), and the ``jtag_tms`` path into the TAP state kept 5.85 ps at FF.

Two trials of macros clocked 50 ps ahead, with a copy of their own, pushed
the skew at the tree stage from 36.2 to 47.3 and 49.0 ps (trials h10 and
h11), so the next attempt keeps the tree and gives the macro inputs delay
cells after global routing instead (run r16).
