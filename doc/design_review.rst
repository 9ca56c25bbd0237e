.. ===========================================================================
.. design_review.rst : review findings of the engine's plan
.. ===========================================================================

=========================================
Queue-Migration Engine: Design Review
=========================================

1 Scope
=======

The plan of the engine was reviewed against the requirements before design
work started. Each finding is a failing case worked step by step through the
plan. The plan was corrected where a fix is listed, and the specification
carries the corrected design. Findings R1 to R15 come from the first review,
grouped by ordinary operation, limits and mode changes, and budgets. Findings
R16 to R20 come from a second reading of the corrected plan, R21 to R24
from a reading of the signed-off layout of run r12, R25 to R33 from a
review of release 1.0 and of the clock tree that replaced its own, and R36
to R41 from a check of release 1.1's RTL against the interface and the
specification.

Severity is high when the case loses or misorders cells, hangs the engine or
misses an exit criterion, medium when it weakens a test or a margin, and low
when it is an error of the documents. Tests are named by their testbench run
(``test=NAME``), by their model, or by their flow run or script.

2 Ordinary operation
====================

The findings on normal migrations are listed below.

====  ==============================================  ======  ==============================================  ==================================
No.   Failing case                                    Sev.    Fix or reason for none                          Covered by
====  ==============================================  ======  ==============================================  ==================================
R1    The marker was linked behind the old tail. On   high    The queue manager inserts M(s) directly behind  message model (failed port),
      a failed port a queue of 2,000 cells never              the head and reports FROZEN(Q, T) or            ``test=review`` (2,000-cell queue
      reaches the marker, its slot never frees, and           FROZEN_EMPTY. The holding chain is spliced      on a stalled old node, released
      64 such queues hang the engine. On a live               after T, and the old node only finishes the     after one cell)
      rebalance the slot time grew with the queue             cell in service.
      length.
R2    With the scheduler looking up one bank every    high    An engine map access gets its bank in the       ``test=review`` (lookups to the
      cycle, two waiting cycles before each stolen            cycle after it asks. Nodes A and B stay in      migrating bank in every cycle),
      cycle made open plus release 17 to 18 cycles.           slot registers. The cycle table is in the       ``bench_migration_cycles`` of
                                                              specification, section 10.3.                    ``test=workload``
R3    Markers of slots 1 and 2 in cycle T and of 3    high    A slot changes treatment only in the verdict    pipeline model, ``test=review``
      and 4 in T+1 delayed HANDOFF(Q4) behind a               word that carries its notice. Triggers wait in  (markers on both dequeue lanes in
      no-redirect verdict for Q4. The cell was                the notice queue, and a word's notice applies   consecutive cycles, enqueues of
      linked after M(4) and the held cells were               before its verdicts.                            those queues in flight)
      lost.
R4    The release of queue 0x010 and the open of      high    One sequencer per memory performs every         ``test=review`` (opens and
      0x014 share bank 0, row 1. The open wrote back          update. It completes a row before it reads      releases on one map row and one
      its stale row, so 0x010 was served at B while           that row again, or forwards the word it wrote.  node at every offset up to 12
      lookups said A. The open count of a node went                                                           cycles), ``test=random``
      off by one the same way.
R5    An idle queue kept M(5) as its tail after       high    M(s) leaves the list when the old node          message model with slot reuse,
      RESUME. Slot 5 reopened for another queue and           dequeues it. RESUME carries the first held      ``test=review`` (slot reopened at
      two writes hit link[M(5)]. A resumed queue              cell when the tail was M(s) or Q was empty, so  once for an idle queue)
      could also read a stale link[M(s)].                     link[M(s)] is never read after the release.
====  ==============================================  ======  ==============================================  ==================================

3 Limits, errors and mode changes
=================================

The findings on errors, resets and test modes are listed below.

====  ==============================================  ======  ==============================================  ==================================
No.   Failing case                                    Sev.    Fix or reason for none                          Covered by
====  ==============================================  ======  ==============================================  ==================================
R6    The TAP reset did not clear the BIST run bit.   high    The MBIST_CTRL update register is a non-scan    four-state reset simulation,
      At power-up with ``jtag_trst_n`` low the bit            flop reset by ``jtag_trst_n``. BIST starts      ``test=bist`` (TRST in mid-BIST,
      was unknown, so BIST could start over the map           only on a synchronized rising edge of run       core reset alone in mid-BIST and
      initialisation, and TRST in mid-BIST did not            after the core reset has ended.                 in each cycle of the run bit
      stop it.                                                                                                transfer)
R7    BIST could start under traffic. Lookups         high    BIST is refused with a slot open. The ports     ``test=bist`` (refused with a slot
      returned March data for 2,560 cycles and                are not ready and lane events are flagged       open, tables initialised after
      journal records were lost. Afterwards every             during BIST, the tables are initialised after   BIST), ``test=memory`` (full-word
      word was zero, a valid codeword, so every               it, and the all-zero word is uncorrectable.     stuck-at faults)
      queue read as node 0 with no error.
R8    With both enqueue lanes redirecting and         high    The interface bounds the ready-low time and     ``test=links`` (at the bound, and
      ``lnk_ready`` low, 1,024 records filled in 512          the journal depth is derived against it.        beyond it with the sticky error)
      cycles and a redirected cell was then on no             Overflow is sticky, and a staging register
      list. A journal read also slipped when it met           with bypass keeps reads off the macro being
      a write in one macro.                                   written.
R9    A double-bit error in a journal row lost two    high    The engine never acts on the fields of a bad    ``test=memory`` with a journal
      slot numbers, so two slots never released, or           word. An uncorrectable journal row is fatal,    fault (fatal status, slot mask, no
      a flipped slot field released a healthy slot            reported with the affected slots and cleared    early release)
      early.                                                  by the core reset.
R10   The run bit and the 9-bit mask crossed through  medium  Only run is synchronized. The mask never        crossing check of sign-off,
      separate synchronizers. The mask could arrive           enters the clk domain. Every macro is tested    ``test=bist`` (partial mask)
      a cycle after run, and a skipped macro was              in each run, and the mask only selects the
      reported as passed.                                     results that the TAP reports.
====  ==============================================  ======  ==============================================  ==================================

4 Budgets
=========

The findings on area, timing, power and pins are listed below.

====  ==============================================  ======  ==============================================  ==================================
No.   Failing case                                    Sev.    Fix or reason for none                          Covered by
====  ==============================================  ======  ==============================================  ==================================
R11   Every fakeram has its pins on its west edge,    high    Orientations N and FN, the journal macros       ``scripts/check_floorplan.py`` in
      so with north-south flips no two macros could           stacked, the node macros under the context      CI (orientation, halos, channels,
      share a channel. The row needed 282 um of a             macro, and column widths from the LEF widths    pin sides, utilization),
      245 um core, and with mirroring alone under 1           plus halos (specification, section 9.2).        ``flow/floorplan.py`` stops on a
      um per halo was left.                                                                                   row that does not fit
R12   The macro row draws 29 mW in about 16,400 um2.  high    A wide M8 and M9 mesh, densest over the macro   ``flow/ir.tcl`` on the first
      With one point source per bump on a 50 um               row, with each bump modelled as its pad on the  placed database for both
      checkerboard the static drop scaled to about            M9 straps. IR is checked first on the placed    workloads, sign-off IR check.
      6% against the 2.4% limit.                              database.                                       Closed in r12: 0.98% VDD and
                                                                                                              0.87% VSS at the bench workload,
                                                                                                              0.96% and 0.93% at the BIST
                                                                                                              workload
R13   TCK was pulsed at 10 ns in shift, twice the     medium  In scan mode ``clock_mux`` clocks the TAP data  shift-mode timing of sign-off,
      rate that the requirements allow, and the               registers from ``clk``. TCK is 20 ns in every   ``scripts/scan_shift_sim.py`` (all
      limits fixed it there.                                  mode.                                           16 chains on the final netlist)
R14   The cell ceiling of 100,000 lets synthesis      high    None. The ceiling guards against runaway        cell count of each synthesis in
      reach 150,000 cells against the 50,000                  growth and is twice the estimate, because       the run table and the README
      estimate.                                               synthesis settings alone move the count by
                                                              half. The size is set by ``SLOTS`` and the
                                                              count is reported against 50,000.
R15   The map port was counted as 27 pins, and its    low     Count corrected to 26. The 10 fF load stays,    ``flow/floorplan.py`` (pin plan
      10 fF load is not in the requirements.                  because the scheduler sits across the pipe      from the port list),
                                                              (specification, section 10.4).                  ``scripts/check_floorplan.py``
                                                                                                              (pin sides)
====  ==============================================  ======  ==============================================  ==================================

5 Second reading
================

The cases below were found in the corrected plan. Their fixes are in the
interface and the specification.

====  ==============================================  ======  ==============================================  ==================================
No.   Failing case                                    Sev.    Fix or reason for none                          Covered by
====  ==============================================  ======  ==============================================  ==================================
R16   FROZEN was reported on an enqueue lane. At      high    FROZEN and FROZEN_EMPTY use the dequeue lanes,  pipeline model, ``test=workload``
      line rate both enqueue lanes carry ENQUEUE in           no later than MARKER, and may share its cycle   (FROZEN while both enqueue lanes
      every cycle, so FROZEN waited and the MARKER            on lane 2. The splice write takes a link port   are full), ``test=review`` (FROZEN
      on a dequeue lane overtook it. The drain then           ahead of the journal.                           and MARKER in one cycle)
      had no tail to splice to.
R17   ``lnk_ready`` stalls were bounded one at a      high    The total ready-low time is bounded at 960      ``test=links`` (repeated short
      time. Many short legal stalls add up, and the           port-cycles over any interval with a slot       stalls up to the total, then one
      journal overflowed at the full redirect rate.           open, and the 512-row journal is sized against  beyond it)
                                                              that total (specification, section 10.2).
R18   With all seven check bits inverted, the         high    Check bits 0 and 1 are inverted at every        ``test=memory`` (full-word
      all-zero and all-one words of the 57+7 code             width. An even mask gives both words an even    stuck-at-0 and stuck-at-1 faults
      give odd syndromes. That code uses every odd            syndrome (specification, section 4.3).          in each memory)
      7-bit vector as a column, so both words were
      corrected into valid data.
R19   After a core reset the queue manager still had  high    After the initialisation that follows a core    message model with a core reset,
      marker cells linked. A slot reopened at once            reset the engine sends PURGE, the queue         ``test=resets`` (core reset in
      handed out the same marker, which was then              manager answers PURGED, and MIGRATE is refused  mid-traffic, MIGRATE before and
      linked into two queues.                                 with NOT_READY until then.                      after PURGED)
R20   Case analysis held ``scan_en`` constant in      high    The shift mode leaves ``scan_en`` free and      shift-mode timing of sign-off
      every mode, so the scan-enable network,                 times it at 100 MHz for setup and hold,         (setup and hold from ``scan_en``),
      clock-gate SE pins included, was never timed.           clock-gate SE pins included.                    ``scripts/scan_shift_sim.py``
====  ==============================================  ======  ==============================================  ==================================

6 Review of the signed-off layout
=================================

The cases below were found in the layout, reports and scripts of run r12
after it was signed off. They change no RTL.

====  ==============================================  ======  ==============================================  ==================================
No.   Failing case                                    Sev.    Fix or reason for none                          Covered by
====  ==============================================  ======  ==============================================  ==================================
R21   The Vt mix counted every cell of the routed     medium  ``scripts/vt_mix.py`` counts only cells with a  the script on r12's database
      database. Of r12's 176,069 cells about                  logic function, lists the filler, decap, tap    (17.6%), and failing there at a
      110,000 were filler, decap and tap cells, so            and macros that it leaves out, and gives each   10% limit
      the 16.5% SLVT share was not a share of logic           flavour's share by count and by area.
      cells (17.6% of 72,009 logic cells on r12).
R22   Hold at FF passed by 3.3 ps on a shift path     high    After global routing a delay cell is put in     run r14: scan inputs under 10 ps
      (``g_slot[30].new_node_reg[3]`` to                      front of every scan input, scan enable and      at FF fell from 238 to one, at
      ``g_slot[17].new_node_reg[3]/SI``), and 238             lockup latch under 16 ps at FF (estimated), so  +8.5 ps, which misses the margin
      scan inputs were under 10 ps. A parent that             that 10 ps remain after extraction. Functional  by 1.5 ps; hold WNS at FF +3.4 ps
      times the block flat or from its Liberty view           paths stay at 2 ps past zero (specification,    at a macro input
      reads hold 4 to 6 ps worse than the block               section 10.7).
      alone, which would fail those paths.
R23   Nothing reported the clock insertion delay,     medium  ``flow/clock_report.tcl`` reports insertion     the script on r12's database
      although the chip's tree balances to it at              delay, skew, depth, buffers by level, the       (clock figures in the
      each of the eight instances, nor where the              buffers under clock gates and the clock         specification, section 9.4)
      clock buffers stand.                                    power share at both corners, as an own check
                                                              of ``make signoff``.
R24   The README picture showed mainly the M5 to M9   low     The picture hides the supply layers and         the picture scripts on r12's GDS
      supply grid, so macros, channels and logic              outlines and names every macro, and a second
      regions could not be told apart.                        picture colours the placement by unit.
====  ==============================================  ======  ==============================================  ==================================

7 Review of release 1.0
=======================

The cases below were found in the README, the r14 record, the
specification's clocking and repair-margin sections, the integration notes,
the layout pictures and the hand-off timing reports of release 1.0. R25 to
R29 led to a new clock tree (specification, section 9.4). R30 to R33 were
found when that tree was worked through six cases (macro output paths, BIST
on the collars, shift hold, clock-gate enables, port registers and the
lockup latch) with static timing on a trial database after the tree, before
the first full run. The trials start from r14's placed database and
estimate the wires from placement. R34 and R35 were found in the hand-off
timing reports and the extracted wires of run r16.

====  ==============================================  ======  ==============================================  ==================================
No.   Failing case                                    Sev.    Fix or reason for none                          Covered by
====  ==============================================  ======  ==============================================  ==================================
R25   Macro clock pins were late, with a mean         high    Each macro gets a ``BUFx12f`` just outside its  run r15: macros 34 ps ahead at SS,
      arrival of 371.1 ps at SS against 321.7 ps at           edge beside its clock pin, hung on a copy of a  but map macros 2 and 3 were 17 ps
      the registers. The worst hold path at FF,               tree buffer chosen by measured arrival so that  behind at FF, and their inputs
      ``u_node_table/mem_addr[1]`` into a marker-             the macro is clocked 30 ps ahead of the         kept +1.0 ps; delay cells on macro
      count macro, passed by 3.4 ps after the ECO's           registers' mean at SS. Hold is repaired 14 ps   inputs in r16 raised that to
      2 ps margin. A parent timing the block flat             past zero in the flow and 8 ps in the ECO.      +4.71 ps; run r18, with
      reads hold inside it 4 to 6 ps worse.                                                                   R35: +28.0 ps
R26   The ``clk`` skew was 90.0 ps at SS. The         high    Clock gates and macros are taken off the tree   run r15: 44.7 ps at SS, 43.5 ps at
      gated branches were balanced as one tree of             builder's sinks and hung on copies of tree      FF (clock report); 48.9 ps in
      192 gates in clusters of four up to 168 um              buffers by measured arrival. Every clock        sign-off's own figure
      wide, and fanout buffers drove 6 to 16 leaves           buffer and gate above the leaves is then sized
      (trial y1, 38 ps apart at one level).                   level by level from the root.
R27   743 of the tree's 1,474 buffers and inverters   medium  Each gate drives its flops through one leaf     run r15: 666 buffers, 192 below
      stood below the 192 clock gates. The clock              buffer, the tree builder adds no dummy loads,   the gates; clock power 6.38 of
      report also counted the tree builder's dummy            and ``flow/clock_report.tcl`` counts dummy      75.29 mW at the bench workload
      loads, which drive nothing, as tree buffers.            loads and ``CKINV`` cells apart.                (r14: 7.39 of 76.36 mW)
R28   One scan input stayed at +8.5 ps at FF          medium  Each round of the delay cells after global      run r15: 1,437, 5 and 0 endpoints
      against the 10 ps margin. The second round              routing is legalized and routed before the      in three rounds, three scan inputs
      of delay cells saw the first round's new nets           next round reads the paths.                     under 10 ps after extraction; at
      without wires and found nothing.                                                                        18 ps r16 left two, +9.72 ps
                                                                                                              worst; at 22 ps r18 left none
R29   A new tree could cost setup that release 1.0    medium  None in the tree itself. The macros' early      run r15: +26.8 ps at SS in func
      had (+22.5 ps at SS).                                   clock gains their output paths and costs        and bist
                                                              their input paths (case R25).
R30   With each gate driving its 12 to 18 flops       high    A ``BUFx8`` leaf buffer below each gate, at     trial h7: worst 45.1 ps at TT and
      directly, clock slew at the flops reached               the centre of its flops. The sizing step        no pin over 60 ps
      107 ps at TT, and 1,692 of 9,942 register               leaves every buffer that drives registers at
      clock pins were over the 60 ps limit (trial             its size.
      g1). No repair sees it, because the library's
      limit is 320 ps.
R31   The shift-path endpoints named lockup latches   low     Any ``DLL*`` cell's data pin counts.            the delay-cell step and ``make
      as ``DLLx1``, while the chains' latch is a                                                              shift-hold``
      ``DLLx3``, so its data pin was never counted.
R32   The tree builder left 46 dummy loads on the     low     ``-dont_use_dummy_load``; the sizing evens      clock trials at the tree stage
      register tree (trial g1).                               the loads instead.
R33   The macros were clocked 20 ps ahead of the      low     The taps are searched again after the sizing.   clock trials at the tree stage
      register mean instead of 30 ps, because the
      sizing moved the mean after the taps were
      chosen (trial g1).
R34   The ECO read the functional SDC before the      medium  The ECO reads the extracted wires ahead of the  r16's routed database again: tck
      extracted wires, so its port budgets, which             SDC, as the hand-off timing does.               group +8.03 ps at FF; run r18:
      follow the registers' mean clock arrival, came                                                          +8.05 ps
      from wires not yet read. On r16 it saw
      ``jtag_tms`` into the TAP state at 4.71 ps or
      more where sign-off read 4.33 ps at FF, and
      tried no swap there.
R35   Map macros 2 and 3 shared a tap copy whose net  high    The feed and pin nets of every macro buffer     run r18: map macros 2 and 3 1.2 ps
      ran 119 um up the channel between them. 18.3            are routed at twice the minimum spacing.        ahead of the mean at FF, macro
      of its 25.6 fF were coupling to the channel's                                                           inputs +28.0 ps
      signal wires, which the tree stage's estimate
      does not see, so the wire took 50.7 ps at SS
      against 31.2 ps estimated, and the macros were
      clocked 18 ps after the registers' mean at FF
      (r16).
====  ==============================================  ======  ==============================================  ==================================

8 Check of release 1.1 against the interface
============================================

The RTL of release 1.1 was worked through concrete cases against the
interface and the specification. Each finding below was first shown by a
testbench test that failed on that RTL and passes after the fix.

====  ==============================================  ======  ==============================================  ==================================
No.   Failing case                                    Sev.    Fix or reason for none                          Covered by
====  ==============================================  ======  ==============================================  ==================================
R36   Link ports lost drain cycles after short        high    Records move into the write queue as far as it  ``test=links``: write in every
      stalls. With port 0 low every third cycle and           has room, and a pair read counts the records    ready port-cycle, periodic and
      two redirected enqueues a cycle, 436 of 3,059           taken in its own cycle as gone.                 random stalls up to 950 low
      ready port-cycles had no write, and the                                                                 port-cycles
      journal overflowed after 523 of the 960 low
      port-cycles that the interface allows.
R37   After a journal overflow, HANDOFF could name a  high    The loss of a row is decided in the freeze      ``test=links``: the chain after an
      lost cell as the hold tail, because the freeze          stage from a registered room flag, so the hold  overflow ends at the HANDOFF
      unit took every redirected cell as the tail             tail and the link counts skip lost cells.       pointer and every later cell is
      and the loss was decided a cycle later at the                                                           reachable
      journal input. Every later cell of the queue
      was then cut off.
R38   A PURGED that arrived while BIST ran was        high    PURGED is taken while BIST runs.                ``test=bist``: PURGED inside the
      dropped, and every MIGRATE was refused with                                                             run, MIGRATE answered OK after it
      NOT_READY until the next core reset, when BIST
      started right after PURGE.
R39   The core reset was asserted asynchronously      high    A third ``reset_sync`` stage without the        ``test=resets``: reset a quarter
      into synchronous-reset flops, so a fall of              asynchronous clear asserts the engine reset on  period before an edge, and the
      ``rst_n`` near a ``clk`` edge could leave a             a ``clk`` edge.                                 port timing of reset in every run
      port register partly cleared for one cycle.
R40   Lookups accepted just before the BIST start     medium  The BIST mark of the lookup pipeline is         ``test=bist``: a lookup in every
      were answered with ``map_rsp_error``, although          removed.                                        cycle up to the start
      they read their bank before the collars take
      it.
R41   STATUS counted open slots four cycles behind    medium  The count takes one stage less, and open is     ``test=config``: STATUS after
      the slot state, so a STATUS right after a               taken from the state in the same cycle.         MIGRATE, SLOT_READ around a RESUME
      MIGRATE answered OK reported 0, and SLOT_DATA
      took open and state a cycle apart.
====  ==============================================  ======  ==============================================  ==================================
