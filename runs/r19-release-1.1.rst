.. ===========================================================================
.. r19-release-1.1.rst : release run of release 1.1
.. ===========================================================================

r19: release 1.1
================

Run r19 is the release run of d0cdb94, the commit that adds run r18's
record to f8b47dc. ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--release``
started at 00:41 on a clean clone with ``build/`` empty, with the same
thread count as r18, and ended at 03:03, after 2 h 22 min:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS qme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own script passed: the views at both corners (44 of 44 arcs each),
scan shift through the 16 chains, the four-state reset simulation, the Vt
mix (16.3% of 76,795 logic cells), the floorplan check, BIST through the TAP
on the final netlist, the BIST IR drop and the clock report. ``make
shift-hold`` on its final database found no shift-path endpoint under
10 ps at FF.

The run repeated r18. The synthesized, placed and tree-stage databases have
the same checksums as r18's, the detailed router counted the same
violations in each iteration (31,857 down to 0 after iteration 7, in a
route stage of 1 h 5 min), the ECO kept the same 6 swaps, and every figure
of the sign-off report compared here is the same: setup +21.3 ps at SS,
hold +8.0 ps at FF and +16.2 ps at SS, shift-mode hold +12.4 ps at FF,
75.41 mW at the bench workload with 6.37 mW of clock power, IR 0.98%,
10,040 um2 of cells and 76,795 placed cells. The global-route database's
checksum differs from r18's, while its routing result and every later
count agree; the cause was not traced. The before-and-after table against
release 1.0 is in ``r18-macro-clock-spacing.rst``.
