.. ===========================================================================
.. r15-clock-tree.rst : clock tree recovery, trials and record run
.. ===========================================================================

r15: clock tree recovery
========================

Release 1.0 clocked its macros 49 ps after its registers at SS, spread its
register clock pins over 90.0 ps, and held 743 of its 1,474 tree buffers
and inverters below the 192 clock gates (run r14). The tree was rebuilt in
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``, judged in trials at the
clock tree stage, and then built from an empty ``build/`` by ``make signoff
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
