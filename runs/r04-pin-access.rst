.. ===========================================================================
.. r04-pin-access.rst : macro placement clear of M5 tracks at the pins
.. ===========================================================================

===========================================
r04: Macro pins clear of M5 tracks, routing
===========================================

A first fix of r03 turned the journal macros to face west (``R0``) toward
the splice unit. Run r2 of that floorplan, from the same RTL copy of
13996d1, stopped again with 23 DRT-0255 errors, one in each router worker
along the journal pin edge (x = 98.0 um) and along the east edge of map
bank 2, so the orientation was not the cause.

Cause: the fakeram signal pins are M4 squares 24 nm wide (36 nm on the
fakeram7 macros) lying inside the macro's M4 obstruction. Counting, for
every macro edge, whether an M5 track (offset 12 nm, pitch 48 nm) passes
through the pins separated the edges that failed from those that routed:

==================  ============  ==================  ======
Edge                Pin x (um)    M5 track in pin     Failed
==================  ============  ==================  ======
journal, east r03   106.714       yes (106.716)       yes
journal, west r2    98.026        yes (98.028)        yes
map 2, east         184.852       yes (184.860)       yes
map 0, east         135.442       no                  no
map 1, west         147.474       no                  no
node 0, east        246.830       no                  no
==================  ============  ==================  ======

Where a track crosses a 24 nm pin, the router offers a via onto the pin,
whose M4 enclosure meets the obstruction, and finds no path. Map bank 3 (a
track on the pin's edge) and the context macro (36 nm pins) routed either
way.

Fix (flow/floorplan.py): each macro is moved west one placement site at a
time until no M5 track crosses its pins. The outline is also held at the
core height of r03 (132.3 um), so that the committed bump feed points stay
valid when the RTL changes the cell area slightly.

Result so far (``make route FLOW_VARIANT=r4``, RTL copy of 13996d1, 8
threads): detailed routing passed the point where r03 and r2 stopped, with
no DRT-0255, reporting ``Completing 30% with 7218 violations`` in iteration
0. At the end of this landing its log had reached ``[INFO DRT-0195] Start 1st optimization iteration.``: iteration 0
ended without DRT-0255 and the repair iterations began. The run was
stopped there. Its later iterations, the DRC count and timing after
routing are not known.
