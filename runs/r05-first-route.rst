.. ===========================================================================
.. r05-first-route.rst : first run through detailed routing iterations
.. ===========================================================================

=======================================
r05: Detailed routing past iteration 0
=======================================

Run r05 is ``make final NUM_CORES=8`` at commit cea2dee, the RTL that is
now frozen, on the floorplan of r04 and the grid of r03. It was the first
run to carry the macro clock pins onto the register tree and through global
routing with the present RTL.

After the clock tree and its repair, the flow's own timing at SS was met
within rounding, with 6,300 hold buffers for the shift paths:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6300 hold buffers.
   worst slack max -0.02
   worst slack min 3.08
   Design area 18615 um^2 53% utilization.

Global routing had no overflow (M3 the fullest at 38.4%). Detailed routing
converged without a pin-access stop:

==========  ==========  ======================
Iteration   Violations  Elapsed (8 threads)
==========  ==========  ======================
0           35,024      13 min
1           8,928       22 min
2           7,717 (80%) 22 min at 80%
==========  ==========  ======================

The router held 29 to 30 GB. That rules out a second detailed route
beside it on this machine (47 GB), so r05 was stopped in iteration 2 to
give the router to r06, which has the same RTL and the denser grid of
c95c15d. Its later iterations, the final DRC count and the routed timing
are not known.

Placement trials of the grid on r04's database, at an input activity of
0.1 (95 mW of cells and macros), which led to the grid of r06:

===================================================  ==========  ==========
Grid                                                 VDD drop    VSS drop
===================================================  ==========  ==========
r03 (M5 0.12 um, M7 10.8 um, M8 band, M9 1.6 um)     3.48%       3.79%
M7 5.4 um, M8 10.8 um everywhere, M9 3.2 um          2.99%       2.90%
as above with M5 0.216 um (r06)                      2.39%       2.45%
as above with M6 0.576 um (not taken)                2.21%       2.24%
===================================================  ==========  ==========

The hot spots of the first grid were 20 to 24 mV at the SEC-DED decoders of
the splice unit, against 6 to 10 mV elsewhere, so the local M5 straps
mattered most. The activity is an assumption and the clock was ideal, so
these figures only rank the grids.
