.. ===========================================================================
.. integration.rst : datasheet of the block for chip integration
.. ===========================================================================

=============================================
Queue-Migration Engine: Integration Notes
=============================================

1 Block
=======

``qme`` is the queue-migration engine of one pipe. The chip places one
instance beside each pipe's queue manager, eight in all, each with its own
clocks, resets, scan chains and TAP. The block is hardened flat in ASAP7 with
nine fakeram macros and is handed over as a routed database with the views
listed in section 9. Figures in this document name the run that made them,
and runs are recorded in the repository's ``runs/`` folder.

2 Outline and layers
====================

The outline is a rectangle with its long edges north and south. The table
gives its sizes.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    268.92 x 134.46 um (2:1), 36,159 um2
Core                   266.76 x 132.30 um, 1.08 um in from each edge
Starting utilization   52.5% at the floorplan (r21)
Orientation            N only, the macro row along the north edge
Signal layers          M1 to M7
Supply layers          M1 and M2 rails, M5 to M9 straps
Obstructions           M1 to M8 over the whole core, M9 outside the
                       supply pin segments
=====================  ==========================================

The LEF obstructs every layer over the core, so the parent routes around
the block and reaches its supply only through the bumps of section 4.

3 Pins
======

Every signal pin is on M5 on the 48 nm track grid. The wide interfaces and
``clk`` sit on the south edge in the queue manager's pin order, west to east,
and the scan and TAP pins on the north edge over the western columns. The
table gives the groups in order along each edge, from the floorplan of r14.

=======================  ======  ======  ================
Interface                Edge    Pins    x (um)
=======================  ======  ======  ================
event lanes ``ev_*``     south   132     1.3 to 61.4
redirects ``rdr_*``      south   56      61.9 to 87.8
link ports ``lnk_*``     south   80      90.2 to 117.6
``clk``                  south   1       118.3
map lookup ``map_*``     south   26      153.6 to 178.8
configuration ``cfg_*``  south   134     222.7 to 266.7
``rst_n``                south   1       267.4
scan ``scan_*``          north   34      10.3 to 43.6
TAP ``jtag_*``           north   5       68.4 to 72.4
=======================  ======  ======  ================

The exact position of every pin is in the LEF. The port list and the
protocol of each interface are given in the interface document.

4 Supply
========

The block has one supply, VDD with VSS. Its grid ends in M9 straps, and the
bumps land on them on a 50 um checkerboard, VDD and VSS alternating, each
modelled as a 16 um pad. The table gives the bump centres in block
coordinates.

======  ===============================================================
Net     Bump centres (x, y in um)
======  ===============================================================
VDD     (9.46, 17.23), (9.46, 117.23), (59.46, 67.23), (109.46, 17.23),
        (109.46, 117.23), (159.46, 67.23), (209.46, 17.23),
        (209.46, 117.23), (259.46, 67.23)
VSS     (9.46, 67.23), (59.46, 17.23), (59.46, 117.23), (109.46, 67.23),
        (159.46, 17.23), (159.46, 117.23), (209.46, 67.23),
        (259.46, 17.23), (259.46, 117.23)
======  ===============================================================

In the LEF, VDD and VSS are the 14 M9 strap segments of each net that lie
under these bumps, each 3.2 x 16 um. The parent's bump grid must land on
these centres. A shifted grid leaves the straps fed from fewer points and
raises the drop.

The static drop limit of the specification is 3% of VDD at 1.25 times the
heavier workload, which is 2.4% at the workload itself. In a hierarchy the
drops of the levels add, so the parent must hold its own drop to what the
block leaves of that limit. The table gives the block's figures.

==============================  ========  ========  ========  ======================
Workload                        Power     VDD drop  VSS drop  Share of the 2.4%
==============================  ========  ========  ========  ======================
bench, full event rate          75.41 mW  0.98%     0.83%     41% (VDD)
BIST on all nine macros         74.6 mW   1.32%     1.15%     55% (VDD)
==============================  ========  ========  ========  ======================

The bench figures are the sign-off command's on run r21. The BIST figures
are ``flow/ir.tcl`` on the same database, with the BIST simulation's
activity and each macro's Liberty power plus its figure from the
specification.

5 Clocks
========

``clk`` is the 1.0 GHz core clock, 10 ns during scan shift. ``jtag_tck`` is
the 50 MHz test clock and is asynchronous to ``clk``. The parent's tree must
balance to the block's insertion delay at ``clk``. The table gives the
insertion delay from the ``clk`` pin to the register and macro clock pins,
with the extracted wires and without derates, from
``flow/clock_report.tcl`` on run r21. The macros are clocked ahead of the
registers on purpose, to give their inputs hold margin.

=======  ======  ===========================  ===========================  ========
Clock    Corner  Registers min/mean/max (ps)  Macros min/mean/max (ps)     Skew
=======  ======  ===========================  ===========================  ========
clk      SS      256.6 / 285.3 / 313.8        225.1 / 249.3 / 259.7        57.3 ps
clk      FF      146.7 / 168.9 / 201.5        135.8 / 154.3 / 165.3        54.8 ps
tck      SS      233.3 / 264.6 / 283.0                                     49.7 ps
tck      FF      133.6 / 158.4 / 172.0                                     38.4 ps
=======  ======  ===========================  ===========================  ========

The figures start at the clock edge on the pin as the functional SDC drives
it, through a ``BUFx4`` driving cell, so a parent that drives the pin with
its own buffer should take off that cell's delay. The Liberty views are
written without a driving cell and carry the insertion delay in their arcs.

5.1 Timing views
----------------

Each corner has a late view (``qme_slow.lib``, ``qme_fast.lib``) and an
early view (``qme_slow_early.lib``, ``qme_fast_early.lib``). They are read
with ``read_liberty -max`` and ``read_liberty -min``, because the timing
model writes one clock-to-output delay and the early one is 51 to 81 ps
shorter at SS and 28 to 45 ps at FF over the 458 output arcs of run r21.
The views include the block's clock insertion delay and its 5% derates
(10% on the macros), so the parent must time them with
propagated clocks and must not derate the block's arcs again. With ideal
clocks at the parent, the clock-to-output arcs lose the insertion delay. The
table compares a few arcs of the SS views with the block's own timing in
``flow/views_timing.tcl`` on run r21, in ps.

================  ================================  =======  =======
Port              Arc                               Block    View
================  ================================  =======  =======
``ev_valid[0]``   setup to ``clk`` rise, rise       101.51   101.51
``ev_valid[0]``   hold to ``clk`` rise, rise        111.25   111.25
``jtag_tdi``      hold to ``jtag_tck`` rise, rise   121.20   121.20
``lnk_valid[0]``  late from ``clk`` at 4 fF, rise   498.43   498.43
``lnk_valid[0]``  early from ``clk`` at 4 fF, rise  422.93   422.93
``jtag_tdo``      late from ``jtag_tck`` fall       402.09   402.09
================  ================================  =======  =======

``scripts/views_check.py`` compares 44 arcs at each corner and fails on a
difference over 2 ps or 1%. The clock-to-output rows agree partly by
construction, because the views are scaled to the block's timing at the
SDC's load, so the slope of those tables at other loads is not checked.

6 Resets
========

``rst_n`` resets the ``clk`` domain and ``jtag_trst_n`` the TAP. Both are
asserted low and may be asserted and released in either order. The table
gives their minimum lengths, which the specification derives.

===============  ====================  ==============================================
Reset            Minimum length        Note
===============  ====================  ==============================================
``rst_n``        8 ``clk`` cycles      asserted on the first ``clk`` edge after the
                                       fall and synchronized on release, the first
                                       event is taken 3 cycles after release
``jtag_trst_n``  20 ns (one TCK)       asynchronous, released with TMS high
===============  ====================  ==============================================

During the initialisation that follows a core reset no port accepts a
transfer, and the engine then sends PURGE on the notice port.

7 Port budgets
==============

Every port is timed against the mean clock arrival at the block's registers.
The table gives the budgets that the block meets and that the parent must
give it.

=========================  =========  ==================================
Ports                      Direction  Budget at the block pin
=========================  =========  ==================================
``ev_*``                   in         400 ps after the clock
``rdr_*``                  out        450 ps before the clock
``lnk_*`` data and valid   out        450 ps before the clock
``lnk_ready*``             in         400 ps after the clock
``map_*``                  in, out    550 ps each way, 10 fF load out
``cfg_*``                  in, out    500 ps each way
``scan_*``                 in, out    40% of the 10 ns shift period
``jtag_*``                 in, out    40% of the 20 ns TCK period
=========================  =========  ==================================

8 Test
======

Each instance has its own 16 scan chains and its own TAP. The chains shift
on ``clk`` at 100 MHz in scan mode, with ``scan_mode`` at 1, ``jtag_trst_n``
at 0 and ``scan_en`` at 1 during shift. The hand-off file
``chain_order.txt`` gives the test-mode setup in the order to apply it, and
every chain's pins, length, flops, clock domains and lockup latch. Memory
BIST is started and read through the TAP. Its procedure, with the IR and DR
scans, TCK counts and the expected MBIST_STATUS, is section 9.6 of the
interface, and ``tap_register_map.txt`` holds the register map.

9 Hand-off views
================

``make handoff`` builds every view from the signed-off ECO variant into
``build/handoff``. The table lists them.

====================================  ===============================================
File                                  Content
====================================  ===============================================
``6_final.odb``, ``6_final.gds``      routed database and layout
``6_final.v``                         final netlist
``6_final.spef``                      extracted parasitics
``qme.lef``                           abstract with pins and obstructions
``qme_slow.lib``, ``qme_fast.lib``    late timing views at SS and FF
``qme_slow_early.lib`` and FF         early timing views at SS and FF
``views_check_*.rst``                 views against the block's own timing
``func.sdc`` and two more             constraints of each mode
``chain_order.txt``                   scan chains and test-mode setup
``tap_register_map.txt``              TAP instructions and registers
``timing/``                           setup at SS, hold at SS and FF, each mode
``ir/``                               drop reports and maps of both workloads
====================================  ===============================================

10 Estimates
============

The fakeram macros have abstract layouts and one typical timing view. Every
path through a macro, every power figure and every drop figure therefore
rests on an estimate, and so do the macro powers of the specification, which
are not characterised.
