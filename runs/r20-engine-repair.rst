.. ===========================================================================
.. r20-engine-repair.rst : record run of the repaired engine RTL
.. ===========================================================================

r20: repaired engine RTL
========================

Release 1.1's RTL was worked through concrete cases against the interface
and the specification, and six faults were found (design review, section
8, R36 to R41). Three of them lose cells or stop migrations in a system
built as the documents say. Each fault was first shown by a testbench test
that fails on release 1.1's RTL. Run r20 is the record run of 3120762,
which carries the six fixes, the tests and the documents.

Causes and fixes
================

**Link-port drain (R36).** The splice unit's process register moved its
two records into the 4-entry write queue only when both fit. A cycle in
which one port stalled left three writes queued, the pair could not move,
and two cycles later one write was offered to two ready ports. With port 0
low every third cycle, 436 of 3,059 ready port-cycles with records waiting
had no write, and the journal overflowed after 523 of the 960 low
port-cycles that the interface allows. Records now move as far as the write
queue has room, the older first, and a pair read counts the two records
taken in its own cycle as gone (5c8f619, 491faee).

**Hold tail after an overflow (R37).** The freeze unit took every redirected
cell as the hold tail, and the journal input dropped a record that did not
fit one cycle later, so HANDOFF could name a lost cell. The freeze stage now
drops the records of a cycle when a registered room flag is low, so the
hold tail and the link counts skip lost cells (be0293d).

**PURGED during BIST (R38).** PURGED was taken only outside BIST, so a
PURGED that came during a run started right after PURGE was dropped and
MIGRATE stayed refused until the next core reset. It is now taken at any
time while it is awaited (1241911).

**Reset assertion (R39).** ``rst_n`` cleared ``reset_sync`` at once, and its
output fed the synchronous reset of every engine flop, so a fall near a
``clk`` edge could clear some bits of a port register and not others. A
third stage without the asynchronous clear now asserts the engine reset on
a ``clk`` edge (7a5d186). The bench checks the reset's port timing in every
run. A bound checker on ``core_rst_n`` was refused by the sign-off bench
check (``bench/inside``), and an assertion inside ``reset_sync`` would need
``$time``, which synthesis does not read, so the check is made at the
ports.

**Lookups at the BIST start (R40).** Lookups in the pipeline when BIST
started were answered with ``map_rsp_error``, although they read their bank
before the collars take it. The BIST mark of the lookup pipeline is removed
(10c831f).

**STATUS and SLOT_DATA (R41).** The open-slot count trailed the slot state
by four cycles and SLOT_DATA took open and state a cycle apart. The count
takes one stage less, and open is taken from the state (66824e6).

The failing lines of the tests on release 1.1's RTL were:

.. code-block:: text

   links, port 0 low every third cycle: 436 of 3059 ready port-cycles with records waiting had no write
   HANDOFF of queue c33 named hold tail 050a, the last held cell linked into the chain is 0422
   command 01 ... status 4, expected 0
   lane 0: no verdict in the cycle after the first clk edge since rst_n fell
   lookup of queue b5a flags an error
   STATUS accepted 9 cycles after a MIGRATE answered OK reports 0 open slots, 1 are open
   SLOT_READ accepted 4 cycles before the RESUME of its slot: open 1 with state 0

Record run
==========

``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` started at 15:41 on a
clean clone of 3120762 with ``build/`` empty. Synthesis gave 65,924 cells
(66,446 in r18), the scan swap 9,904 scan flops and 30 others, and global
routing no overflow. After global routing:

.. code-block:: text

   shift delay round 0: 5861 endpoints under the margin
   macro delay round 0: 290 endpoints under the margin
   shift delay round 1: 5 endpoints under the margin
   macro delay round 1: 20 endpoints under the margin
   shift delay round 2: 0 endpoints under the margin
   macro delay round 2: 1 endpoints under the margin
   post_global_route: 6177 delay cells on shift paths and macro inputs

The detailed router reached 0 violations after iteration 7 (31,871, 6,398,
4,961, 262, 14, 3, 3, 0) in a route stage of 1 h 27 min on 7 threads, with
a peak of 29.7 GB, while a CI run shared the machine for part of it. The
ECO found nothing to swap:

.. code-block:: text

   eco: after all swaps, functional   worst slack max 23.01   min 13.73
   eco: 0 cells swapped in all
   eco: 0 shift-path endpoints under 10.0 ps

The run then stopped at the view step:

.. code-block:: text

   views_liberty: scan_out[1] rising_edge rise from clk at 4 fF: model 223.44 ps, timed without derates 225.70 ps
   views_liberty: 1 faults, no view written

The timing model lumps the output's 34 um wire into its load, while the
block's timing adds the wire's RC delay. The views are scaled to the timed
figure, so 2ad7896 widened the model's tolerance from 2 to 3 ps, and
``views_check.py`` still compares every view arc with the block within
2 ps or 1%. The clone was brought to 2ad7896, whose RTL, flow and
constraints equal 3120762's (its later commits change the bench, documents
and that script), and the remaining steps ran in the same build at 18:28:
``make views-write views-check``, ``make -o views handoff`` and ``make -o
handoff signoff``. Every own script passed: views at both corners, scan
shift through the 16 chains, the four-state reset simulation, Vt mix (15.4%
of 76,267 logic cells), the floorplan check, BIST through the TAP on the
final netlist, BIST IR (1.32% VDD) and the clock report. Sign-off ended at
19:16:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 834 s
           fail slew/func/TT: 72.594 ps (at most 60), u_freeze_unit/g_slot[28].old_node_reg[5]$_DFF_P_/CLK; 12 of 9935 pins over
   SIGNOFF FAIL qme (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst pin hangs on ``clkbuf_gate_leaf_168``, the ``BUFx8`` below slot
28's open clock gate, which drives 18 flops spread over 20 x 24 um through
93 um of wire. The other 11 pins over the limit were not traced. The clock
report gives a skew of 55.5 ps at SS and 50.1 ps at FF over the register
clock pins, against the specification's 50 ps, with the latest register
behind a clock gate (312.3 ps against a mean of 283.2 ps); whether that is
the same leaf was not checked. The flow keeps every leaf buffer's size
(specification, section 9.4), so a placement that spreads one gate's flops
leaves its leaf slow. The fix, not yet tried, is to size or split such
leaves in the tree stage, or to size them by ECO on the routed database.
``make shift-hold`` on the final database found no shift-path endpoint under
10 ps at FF.

Before and after
================

Figures are the sign-off command's unless the row names another script.

=========================================  ==========================  ==========================
Figure                                     r18 (release 1.1)           r20
=========================================  ==========================  ==========================
synthesized cells                          66,446                      65,924
placed logic cells                         76,795                      76,267
cell area                                  10,040 um2, 55.4%           9,970 um2, 55.2%
delay cells after global routing           6,325 (344 on macros)       6,177 (311 on macros)
ECO swaps                                  6                           0
setup WNS at SS, func and bist             +21.3 ps                    +23.0 ps
hold WNS at FF, func / shift / bist        +8.0 / +12.4 / +8.0 ps      +13.5 / +13.7 / +13.5 ps
hold WNS at SS, func / shift / bist        +16.2 / +23.5 / +16.2 ps    +18.6 / +18.6 / +18.6 ps
clock slew at registers at TT              47.7 ps                     72.6 ps, 12 pins over 60 ps
skew at SS, FF (clock report)              41.1, 44.0 ps               55.5, 50.1 ps
clock skew, port skew (sign-off)           49.1, 30.9 ps               58.6, 31.3 ps
clock buffers and inverters, ``clk``       666                         665
clock power at the bench workload          6.37 of 75.41 mW            6.34 of 75.40 mW
IR drop, bench and BIST workloads          0.98%, 1.32% VDD            0.98%, 1.32% VDD
SLVT share (``scripts/vt_mix.py``)         16.3%                       15.4%
router                                     0 after iteration 7,        0 after iteration 7,
                                           1 h 5 min                   1 h 27 min
=========================================  ==========================  ==========================

Timing improved and the area fell a little, but the clock tree of this
placement misses the slew limit of sign-off and the skew goal of the
specification. Neither depends on the RTL changes through any path that
was traced; the tree is built by the same scripts as in r18.
