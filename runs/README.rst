.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
gives, for each, the stage reached and its worst figures at SS (setup, func
mode) and at FF (hold, worst mode), with the area of the cells and macros
(synthesis for r01, global route from r05 on, detailed placement otherwise).

====  ============================  ============  ==========  =============  ==========  ========  ========  =============
Run   Commit                        Stage         WNS (ps)    TNS (ps)       Hold (ps)   Overflow  DRC       Area (um2)
====  ============================  ============  ==========  =============  ==========  ========  ========  =============
r01   888f7e8 (SLOTS 64 and 32)     synthesis     not timed   not timed      not timed   none      none      17,100
r02   copy before 888f7e8           4_cts         -2.6        -5.0           -19.2       0         none      17,700
r03   13996d1                       5_1_grt       -2.3        -7.1           +9.0        0         none      18,110
r04   13996d1, pins off M5 tracks   5_2_route     stopped     in iter. 1
r05   cea2dee                       5_2_route     -0.02       -0.02          +3.1        0         see rec   19,219
r06   c95c15d, grid of r06          5_2_route     +0.11       0.00           +8.1        0         see rec   19,145
r07   337eb9c                       5_2_route     +4.6        0.00           +3.8        0         1,605     19,332
r08   3539b77 (clean clone)         6_final       -50.8       -314.4         +2.1        0         0         9,886 cells
r09   33c54ff (clean clone)         ECO swaps     +16.6       0.00           -2.8        0         0         9,848 cells
r10   301f8fc (clean clone)         ECO swaps     +20.5       0.00           +2.2        0         0         not read
r11   cd4aba0 (clean clone)         5_2_route     +48.95      0.00           +10.0       0         7         19,308
r12   fedc60c (clean clone)         ECO swaps     +22.7       0.00           +3.3        0         0         9,808 cells
r13   ae5090a, 3c00f92 (clean)      ECO route     stopped     in ECO route   +3.3        0         0         not read
r14   2c59081 (clean), be4dc88      ECO swaps     +22.5       0.00           +3.4        0         0         10,011
r15   51f28d1 (clean), e23be59      ECO swaps     +26.8       0.00           +1.0        0         0         9,684
r16   ef8a876 (clean), 75a9123      ECO swaps     +19.1       0.00           +4.3        0         0         9,844
r17   026261c (clean)               5_2_route     stopped     out of memory  +14.1       0         32,202    not read
r18   f8b47dc (clean), d0cdb94      ECO swaps     +21.3       0.00           +8.0        0         0         10,040
r19   d0cdb94 (clean), release      ECO swaps     +21.3       0.00           +8.0        0         0         10,040
r20   3120762 (clean), 2ad7896      sign-off      +23.0       0.00           +13.5       0         0         9,970
r21   8db96e0 (clean), 52ff0ce      sign-off      +28.9       0.00           +10.4       0         0         9,992
====  ============================  ============  ==========  =============  ==========  ========  ========  =============

For r05 and r06 the figures are the flow's own after the clock tree and at
global route; for r07 they are from ``make triage`` at global route, and its
hold miss in shift mode is given in its record.

Records: ``r01-first-synthesis.rst``, ``r02-placed-trial.rst``,
``r03-route-attempt.rst``, ``r04-pin-access.rst``, ``r05-first-route.rst``,
``r07-frozen-rtl.rst`` (with r06), ``r08-pin-tracks.rst``,
``r09-eco-swaps.rst``, ``r10-hold-swaps.rst``,
``r11-first-full-rtl.rst``, ``r12-clean-build.rst``, ``r13-clean-rebuild.rst``,
``r14-release-rebuild.rst``, ``r15-clock-tree.rst``,
``r16-macro-hold.rst``, ``r17-out-of-memory.rst``,
``r18-macro-clock-spacing.rst``, ``r19-release-1.1.rst``,
``r20-engine-repair.rst``, ``r21-clock-leaves.rst``. For r08 and r09 the
figures are the sign-off command's on the routed database (setup at SS, hold
worst of SS and FF, cell area without macros). The outlines of the nine
macros add 9,328.6 um2 to each area, as sign-off counts them. For r10 the
figures are the ECO's own, in the functional SDC
with the extracted SPEF in both corners; sign-off has not judged r10, and
its router violations are the detailed router's last count.
For r11 the figures are the flow's own at global route, and the DRC
column is the detailed router's count in its stubborn-tiles iteration,
where the run was stopped. For r12 the figures are the sign-off command's
on the ECO variant, as for r08 and r09. For r13 the hold figure is the
ECO's own before its routing stopped, and the DRC column is the main
route's last count. For r14 to r16 and r18 to r21 the figures are the sign-off
command's on the ECO variant, with the cell area in um2 without macros.
r20 ended SIGNOFF FAIL on clock slew, with its later steps resumed at
2ad7896 in the same build. r21 gave SIGNOFF PASS on its second sign-off
run, at 52ff0ce in the same build, once r20's pending row was removed. For
r17 the hold figure is the flow's own at global route, and the DRC column
is the detailed router's count after its first iteration, where the kernel
stopped it.
