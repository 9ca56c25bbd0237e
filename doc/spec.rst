.. ===========================================================================
.. spec.rst : specification of the queue-migration engine
.. ===========================================================================

=========================================
Queue-Migration Engine: Specification
=========================================

1 Design
========

The queue-migration engine ``qme`` moves a live linked-list queue of one
switch pipe from its scheduler node to another node without dropping or
reordering a cell. The control plane asks for a migration when an egress port
fails over or a node is rebalanced. The queue manager keeps the queue's head
and tail. The engine redirects the cells that arrive during the migration
into a holding chain, links that chain behind the frozen tail, and returns the
queue to service at its new node once the old node has served every cell
ahead of a marker.

The engine is one flat block in ASAP7, clocked at 1.0 GHz, with about 50,000
standard cells and nine single-port SRAM macros. The pipe carries 1.6 Tb/s,
which at a 100-byte minimum wire slot is 2 G enqueues and 2 G dequeues a
second, so the engine takes four event lanes (two enqueue, two dequeue) every
cycle without backpressure. Production test is built in: full scan in 16
placement-ordered chains, March C- memory BIST on all nine macros, and a test
access port to IEEE 1149.1.

The ports, event kinds, notices, packets, status codes and registers are
defined in the Queue-Migration Engine: Interface document, called the
interface below. This specification gives the function behind them.

1.1 Units
---------

The engine is built from the units below, one module per unit.

================  ===============================  ==========================================================
Unit              Modules                          Function
================  ===============================  ==========================================================
Event ingress     ``ev_ingress``                   port registers of the four event lanes
Hazard filter     ``hazard_filter``                slot table, lane-to-slot compares, late compare
Freeze unit       ``freeze_unit``                  verdicts, holding chains, notice queue, verdict port
Splice unit       ``splice_unit``                  splice journal, link-write ports, link data encoding
Drain unit        ``drain_unit``                   FROZEN and MARKER handling, HANDOFF, release trigger
Command unit      ``cmd_unit``                     configuration stream, commands, packets, context memory
Map unit          ``map_unit``                     four map banks, lookup port, map sequencer
Node table        ``node_table``                   two node-word banks, node sequencer
ECC               ``secded_enc``, ``secded_dec``   SEC-DED codec for every memory word and the link word
Memory wrapper    ``sram_sp``, ``mbist_collar``    one macro with its BIST collar
Memory BIST       ``mbist_ctrl``                   March C- sequencer shared by the nine collars
TAP               ``tap_ctrl``, ``tap_regs``       TAP controller, instruction and data registers
Library wrappers  ``sync_2ff``, ``reset_sync``,    synchronizer, reset synchronizer, ICG cell and the
                  ``clock_gate``, ``clock_mux``    scan-mode clock of the TAP data registers
================  ===============================  ==========================================================

The number of open-migration slots, ``SLOTS``, sets the size of every
per-slot register array and of the comparator array. The requirements allow
32 to 64, and the 64 rows of the context macro would hold 64. It is 32, set
in the RTL package only. Slot fields stay 6 bits wide, so the slot count can
be raised to 64 without a change of the interface's field layout.

1.2 Estimates
-------------

The fakeram macros have abstract views with one typical corner (0.7 V, 25 C).
Their Liberty gives a flat 218 ps clock-to-output, 50 ps setup and hold, and
no leakage. Every macro timing path and every power figure that includes a
macro is therefore an estimate, at the slow and the fast corner alike. The
macro powers used for IR drop are the figures of the requirements and are not
characterised. The cell areas and counts in sections 9 and 10 are those of the
first synthesis and move with each synthesis.

2 Migration protocol
====================

2.1 Sequence
------------

Slot s owns the marker cell M(s) = ``marker_base`` + s, a cell pointer that
the control plane reserves in link memory and never gives to data. A
migration of queue Q from node A to node B in slot s runs through the steps
below. The encodings of events and notices are in sections 3 and 4 of the
interface.

=======  ==================================  =====================================================  ======================================================
Step     Trigger                             Engine                                                 Queue manager
=======  ==================================  =====================================================  ======================================================
Open     MIGRATE(Q, B) accepted              reads map[Q], checks it, sets its migrating flag,      none
                                             adds 1 to the open count of A, writes the context,
                                             loads slot s and queues FREEZE(Q, M(s), A)
Freeze   FREEZE sent                         redirects every enqueue of Q from that verdict word    inserts M(s) directly behind Q's head and reports
                                             on and appends the cells to the holding chain          FROZEN(Q, T) on a dequeue lane, or FROZEN_EMPTY(Q)
                                                                                                    when Q is empty
Splice   FROZEN(Q, T) and a first held cell  writes link[T] = first held cell, or nothing when      none
                                             T is M(s)
Drain    MARKER(Q, M(s)) or FROZEN_EMPTY(Q)  queues HANDOFF(Q, P, B), where P is the hold tail      parks Q after M(s) is dequeued, and at HANDOFF takes P
                                             or 0xFFFF                                              as Q's tail when P is not 0xFFFF
Release  HANDOFF sent and every link write   writes map[Q] = (B, not migrating), subtracts 1 from   resumes Q at B, takes P as Q's head when P is not
         of the slot accepted                the open count of A, queues RESUME(Q, P, B)            0xFFFF, and never reads link[M(s)]
Done     RESUME sent                         sends DONE and frees slot s                            none
=======  ==================================  =====================================================  ======================================================

The old node serves Q only up to M(s), which sits directly behind the head.
On a failed port, where the old node finishes just the cell in service, the
marker is dequeued after one cell and the migration releases at once. The
engine's own work therefore does not depend on the queue length.

When Q holds exactly one cell, M(s) becomes its tail and the queue manager
reports FROZEN(Q, M(s)). No splice write is made, because M(s) leaves the
list when it is dequeued. RESUME then carries the first held cell as Q's new
head, as it does for FROZEN_EMPTY.

2.2 Ordering rules
------------------

The protocol relies on the following rules, which the models of section 2.6
check.

1. Notices travel in the verdict stream, one per verdict word, and a word's
   notice applies before the two lane verdicts of that word.
2. A slot changes its treatment of enqueues only in the verdict word that
   carries its notice. Every enqueue of Q before that word gets the old
   answer and every one in or after it gets the new answer.
3. Triggers that meet in one cycle (two markers on lanes 2 and 3, a marker
   and an open, or a release) wait in the notice queue. Their slots keep the
   old treatment until their notices are sent.
4. Lane 0 is older than lane 1, and lane 2 is older than lane 3. A cell
   redirected on lane 0 is linked ahead of one redirected on lane 1 in the
   same cycle.
5. FROZEN and FROZEN_EMPTY arrive on the dequeue lanes, no earlier than the
   cycle after FREEZE and never after the MARKER of the same migration. Both
   can be in one cycle with FROZEN on lane 2 and MARKER on lane 3. The
   enqueue lanes cannot carry them, because at line rate both enqueue lanes
   carry ENQUEUE in every cycle, while the queue manager schedules its own
   dequeues.
6. The splice write of a slot waits in the slot's own registers, because T
   can be unknown when the first cell is held, and takes a link port ahead of
   every journal record.
7. Release waits for every link write of the slot, because the queue manager
   follows links as soon as Q resumes.

2.3 Slot states
---------------

Each slot moves through the states below. The state is returned in the state
field of SLOT_DATA.

=====  ===========  ==========================================================  ======================================
Code   State        Meaning                                                     Left on
=====  ===========  ==========================================================  ======================================
0      free         no migration                                                open
1      freezing     FREEZE queued or sent, no FROZEN or FROZEN_EMPTY yet         FROZEN or FROZEN_EMPTY accepted
2      tail known   FROZEN accepted, redirecting, waiting for MARKER            MARKER accepted
3      handoff      HANDOFF queued, redirecting until it is sent                 HANDOFF sent
4      releasing    HANDOFF sent, waiting for link writes and the release       release done
5      resuming     map written, RESUME queued                                  RESUME sent, then free
=====  ===========  ==========================================================  ======================================

FROZEN_EMPTY moves a slot from freezing to handoff directly. A RESUME that
goes straight to the verdict port frees its slot without passing through
resuming. A slot is freed in the cycle in which its RESUME is on the pins.
After a journal fatal error (section 6) every slot keeps its state until the
core reset.

2.4 Duties of the queue manager and the control plane
-----------------------------------------------------

The protocol holds only if the queue manager does the following.

1. On FREEZE(Q, M(s), A) it inserts M(s) directly behind Q's head and reports
   FROZEN(Q, T) with Q's tail T, or FROZEN_EMPTY(Q) if Q is empty, on a
   dequeue lane as in rule 5.
2. For an enqueue with a redirect verdict it leaves Q's tail unchanged and
   writes no link for the cell. It holds its tail update until the verdict
   has arrived (section 10.1).
3. It reports MARKER(Q, M(s)) when the old node dequeues M(s), removes M(s)
   from the list and parks Q at the next cell.
4. On HANDOFF(Q, P, B) it takes P as Q's tail when P is not 0xFFFF, and
   tests Q for empty on its tail from then on (interface, section 4.2).
5. On RESUME(Q, P, B) it takes P as Q's head when P is not 0xFFFF and serves
   Q at node B. It never reads link[M(s)].
6. Its link-memory controller keeps the total ready-low time of the link
   ports within the bound of section 5 of the interface.
7. After PURGE it removes the marker cells it inserted, repairs every frozen
   queue at its old node and reports PURGED (interface, section 4.3).

The control plane has one duty of its own. After a core reset it rebuilds
the map from the queue manager's node of each queue, never from the DONE
packets it has received, because a DONE can be lost in the reset after its
RESUME has reached the queue manager.

2.5 Purge after a core reset
----------------------------

A core reset frees every slot, but the queue manager can still hold marker
cells in its lists and queues that it treats as frozen. Without a purge, a
slot reopened after the reset would hand out a marker cell that is still
linked into another queue, and one link word would sit in two lists. The
engine therefore sends PURGE once after the initialisation that follows a
core reset, and refuses MIGRATE with NOT_READY until PURGED arrives. PURGE is
not sent after a BIST run, because BIST runs only with every slot free. A
run can start while PURGED is still outstanding, so PURGED is taken while
BIST runs as well.

Between the reset and PURGED the engine answers every enqueue with no
redirect, including enqueues of queues that the queue manager still holds
frozen. The queue manager links such a cell at the queue's current tail, and
takes a verdict that never came because of the reset as no redirect. Its
repair of a frozen queue uses only its own pointers and the verdicts it has
received, because the link writes still in the journal are lost at the
reset. The repair rule is given in section 4.3 of the interface. FROZEN,
FROZEN_EMPTY and MARKER events of migrations open at the reset are ignored
while PURGED is outstanding and are not counted as protocol errors.

2.6 Model checking
------------------

The protocol is model-checked in Murphi with two models at two queues and
two slots with slot reuse, the smallest size at which migrations collide on
a notice and a slot is reused. ``make model`` builds and runs both outside
CI. Both check, besides their own assertions, that every state can reach
rest, so that every slot is freed and nothing deadlocks.

==============  ==========================================================================
Model           Content and checks
==============  ==========================================================================
Message model   engine slots, notice queue, map and outstanding link writes, the queue
                manager with head, tail, node and frozen state of each queue, and link
                memory whose writes complete in any order. Verdicts, notices and lane
                events are ordered channels. Node 0 is a failed port. One core reset of
                the engine alone can occur at any point, followed by PURGE and PURGED.
                A message that a state does not expect is an error. Checks: dequeue order
                against a reference FIFO per queue, dequeue node against the map, marker on
                no list at FREEZE, link writes only to words the slot owns and never two
                outstanding to one address, lists disjoint, the list at RESUME equal to the
                enqueued cells in order, and no cell dropped at rest.
Pipeline model  ingress, compare and freeze stages cycle by cycle with both enqueue and
                both dequeue lanes, the slot table, the holding chains, the notice queue,
                the splice registers and the journal. Checks: every verdict word against
                the slot states and notices, a queue redirected by at most one slot, held
                cells linked in verdict order, no drop and no deadlock.
==============  ==========================================================================

The results of the make run are given below.

==============  ======================================  ==========  ===========  =====  ==============
Model           Size                                    States      Rules fired  Time   Result
==============  ======================================  ==========  ===========  =====  ==============
Message model   2 queues, 2 slots, 2 cells, 2 markers   1,277,316   3,908,915    34 s   no error found
Pipeline model  2 queues, 2 slots, 2 cells, 2 + 2       217,511     2,118,174    169 s  no error found
                lanes
==============  ======================================  ==========  ===========  =====  ==============

The message model was also run once at 3 data cells for safety alone and
explored all 16.0 M states in 310 s without a violation. With the liveness
check it does not finish within five minutes at 3 cells, so the make run
uses 2, and at most one link write of a slot is then outstanding at a time.

The models leave the following out. The message model serialises the lanes
in age order, models 2 nodes with node 0 failed throughout, and has no
marker counts, context memory, SEC-DED, BIST or map banks. The pipeline model
has no reset or PURGE, no map or node sequencer latency (an open is a slot
load and a release queues RESUME at once), a journal of 2 records without
overflow, ``lnk_ready`` free on every port, and a queue manager reduced to
the frozen tail and the order of the verdicts it saw. Its three register
stages stand for the four of the RTL, since the verdict port register delays
the word as a whole.

The models found four faults, which the table gives.

====  =====================================================  =======================================================
No.   Failing case                                           Fix
====  =====================================================  =======================================================
M1    The control plane rebuilt the map from DONE packets    The map is rebuilt from the queue manager's node of each
      after a core reset. An empty queue released to B,      queue (section 2.4).
      whose DONE was lost in the reset, was written back
      to A and served at B while lookups returned A.
P1    The redirect state was read in the compare stage. An   The compare stage registers queue-ID matches only, and
      enqueue compared while FREEZE was being granted got    the freeze stage applies the redirect state as the
      no redirect in the word that carried FREEZE, and the   grant of the cycle leaves it (section 3.1).
      splice write later overwrote its link.
P2    FREEZE was granted before the lanes in the freeze      The late compare of section 3.1. The model's own fix,
      stage had been compared against the new slot, with     raising FREEZE a cycle after the slot table write,
      the same loss as P1.                                   would cost a cycle of the budget of section 10.3.
P3    A queue-ID match vector was assumed one-hot. A         The slot encoder works on the redirecting matches,
      second migration of a queue opened while the first     which are one-hot (section 3.1).
      waited to send RESUME, and one enqueue matched both.
====  =====================================================  =======================================================

The testbench's reference model applies the notice of every verdict word
before its verdicts and checks both, so every run checks the rule that P1 to
P3 broke wherever the run meets it. Directed bench cases for M1 and for P1 to
P3 (FREEZE at every offset against enqueues of the queue on both lanes, and
a second migration of a queue before the first one's RESUME) are not in the
bench at this revision.

The RTL differs from the models in two places, which the bench covers and
the models do not. The late compare replaces the model's one-cycle delay of
FREEZE (P2). The notice queue grants HANDOFF and RESUME ahead of FREEZE with
round robin (section 3.3), while the model grants in raise order. Both keep
the notices of one queue in raise order, and notices of different queues
act on different queues.

The models also fixed the rules that the plan left open: the purge rules of
section 2.5, the empty test of item 4 of section 2.4, the missing verdict
taken as no redirect, the first held cell kept out of the journal (section
3.4), and a slot held until its RESUME is on the verdict port. Lookups
return B from the release on, while Q is parked until RESUME, which is
allowed because a parked queue is served at no node.

3 Pipeline
==========

3.1 Enqueue path
----------------

An ENQUEUE on lane i in cycle n has its verdict on ``rdr_*[i]`` in cycle n+4.
The path has four register stages, the lane port register and the verdict
port register included. The table gives the work of each stage.

=====  =========  ===========================================================================
Stage  Name       Work
=====  =========  ===========================================================================
1      Ingress    lane port registers, duplicated where the compare fanout needs it
2      Compare    every lane's queue ID against the queue ID of every busy slot, match
                  vectors registered
3      Freeze     notice grant, match vectors ANDed with the redirect state as this grant
                  leaves it, late compare against a slot opened in this or the last cycle,
                  slot encode, lane 0 before lane 1, hold-tail update, link-write records
4      Verdict    verdict and notice port registers
=====  =========  ===========================================================================

Each lane's queue ID fans out to every slot comparator within stage 2. The
compare is a 12-bit equality per slot and lane, which is the logic depth
that one cycle allows at the slow corner, so the comparator array is placed
as one region next to the event pins.

The compare stage registers queue-ID matches only. The redirect state is
applied in the freeze stage, after the notice grant of the same cycle, so the
word that carries FREEZE(Q) redirects every enqueue of Q in it and the word
that carries HANDOFF(Q) redirects none. A match vector need not be one-hot,
because a second slot can open for a queue while the first still waits to
send RESUME. The vector of redirecting matches is one-hot, and the slot
encoder works on it. The slot table sees a new slot from the cycle after it
opens, while its FREEZE can be granted in the freeze stage of that cycle.
For that cycle and the next the freeze stage therefore compares the enqueue
lanes against the new slot's queue itself (the late compare) and drops the
slot's dequeue matches, which also hides a match against the previous queue
of a reused slot.

3.2 Dequeue path
----------------

FROZEN, FROZEN_EMPTY and MARKER on lanes 2 and 3 pass the same ingress and
compare stages. In stage 3 the drain unit checks each hit against the slot
state (table in section 2.3), records the frozen tail, starts the splice and
raises the slot's pending notice. Events that the state does not expect are
counted as protocol errors. DEQUEUE events are counted and otherwise ignored.

3.3 Notice queue
----------------

Each slot has a pending-notice bit, and the kind of its notice follows from
the slot state (FREEZE in freezing, HANDOFF in handoff, RESUME in resuming).
PURGE has one more bit. A slot has at most one pending notice at a time, so
the queue never overflows. One notice is granted each cycle, chosen one
cycle ahead, in the priority below.

1. PURGE.
2. HANDOFF and RESUME, round robin from the last granted slot.
3. FREEZE, round robin from the last granted slot.

HANDOFF and RESUME go ahead of FREEZE, so a RESUME still waiting leaves
before the FREEZE of a new migration of the same queue, and the notices of
one queue leave in the order in which they were raised. Notices of
different queues can leave out of raise order. A trigger takes the notice of
its own verdict word directly only when no notice is granted or pending, so
it never overtakes an older one. A trigger that cannot take it is granted
from the second cycle after the trigger, so the notice port is idle for the
cycle between. Among triggers of one cycle the order is the
FREEZE of an open, then a HANDOFF from lane 2, then one from lane 3. The
granted notice updates the slot's redirect state in the freeze stage, ahead
of the lane verdicts of its word.

3.4 Link writes
---------------

The first held cell of a slot is kept in the freeze unit and is not
journaled. The splice unit keeps the frozen tail T of each slot and writes
link[T] = first held cell when both are known. Every later held cell becomes
one record (slot, cell) in the splice journal. The link address of a record
is the slot's last linked cell, which the splice unit keeps in registers, so
a record carries no address. Splice writes take a link port before the
journal's records. One can wait for every slot, each in its slot's
registers, so a splice whose T is still unknown never blocks the journal.

Each slot counts its link writes not yet accepted. The count rises by one
for each record and each splice write, and falls by one for each accepted
write. The release of a slot waits until
its count is 0 and no increment is still in the freeze stage.

The journal is a FIFO of 512 rows. A row holds the records of one cycle,
one or two, with the older record first. Rows are written in pairs, the
older row to ``u_mem_journal0`` and the newer to ``u_mem_journal1`` at one
address, and are read in pairs, so a read and a write never meet in one
cycle. A one-row staging register holds the unpaired row and is bypassed to
the output buffer when the macros and the read pipeline are empty. Read rows
feed an output buffer of 16 records, a process register of two records, a
queue of 4 link writes and the two port registers. Records move from the
process register into the write queue as far as it has room, the older
first, so each ready port is offered a write while records wait. Rows are read in pairs only in cycles without a pair
write, so while a row arrives in every cycle the journal gives out about one
row a cycle. That is two records a cycle when the rows are full. A backlog of
one-record rows, with one new record in every cycle, gives about 1.1 link
writes a cycle and so shrinks by about 0.1 record a cycle.

The loss of a row is decided in the freeze stage. The splice unit registers
a room flag while at least two of the 513 row places (both macros and the
staging register) are free, one for the row entering the journal and one
for the row being decided. Without room the freeze stage drops the records
of that cycle. Their cells are still answered with redirect, but the hold
tail and the link counts skip them, so the chain holds exactly the kept
cells and HANDOFF names the last of them. The first held cell is never
journaled and is always kept. A row can be lost at most one row before the
journal is full.

3.5 Open and release sequences
------------------------------

The command unit accepts one command at a time. For MIGRATE it checks the
purge state, BIST, a free slot and room in the node sequencer's queue, and
starts the map sequencer. The map sequencer reads the row, decodes and checks
the entry, and in one cycle loads the write with the migrating flag set,
raises ``open_valid`` and issues the context write and the increment of the
open count of A. The freeze unit then queues FREEZE. The node word of A is
read after the open, so an uncorrectable node word does not stop the
migration (section 6).

The release starts when the freeze unit presents a slot whose release
conditions hold. The map sequencer reads the row, signals the release as
done in the cycle in which the row arrives, and writes the row with
(B, not migrating) in the next cycle. Lookups cannot be accepted in the
cycle that loads a write, so every lookup accepted from the cycle after the
release is done returns B. The decrement of the open count of A is queued in
the first cycle of the release. The freeze unit then sends RESUME, and the
command unit sends DONE.

Each engine map access takes its bank by dropping ``map_req_ready`` one cycle
ahead of its own bank cycle, so a scheduler that looks up the same bank in
every cycle delays neither sequence. The cycle counts are in section 10.3.

3.6 Fixed latencies
-------------------

The latencies below hold whenever their condition holds. The release
trigger is the later of the MARKER or FROZEN_EMPTY event and the acceptance
of the slot's last link write.

=======================================================  ======  ==================
Path                                                     Cycles  Condition
=======================================================  ======  ==================
ENQUEUE on ``ev_*`` to its verdict on ``rdr_*``          4       always
MARKER or FROZEN_EMPTY to HANDOFF on ``rdr_notice_*``    4       notice port free
slot opened (``open_valid``) to FREEZE on the pins       3       notice port free
release trigger on the pins to the release request       3       no other release open
release done to RESUME on the pins                       1       notice port free
map request accepted to ``map_rsp_valid``                4       always
=======================================================  ======  ==================

4 Memories
==========

4.1 Macros
----------

All nine macros are fakeram views with one read/write port and no bit mask,
so every partial update is a read-modify-write. A read issued in cycle n has
its word in the wrapper's output register in cycle n+2. The macros and their
use are listed below. The instance names and address mapping are in section
7.2 of the interface.

=================  =====================  ====  =================================================================
Memory             Macro                  Qty   Access
=================  =====================  ====  =================================================================
map                ``fakeram_256x128``    4     one scheduler lookup per cycle, engine read-modify-writes in
                                                stolen cycles
context            ``fakeram7_64x256``    1     written at open and release, read by SLOT_READ
journal            ``fakeram_256x64``     2     FIFO, two records in and two out per cycle
node words         ``fakeram7_256x34``    2     read-modify-write by the node sequencer
=================  =====================  ====  =================================================================

4.2 Word layout
---------------

Every word is made of SEC-DED codewords, each stored as the check bits above
the data bits (check bits 0 and 1 inverted, section 4.3). The data fields of
the map entry and the node word are given in section 7.1 of the interface.
The rows are laid out as follows.

============  ==========  ===========================================================================
Memory        Row bits    Layout
============  ==========  ===========================================================================
map           128         four entries, entry e in bits 32e+31:32e, each [25:0] data and [31:26] check
context       256         four codewords, codeword k in bits 64k+63:64k, each [56:0] data and [63:57] check
journal       64          one codeword, [56:0] data and [63:57] check
node word     34          one codeword, [26:0] data and [33:27] check
link word     22          one codeword, [15:0] pointer and [21:16] check
============  ==========  ===========================================================================

The data bits of a context row hold the fields below.

=========  =========  ==================================================
Codeword   Bits       Field
=========  =========  ==================================================
0          11:0       queue ID
0          20:12      old node A
0          29:21      new node B
0          37:30      MIGRATE tag
0          45:38      open cycles
1..3       56:0       not used, written as the codeword of 0
=========  =========  ==================================================

The data bits of a journal row hold two records. Record r (r = 0 for the
older one) occupies bits 23r+22:23r as [5:0] slot, [21:6] cell and [22]
valid. Bits 56:46 are 0.

4.3 Error code
--------------

Every memory word and the link word carry a Hsiao SEC-DED code. The check
matrix has one odd-weight column per bit, the check bits' columns are the
unit vectors, and the data columns are distinct odd-weight vectors of weight
3 or more. A zero syndrome means no error. A syndrome equal to a column names
the single bit to correct. Any other syndrome, and in particular any of even
weight, is uncorrectable. The four codes are (16+6), (26+6), (57+7) and
(27+7).

Check bits 0 and 1 are stored inverted, so that the all-zero and the all-one
word, which a stuck bus or a BIST pattern leaves behind, both decode as
uncorrectable. The reason follows for a word of k data and r check bits, with
n = k + r and the inversion mask m.

* All-zero word. The syndrome equals m. With m of weight 2 it is even and
  non-zero, so the word is uncorrectable.
* All-one word. The syndrome is H·1 + 1 + m, where H·1 is the parity of each
  row of the data part of the check matrix. Its weight has the parity of
  k + r + w(m), because every data column has odd weight. Every word width
  here (22, 32, 64 and 34 bits) is even, so an even-weight mask gives an
  even-weight syndrome, which is never corrected. The data columns are the
  odd-weight vectors of weight 3 or more, taken by weight and then by value,
  and with this order the syndrome is also non-zero at each of the four
  widths (110011, 000011, 0000011 and 0100010 for the 22, 32, 64 and 34-bit
  words).

An odd mask fails at the (57+7) code. That code needs every odd-weight 7-bit
vector as a column (7 + 35 + 21 + 1 = 64), data bit 56 taking 1111111. With
all seven check bits inverted, the all-zero and the all-one word both give
the syndrome 1111111, so both are corrected into valid data with bit 56
flipped. Inverting check bits 0 and 1 works at every width.

4.4 Sequencers
--------------

The map sequencer in ``map_unit`` runs one operation at a time (MIGRATE,
MAP_WRITE, MAP_READ or a release), so every read-modify-write of a row is
atomic. A release goes ahead of a waiting command. The three untouched
entries of a row are written back as read, bit for bit, and only the entry
of the operation is encoded afresh. A command operation holds the sequencer
for 5 cycles and a release for 4. Lookups lose one ready cycle to MAP_READ
and two to MIGRATE, MAP_WRITE and a release.

The node sequencer in ``node_table`` takes up to two requests a cycle into a
queue of 4, the release decrement first. It issues one operation every
second cycle. The read goes to the bank in the cycle after issue and the
write six cycles after issue, on the other cycle parity, so a read and a
write never meet in a bank. The results of the two previous operations are
forwarded while their writes have not reached the macro, which keeps
back-to-back updates of one node exact. Forwarded results age out after 4
cycles, so an old result never masks a memory fault. The open count is 7
bits and stops at 0, and the completed count is 20 bits and wraps.

After a core reset, and whenever BIST is active or has ended, the map and
node tables are written row by row, all banks in parallel, in 256 cycles.
Every map entry then reads as node 0, not migrating, and every node word as
0. ``cfg_in_ready`` rises 257 cycles after ``core_rst_n`` is released.

5 Configuration and status
==========================

The commands, packets, status codes and counters are defined in section 6
of the interface. The rules below decide between them.

5.1 Command checks
------------------

Commands are executed one at a time. A command is accepted only when its
response has a place reserved in the response queue, and the next command
is accepted from the cycle in which the previous response is queued. The
MIGRATE_ACK leaves at the earliest 9 cycles after the MIGRATE is accepted.

MIGRATE is checked in the order below, and the first failing check gives the
status of MIGRATE_ACK. A refused MIGRATE changes nothing.

1. NOT_READY during initialisation, during BIST, or before PURGED.
2. NO_SLOT when every slot is busy.
3. UNCORRECTABLE when map[Q] has an uncorrectable error.
4. MIGRATING when map[Q] has its migrating flag set.
5. SAME_NODE when B is the node of map[Q].

The lowest free slot is taken. A slot is free from the cycle in which its
RESUME is on the pins (section 2.3), and it is chosen again only once its
node word has been decremented and its DONE packet has been queued. MAP_WRITE of a
queue with its migrating flag set is refused with MIGRATING. MAP_WRITE of an
uncorrectable entry is executed and repairs it, and the error is still
counted and reported. SET_MARKER_BASE is refused with SLOTS_OPEN while a
slot is open and with BAD_VALUE when the marker range would reach the null
pointer. SLOTS_OPEN is checked first. Commands accepted around a BIST start are answered as follows. Cycles are
counted from the first ``clk`` edge after the Update-DR that sets run
(cycle 0), and a command is accepted in cycle n when the handshake is taken
on edge n. BIST starts in cycle 2, or in cycle 3 when the run bit takes
three cycles to cross, and every cycle below is then one later.

* MIGRATE, MAP_WRITE, MAP_READ and SLOT_READ accepted in cycles 1 to 3 are
  answered with NOT_READY, or with zero fields for SLOT_READ.
* NODE_READ accepted in cycle 1 waits through the run and is answered about
  2,840 cycles later with status OK and the initialised node word. Accepted
  in cycles 2 and 3 it is answered with NOT_READY.
* STATUS_READ, SET_MARKER_BASE and CLEAR_ERRORS accepted in cycles 1 to 3
  are executed as usual.

No command is accepted from cycle 4 until the initialisation after the run
has ended. A command accepted a few cycles before cycle 1 is still executing
when the request arrives, so BIST is refused (section 9.3 of the interface).

5.2 Engine packets
------------------

DONE is sent after RESUME with the MIGRATE tag, the slot, the new node and
the queue, which the command unit reads back from the context memory. Its
engine-cycles field is the open cycles stored in the context plus the
release and fixed pipeline cycles of section 10.3. The open count pauses
while the MIGRATE waits for the map sequencer to finish another operation,
because that wait belongs to the other operation. NODE_DRAINED is
sent when the open count of a node returns to 0.

DONE waits as one pending bit per slot until the response queue has room,
so a release never waits for ``cfg_out_ready``. NODE_DRAINED waits as a node
number in a queue of 32 entries, filled by the node sequencer's decrement.
A waiting NODE_DRAINED is sent before a waiting DONE. The decrement of a
release ends after its DONE has been built, so the NODE_DRAINED of the
release that empties a node can follow that release's own DONE. It needs no context read and holds no slot, and
the queue cannot fill, because each entry follows a release and it is
emptied first. The response
queue holds 4 packets and the output register a fifth. Engine packets never
take the last free place, so a command can always be accepted, and after
each command response a waiting engine packet goes first. A DONE is claimed
then but reads its context for several cycles, and a command response that
is ready in that time goes ahead of it.

ERROR packets carry a memory identifier, an error kind and an address. The
identifiers are those of the wrappers (0 to 3 map banks, 4 context, 5 and 6
journal, 7 and 8 node words). The kinds and the address field are given
below.

====  ===================  ===============================================================
Kind  Error                Address field [15:0]
====  ===================  ===============================================================
1     uncorrectable word   queue ID for a map entry, node for a node word, slot for the
                           context
2     journal overflow     0
3     journal fatal        row address within the journal macro
====  ===================  ===============================================================

A journal fatal error names journal1 (6) when only its half of the row
failed, and journal0 (5) otherwise. An overflow is reported with
identifier 5. The journal fatal ERROR packet has a second beat that holds the mask
of slots with link writes outstanding at the error, slot s in bit s. Only
the first fatal error is reported. Uncorrectable errors share one waiting
ERROR packet, and an error that finds it occupied is counted and flagged but
sends no packet, so a bad map entry that is looked up in every cycle cannot
flood the stream. Protocol errors are counted and flagged only.

6 Error handling
================

Every memory read is decoded. A single-bit error is corrected in the data
that is used, counted, and left in the macro until the row is next written.
The engine never acts on the fields of a word with an uncorrectable error.
The table gives the action for each error.

==========================  ===========================================================  ===========================
Error                       Action                                                       Report
==========================  ===========================================================  ===========================
map entry uncorrectable     lookup answered with ``map_rsp_error``, MIGRATE refused      counter, flag 0, ERROR
node word uncorrectable     increment or decrement skipped, NODE_READ answered           counter, flag 0, ERROR
                            UNCORRECTABLE, a migration proceeds
context uncorrectable       SLOT_READ and DONE carry zero fields except the slot         counter, flag 0, ERROR

journal row uncorrectable   the journal stops, every release stops, and cells lost       counter, flags 0 and 2,
                            later are not reported as overflow                           two-beat ERROR
journal overflow            the redirected cells of a cycle without room are lost and    flag 1, ERROR
                            skipped by the hold tail
unexpected lane event       ignored. FROZEN, FROZEN_EMPTY and MARKER are not counted     counter, flag 3
                            while PURGED is outstanding
lane event during BIST      ignored, ENQUEUE answered with no redirect. PURGED is        flag 4
                            taken
==========================  ===========================================================  ===========================

A journal row with an uncorrectable error has lost its slot numbers, so the
engine cannot tell which migrations are incomplete. It stops every release,
reports the slots that had records outstanding, and waits for a core reset.
A flipped slot field could otherwise release a healthy migration early.

7 Test
======

7.1 Scan
--------

Every flip-flop is a scan flop (``SDFHx*``) on one of 16 chains, except the
flops listed below. The chains are stitched in placement order after global
placement and are balanced to within 1% of their length. A ``DLLx1`` lockup
latch is inserted wherever a chain passes from flops of the ``clk`` tree to
the TAP data registers behind ``clock_mux``. In scan mode ``clock_mux`` clocks
those registers from ``clk``, so every chain shifts on the core clock pin at
100 MHz. The RTL instantiates ``ICGx1`` behind ``clock_gate``, with the SE
pin on ``scan_en``, and the flow uses ``ICGx2`` and larger.

The flops that stay out of the chains are the following, 30 in all.

==================================  =====  ==========================================================
Flops                               Count  Reason
==================================  =====  ==========================================================
``reset_sync`` stages               3      scan mode bypasses them, and two have an asynchronous
                                           reset
``sync_2ff`` stages (run, done)     4      synchronizer stages, which must not be loaded by shift
TAP controller state                4      asynchronous ``jtag_trst_n`` reset, held in reset in shift
TAP instruction register            8      asynchronous ``jtag_trst_n`` reset (shift and update
                                           stages)
MBIST_CTRL update register          10     asynchronous ``jtag_trst_n`` reset, so power-up and TRST
                                           never start BIST
``jtag_tdo`` output flop            1      clocked on the falling edge of ``tck``
==================================  =====  ==========================================================

On the first placement the chains hold 9,502 scan flops, 9,376 of the
``clk`` tree and 126 TAP data registers behind ``clock_mux``. The 16 chains
are 593 or 594 flops long, a spread of 0.17%, and need one lockup latch,
where the TAP data registers meet the ``clk`` flops. Every chain starts and
ends at the scan pins in the north-west, so the eastern chains cross the
macro row and back. ``scripts/scan_shift_sim.py`` checks the chain file
against the netlist and shifts every chain in simulation.

7.2 Memory BIST
---------------

One March C- sequencer, ``mbist_ctrl``, drives all nine collars at once with
one broadcast command (row, data, write, enable, active). Each collar
re-registers the command next to its macro, so the broadcast has a full
cycle to cross the die, and switches the macro pins between the engine and
BIST directly in front of the macro. It compares the read word in 16-bit
groups, registers the result, and records fail and the first failing row. A
read's result is recorded 5 cycles after its command leaves the sequencer.
The 64-row context macro ignores commands for rows 64 and above, so it sees
the same sequence over its own rows. The elements, the backgrounds and the
cycle count of a run are given in section 9.5 of the interface.

The sequencer runs through the states below.

=======  ==================================================================
State    Function
=======  ==================================================================
IDLE     waits for a synchronized rising edge of run
LEAD     ``bist_active`` is 1 and the engine's macro accesses in flight
         complete. The engine issues no macro access from the 5th cycle.
         A lookup accepted before ``map_req_ready`` falls reads its bank
         before the collars take it and is answered as usual.
MARCH    March C- on every macro
DRAIN    the collars stay active until the last compare is recorded
TAIL     the collars hand the macros back before ``bist_active`` falls
=======  ==================================================================

``bist_init_request`` pulses once at the end of TAIL, also after a stop, and
the map and node tables are then initialised again. A request is refused and changes nothing
unless no slot is open, the initialisation is done, no command is executing,
and no DONE, NODE_DRAINED or node update of a finished migration is
waiting. The collar results are cleared when a run starts. A core reset
leaves them, for the reason given in section 8.

7.3 TAP
-------

The TAP follows IEEE Standard for Test Access Port and Boundary-Scan
Architecture (IEEE 1149.1), clause 6 for the controller and clause 7 for the
instruction register. Its instructions, codes, registers and a test session
are given in section 9 of the interface. There is no boundary register, so
EXTEST and SAMPLE/PRELOAD are not provided. The controller, the instruction
register, the MBIST_CTRL update register and ``jtag_tdo`` are clocked by
``jtag_tck`` and reset by ``jtag_trst_n``. The shift stages of the data
registers are in ``tap_regs``, clocked through ``clock_mux``.

Only the run bit of MBIST_CTRL crosses into the ``clk`` domain, through
``sync_2ff``. The mask never enters the ``clk`` domain. Every macro is tested
in each run, because the collars share one command, and the mask only
selects which results the TAP reports. The BIST results are held in the
``clk`` domain and are captured in the ``tck`` domain only after the done
flag has passed a second ``sync_2ff``, so a capture never takes a result in
change.

8 Clocks, modes and resets
==========================

8.1 Clocks
----------

The block has two clocks, which are asynchronous in the functional and BIST
modes.

=========  ============  =============  ===========================================
Clock      Port          Period         Domain
=========  ============  =============  ===========================================
``clk``    ``clk``       1.0 ns         engine, memories, BIST sequencer and collars
                         (10 ns shift)
``tck``    ``jtag_tck``  20 ns          TAP controller, instruction and data registers
=========  ============  =============  ===========================================

8.2 Modes
---------

Timing is closed in three modes, each with its own constraints. The table
gives the clocks and the pins that case analysis holds constant.

=========  ==========================  =========================================================
Mode       Clocks                      Held constant
=========  ==========================  =========================================================
func       clk 1.0 ns, tck 20 ns       ``scan_en`` = 0, ``scan_mode`` = 0
shift      clk 10 ns, tck 20 ns        ``scan_mode`` = 1, ``jtag_trst_n`` = 0
bist       clk 1.0 ns, tck 20 ns       ``scan_en`` = 0, ``scan_mode`` = 0, ``scan_in`` = 0,
                                       the nine collar ``active`` registers = 1
=========  ==========================  =========================================================

In shift mode ``scan_en`` is left free and timed as a 100 MHz input, setup
and hold, to every scan flop and to the SE pin of every clock gate. Holding it
at 1 would leave the scan-enable network untimed, as it is constant in both
other modes. The capture cycle of a scan test runs at the shift clock and is
covered by the same constraints. In the functional and BIST modes the scan
ports carry no data and their paths are cut.

The flow closes the three modes with one set of constraints, the functional
one with ``scan_en`` and ``scan_in`` left free, so that the shift paths get
hold repair. There the scan ports take a multicycle of 10 for setup and 9
for hold, which gives them the 100 MHz shift period on the 1 GHz clock. The
exception stands only in the flow. Sign-off times the same paths in the
shift mode at 10 ns without it, and cuts them in the functional mode. The
paths into the TAP data registers are seen on ``clk`` only with
``scan_mode`` at 1, so the flow repairs their hold after the clock tree with
the shift mode's case values applied.

8.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``jtag_trst_n`` the TAP. Each can be
asserted alone. The table gives what each reset does.

======================  ===============================================================================
Reset                   Effect
======================  ===============================================================================
``rst_n`` alone         frees every slot, empties the journal and the notice queue, and clears the
                        counters and every flag. ``marker_base`` returns to its reset value. A running
                        BIST stops and done is cleared, while the results are kept. Link writes not yet accepted are
                        dropped. After release the map and node tables are initialised and PURGE is
                        sent. The TAP state, the instruction and MBIST_CTRL are unchanged, and BIST
                        does not start again until the run bit falls and rises.
``jtag_trst_n`` alone   sets the TAP controller to Test-Logic-Reset, selects IDCODE and clears
                        MBIST_CTRL. A running BIST sees run fall 2 to 3 ``clk`` cycles later and
                        hands the macros back 2 cycles after that. The map and node tables are then
                        initialised as after BIST. Otherwise the engine is not affected.
both                    the effects of each. They can be released in either order.
======================  ===============================================================================

No port accepts a transfer while the logic behind it is in reset or
initialising. ``cfg_in_ready`` and ``map_req_ready`` are 0, ``rdr_valid``,
``lnk_valid`` and ``cfg_out_valid`` are 0, and lane events are ignored.

``rst_n`` clears the two synchronizer stages of ``reset_sync`` at once. A
third stage, without the asynchronous clear, passes them to ``core_rst_n`` on
the next ``clk`` edge, so every engine flop sees the reset fall on one
``clk`` edge, on a timed path, and no port register is left partly cleared.
The engine is cleared on the second ``clk`` edge after ``rst_n`` falls, and
its ports go from their last word to idle on that edge. A transfer completed
on either of these two edges is discarded by the reset, as is every transfer
in flight.

The minimum reset lengths are derived as follows. ``core_rst_n`` falls on
the first ``clk`` edge after ``rst_n`` falls and rises on the third edge
after the pin rises. Every engine flop is a scan flop with a
synchronous reset and needs one ``clk`` edge with ``core_rst_n`` low. The
longest chain that the reset must clear in the ``clk`` domain is two edges.
At the first edge the collars drop their active bit and the engine's macro
input flops, the port valid flops and the sequencers are cleared, and at the
second edge the macros see the cleared engine inputs again. A macro read in
flight lands in a wrapper register that the cleared read-pending flop no
longer loads. The per-slot data registers behind clock gates need no reset,
because their slot states are cleared. ``reset_sync`` holds ``core_rst_n``
low for two edges after the pin rises, so the logic is cleared by any pulse
that resets the ``reset_sync`` flops. The minimum is set at 8 ``clk``
cycles, four times the two edges, to allow for the pin's asynchronous timing
against the clock tree, for the skew between the reset and clock trees, and
for the edge that the third stage adds at each end.
If ``rst_n`` rises in cycle c, the first event accepted is in cycle c+3.

A core reset clears the BIST done flag in the ``clk`` domain, but its copy
in the ``tck`` domain falls only two to three TCK cycles later. The results
and the refused flag are therefore not cleared by a core reset, so a capture
of MBIST_STATUS in that window returns the last request's results and never a
false pass. They are cleared when the next run starts.

``jtag_trst_n`` resets its flops asynchronously, so its minimum is set by the
cells' recovery and removal times and their minimum pulse width, which are
far below a nanosecond. The minimum is one TCK period, 20 ns, so that a
reset asserted while ``jtag_tck`` runs spans a full TCK cycle. TRST is
released with TMS high, so the controller stays in Test-Logic-Reset whatever
the first edge after release does, and no synchronizer is needed on its
release. The stop of BIST needs no longer pulse, because the run bit stays 0
after TRST rises and reaches the ``clk`` domain through ``sync_2ff``.

9 Floorplan and clocking
========================

9.1 Die size
------------

The die is a 2:1 rectangle with its long edges north and south, sized for
52% starting utilization (cells and macros over the core area). The macro
area follows from the LEF sizes in the table.

=====================  ===============  ====  ===========
Macro                  Size (um)        Qty   Area (um2)
=====================  ===============  ====  ===========
``fakeram_256x128``    16.72 x 84.0     4     5,617.9
``fakeram7_64x256``    33.25 x 46.8     1     1,556.1
``fakeram_256x64``     16.72 x 42.0     2     1,404.5
``fakeram7_256x34``    8.93 x 42.0      2     750.1
total                                   9     9,328.6
=====================  ===============  ====  ===========

The plan estimated 6,300 um2 of cells (6,000 scan flops and 44,000 other
cells), which with the macros gives 15,629 / 0.52 = 30,056 um2 of core, about
245 x 122 um. The floorplan script (``flow/floorplan.py``) recomputes the size
from each synthesis. The first synthesis at 32 slots gives the areas below.

===================================  ===========
Item                                 Area (um2)
===================================  ===========
standard cells (9,537 flops)         7,983.6
growth of the flops to scan flops    693.1
tap cells                            185.7
macros                               9,328.6
total                                18,191.0
===================================  ===========

At 52% the core needs 18,191 / 0.52 = 34,983 um2, which at 2:1 is
264.5 x 132.3 um. With the core snapped to the site grid and a margin of four
rows (1.08 um) on every side, the die is 268.92 x 134.46 um (2.000:1) and the
core 266.76 x 132.30 um, a starting utilization of 51.4%.

9.2 Macro row
-------------

Every fakeram has its signal pins on its west edge, on M4. Orientation N
keeps them west and FN (mirrored about the vertical axis) puts them east, so
two macros can face one channel of 12 um, which also holds their hold
buffers. Every other macro edge keeps a 2 um halo. The macros stand against
the north edge, away from the pin edge, in the order of their consumers
below them, and are packed from the north-east corner westward. The table
derives the row from the LEF widths, west to east, with the positions of the
first floorplan.

===============  ==================================================  ==================  ================
Column           Content                                             Width (um)          x (um)
===============  ==================================================  ==================  ================
macro-free       hazard filter, freeze unit, TAP and BIST sequencer  86.96               1.08 to 88.04
journal          two ``fakeram_256x64`` stacked (84 um high), N,     2 + 16.72 + 12      88.04 to 118.76
                 pins west toward the splice unit
map              four ``fakeram_256x128``, FN and N pairs, each      4 x 16.72 + 2 x 12  118.76 to 213.64
                 pair facing its own channel, pairs back to back     + 2 x 2
context channel  pins of the context macro                           20.95               213.64 to 234.59
context, nodes   ``fakeram7_64x256`` (N) in the corner, the two      33.25               234.59 to 267.84
                 ``fakeram7_256x34`` below it (FN and N) facing one
                 channel between them
===============  ==================================================  ==================  ================

The row is 2 + 16.72 + 12 + 94.88 + 20.95 + 33.25 = 179.80 um wide, and
leaves 86.96 um of macro-free columns in the west, above the 15% of the core
width that the floorplan script requires. The context channel is widened
from 12 um by the context macro's pin density (523 pins on 46.8 um) over that
of a map pair (2 x 269 pins on 84 um), a ratio of 1.745. The map and journal
macros are 84 um high and end 49.1 um above the core's south edge. The
context macro and the node macros below it are 88.8 um high together. No
macro comes within a quarter of the core height of the south edge, so the
units that use the macros sit in the band below them. Map lookups and splice
writes cross the block through registered stages. The channels carry soft
placement blockages so that the placer does not fill them.

Each macro is then moved from its position in the table by whole sites and
rows to suit its pins, which are M4 squares 24 nm high, half the M4 pitch.
It is moved west until no M5 track crosses a pin, which leaves the router a
plain M4 exit, and until the core's M5 strap pairs stand at least 0.5 um
clear of the pin column. It is then moved south, by at most seven rows,
until every pin centre lies on an M4 track, because off the track centre
the router joined the pins with jogs that broke the M4 rules. The moves
take 5.2 um from the macro-free columns (95.0 to 89.8 um). The floorplan check tests both
conditions on the placed database.

9.3 Pins
--------

All wide interfaces and ``clk`` sit on the south edge in the queue manager's
pin order, west to east. Scan and TAP pins sit on the north edge over the
macro-free western columns, where the chains start and end. Every pin is on
M5 on the 48 nm track grid. Each interface is spread over the columns of its
consumers at a pitch between 0.288 um (6 tracks) and 1.008 um (21 tracks).
The table gives the pins of each interface and the pitch of the first
floorplan.

=======================  ======  ======  ============  ================
Interface                Edge    Pins    Pitch (um)    x (um)
=======================  ======  ======  ============  ================
event lanes ``ev_*``     south   132     0.459         1.3 to 61.4
redirects ``rdr_*``      south   56      0.470         61.9 to 87.8
link ports ``lnk_*``     south   80      0.346         90.2 to 117.6
``clk``                  south   1                     118.3
map lookup ``map_*``     south   26      1.008         153.6 to 178.8
configuration ``cfg_*``  south   134     0.330         222.7 to 266.7
``rst_n``                south   1                     267.4
south edge total                 430
scan ``scan_*``          north   34      1.008         10.3 to 43.6
TAP ``jtag_*``           north   5       1.008         68.4 to 72.4
north edge total                 39
=======================  ======  ======  ============  ================

The south edge holds 430 pins on a 266.8 um core edge, an average of 0.62 um
a pin. The densest group, the configuration stream under the context column,
is at 0.330 um, about 7 M5 tracks a pin.

9.4 Clocking
------------

``clk`` enters on the south edge between the link ports and the map port,
at the boundary of the journal and map columns. Its tree drives the engine, the wrappers and the
BIST logic. ``jtag_tck`` enters on the north edge and clocks the TAP in the
north-west corner. ``clock_mux`` selects ``clk`` for the TAP data registers
in scan mode. The clock gates are ICG cells in the hazard filter, the freeze
unit and the splice unit, one per slot for each group of per-slot data
registers (queue ID, first held cell, tails, last linked cell).

The ``clk`` tree must keep the skew over register clock pins within 50 ps
at SS, hold no more than 1,000 buffers and inverters, and draw less clock
power than release 1.0's tree, with the clock slew at every register within
the 60 ps limit of sign-off.

The tree builder is given the 6,782 ungated registers alone, with its own
clustering and without dummy loads. The clock gates and the macros are
taken off the clock before it and hung on its tree afterwards.

* Each gate drives its 12 to 18 flops through one ``BUFx8`` leaf buffer at
  their centre. Driven by the gate itself, those flops saw
  clock slews up to 107 ps at TT in a trial, against the 60 ps limit.
* Where a gate's flops spread over more than 30 um around their bounding
  box (half perimeter), they are split at the median of the longer side
  between two leaf buffers, each at the centre of its half. Flops of
  neighbouring slots lie interleaved, and in run r20 one leaf with 18 flops
  over 43 um reached 72.6 ps of clock slew at TT once routed.
* Gates within 20 um share a ``BUFx8`` driver, up to four to a driver.
* Each macro gets a ``BUFx12f`` just outside its edge beside its clock pin.
* Each driver hangs on a copy of a tree buffer, placed beside it and fed
  from the same net, so that the new wire stays off the tree's own nets.
  The copy is chosen on the path from the driver's nearest leaf to the root
  by measured arrival: the gates' flops at the registers' mean, the macros
  30 ps ahead of it.
* Every tree buffer and gate above the leaves is then sized one step at a
  time, level by level from the root, towards the registers' mean, and the
  copies are chosen again.
* The feed and pin nets of every macro buffer are routed at twice the
  minimum spacing, because the macros' clock pins lie at their north ends,
  up to about 145 um of wire from their tap copies in r16, and those wires
  run beside the channels' signal wires.

The macros are clocked early on purpose. They ask 50 ps of hold at every
input, and their output paths gain the 30 ps, while their input paths had
over 140 ps of setup to give in the trials. ``flow/post_cts.tcl`` holds
these steps, and the record of run r15 gives the trials that chose them.

The chip places the block once per pipe and balances its own tree to the
block's insertion delay at ``clk``. ``flow/clock_report.tcl`` measures it on
the final database with the extracted wires, one corner per session and
without derates. The table gives the figures of run r21, from the clock
edge at the pin through the SDC's ``BUFx4`` driving cell.

=======  ======  ===========================  ===========================  ============  ==============
Clock    Corner  Registers min/mean/max (ps)  Macros min/mean/max (ps)     Skew (ps)     Port regs skew
=======  ======  ===========================  ===========================  ============  ==============
clk      SS      256.6 / 285.3 / 313.8        225.1 / 249.3 / 259.7        57.3          32.4
clk      FF      146.7 / 168.9 / 201.5        135.8 / 154.3 / 165.3        54.8          45.7
tck      SS      233.3 / 264.6 / 283.0                                     49.7          38.2
tck      FF      133.6 / 158.4 / 172.0                                     38.4          31.1
=======  ======  ===========================  ===========================  ============  ==============

The skew of run r21 misses the 50 ps above, at SS and at FF, while run r18
kept 41.1 ps at SS. An arrival listing of r21's final database at SS puts
the 413 registers of one tree branch (``clknet_5_30_0_clk``) 20 ps before
the registers' mean, and the freeze unit's open-slot gates, whose leaves
were split, up to 28 ps after it. The tap of each group of gates is chosen
among the levels of one path, and in r21's tree stage the last tap search
left one group's mean 25.5 ps from the registers' mean. The clock slew at
the registers is within the 60 ps limit of sign-off, at 40.5 ps at TT
(run r21).

The ``clk`` tree is 4 to 7 cells deep and holds 755 buffers and no dummy
load for 9,783 register and 9 macro clock pins, 281 of them below the 192
clock gates, one or two to a gate. Release 1.0's tree builder gave the
gates a tree of their own and each gate a small tree below it, with 1,038
buffers, 487 dummy loads and 90.0 ps of skew at SS (run r14). The clock
network takes 5.3% of the power at SS and 6.1% at FF with every input
toggling at 0.2 of the clock rate, against 7.0% and 8.0% in r14, and 6.34
of 75.41 mW at the bench workload in sign-off (run r21).

Every macro is clocked ahead of the registers' mean at both corners, by
26 to 60 ps at SS and 4 to 33 ps at FF (run r21). Map macros 2 and 3 are the latest,
because they share one tap copy whose net runs 119 um up the channel between
them. At the minimum spacing that net took 18.3 fF of coupling from the
channel's signal wires, which the tree stage's estimate does not see, and
those macros came out 18 ps after the registers' mean at FF (run r16). At
double spacing they are 1.2 ps ahead of it (run r18).

9.5 Power grid and IR drop
--------------------------

The grid has M1 and M2 rails, straps on M5 and M6 every 2.7 um, M7 straps
every 5.4 um and a wide mesh on M8 and M9 every 10.8 um (M9 straps 3.2 um
wide). The mesh is uniform because the logic under the event pins draws as
much as the macro row at the full event rate. Signals route on M1 to M7. The grid is fed
from bumps on a 50 um grid, VDD and VSS in a checkerboard. On the first die
that is 6 columns by 3 rows, 9 bumps of each supply, and each bump is
modelled as its 16 um pad on the M9 straps rather than as one point.

The requirement is a static drop of at most 3% per rail at 1.25 times the
power of the heavier of two workloads: the full event rate with every slot
open, and BIST on all nine macros at once. Static drop is proportional to
current, so the limit at the workload's own power is 3% / 1.25 = 2.4%. The
block is flat and has the whole budget. At the nominal 0.7 V that is 16.8 mV
per rail.

The macros draw 29 mW at 1.0 GHz (4 x 4.0 + 5.0 + 2 x 2.5 + 2 x 1.5) in a
row of 179.8 um by 84 um to 89 um, about 15,300 um2 or 1.9 W/mm2. BIST
runs all nine every cycle, so the BIST workload carries the whole 29 mW in
the macro row. IR is checked first on the placed database for both
workloads.

10 Sizes and margins
====================

10.1 Verdict latency
--------------------

The queue manager holds its tail update for 5 cycles after an enqueue event.
The verdict leaves 4 cycles after the event enters, port registers included
(section 3.1), so one cycle is left as margin. The four stages need no more
because the slot table compare is one stage and the notice grant sits in the
freeze stage that forms the verdict.

10.2 Journal depth
------------------

The journal holds 512 rows, each with the one or two records of one cycle,
and a staging row. A row enters in every cycle with a record, so rows enter
at no more than one a cycle and records at no more than two. While rows
arrive in every cycle the journal gives out about one row a cycle (section
3.4), which keeps both ports busy when the rows are full. The backlog of
full rows therefore grows by one record for each low port-cycle and by
nothing else. The interface bounds the ready-low time at 960 port-cycles
while a slot is open, which gives at most 960 records, 480 rows.

A splice write takes a port-cycle ahead of the journal. Its cell entered no
row, but one splice write can wait for every slot, 32 at most, and about 10
records are in flight between the freeze stage and the journal. The sum is
about 1,002 records against the 1,050 that the path holds (1,024 in the
macros, 2 in the staging register, 16 in the output buffer, 2 in the
process register, 4 in the write queue and 2 in the port registers), which
leaves about 48 records.

With one record a cycle each row holds one record, and each splice write
costs a whole row. The 960 port-cycles then give at most 480 rows and the
splice writes 32, which is 512 rows against the 513 row places and 24
buffered records, a margin of about 24 records. The journal gives out about
one record a cycle then, so a ready port can go without a write while rows
wait, but the backlog does not grow.

10.3 Migration cycles
---------------------

The engine spends at most 16 cycles of its own on a migration. The count is
the open sequence, the release sequence and the fixed pipeline cycles of the
freeze and drain units. It excludes the wait for the marker, for link writes,
for the notice port while other slots hold it, and for the map sequencer
while it finishes another operation. The scheduler may look up the migrating
queue's bank in every cycle, because each engine bank cycle is taken by
dropping ``map_req_ready`` one cycle ahead. The table gives the segments.

=======  ====================================================  ====================  ======
Part     From                                                  To                    Cycles
=======  ====================================================  ====================  ======
open     MIGRATE accepted                                      ``open_valid``        6
fixed    ``open_valid``                                        FREEZE on the pins    3
fixed    MARKER, FROZEN_EMPTY or last link acceptance on the   release request       3
         pins, whichever is later
release  release request                                       release done          3
fixed    release done                                          RESUME on the pins    1
total                                                                                16
=======  ====================================================  ====================  ======

The open sequence takes the cycles below, counted from the cycle a in which
the MIGRATE beat is accepted.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
a      MIGRATE in the port register, map command recognised
a+1    purge, BIST, free slot and node queue checked, map sequencer started
a+2    ``map_req_ready`` low, read loaded into the bank input flops
a+3    macro read
a+4    wrapper output register
a+5    entry selected, decoded and registered with the row
a+6    entry checked, write loaded, ``open_valid``, context write and node
       increment issued
=====  ==========================================================================

The release sequence takes the cycles below, counted from the cycle v in
which the release request is accepted.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
v      request accepted, map sequencer started, node decrement queued
v+1    ``map_req_ready`` low, read loaded into the bank input flops
v+2    macro read
v+3    wrapper output register, release done
v+4    row merged with (B, not migrating), write loaded (not counted)
=====  ==========================================================================

The total is 16, the limit, with no margin, and every migration reports 16
in its DONE packet because both sequences are fixed. ``open_valid`` leaves
the map unit from its check logic in cycle a+6, and the freeze unit
registers it before use, because the path crosses the block from the map
columns to the event columns. That register costs the one cycle that the
plan kept as margin. The cycle can be regained only by raising
``open_valid`` from flip-flops one cycle earlier in the map unit. Release
done still feeds the notice port register directly across the block, and
that path has no cycle to give if it misses timing after placement. The
bench measures the figure from the DONE packets as
``bench_migration_cycles``.

10.4 Map port load
------------------

The scheduler that owns the map lookup port sits across the pipe, so its
first register is farther away than that of a neighbour at the block edge.
The port is constrained with 10 fF instead of the 4 fF used elsewhere. With
the kit's signal wire at 0.173 fF/um and a receiving ``BUFx4`` input of
0.51 fF, 10 fF stands for about 55 um of route to the first repeater across
the pipe, against about 20 um for 4 fF.

10.5 Macro timing
-----------------

A macro read leaves its output 218 ps after the clock edge at the typical
corner, and the wrapper's output register takes it at the next edge, so the
read has a full cycle for 218 ps and the wire out of the channel. Every macro
input comes straight from flip-flops of its user. The 50 ps setup and hold of
the macro inputs are met with the hold buffers in the channels. These figures
are estimates (section 1.2).

The SEC-DED decoders take 438 ps (16+6) to 492 ps (57+7) at the slow corner
in a trial mapping without sizing or wires, about half a cycle, and the
encoders 154 ps to 281 ps. Every decoder therefore sits between registers,
and none follows a macro output or a wrapper register with more logic in the
same cycle.

10.6 Cell count
---------------

The plan estimated 50,000 cells at 64 slots, of which 6,000 scan flops. The
design is about 66,000 cells at 32 slots and 95,000 at 64, macros included.
The table gives the measured counts.

=====  ==============================================  ========  ============  ====
SLOTS  Netlist                                         Cells     Flip-flops    Run
=====  ==============================================  ========  ============  ====
64     first synthesis, no scan                        95,399    about 13,500  r01
32     first synthesis, no scan                        63,631    about 9,500   r01
32     synthesis of the frozen RTL, sign-off's count   66,446    about 9,900   r12
=====  ==============================================  ========  ============  ====

The estimate was low for three reasons. Each slot holds far more state than
the plan counted, because it keeps the queue, both nodes, the holding chain's
head and tail, the marker and its owed splice and release writes in its own
registers (section 3.4), so the freeze and splice units alone hold about
8,000 flops at 64 slots. The hazard filter compares four lanes against every
slot in one cycle, and ASAP7's cells map those comparators and the slot
multiplexers into many two- and three-input gates. A mapping through ABC
saved only 3% at 64 slots (r01), so the size is the design's, not the
mapping's. ``SLOTS`` is therefore 32, the lowest accepted value and the one
nearest the estimate. The count is reported against 50,000 at each synthesis,
and the locked ceiling of 100,000 guards against runaway growth.

10.7 Repair margins
-------------------

The flow repairs timing and electrical limits against estimated wires, and
the routed design is judged with extracted ones. The repair therefore aims
past each limit by the change seen between the two in earlier runs. The ECO
on the routed database times with the functional SDC and the extracted wires
in both corners, as sign-off does, and needs only a small margin. It reads
the wires ahead of the SDC, because the SDC sets the port budgets from the
registers' mean clock arrival. The table gives the margins and the runs
that set them.

========================  ========  ====================================================
Margin                    Value     Reason
========================  ========  ====================================================
setup, flow               50 ps     r09 went from +48.6 ps at global route (estimated)
                                    to +2.1 ps routed and extracted
hold, flow                14 ps     r14 went from +9.9 ps after the tree to +3.4 ps
                                    after the ECO, at a macro input at FF, where 6 ps
                                    must remain (see below)
slew and capacitance      30%, 20%  r08, repaired to the limits themselves, had 276 pins
                                    over 0.32 ns routed; r09 had 12, all on one constant
                                    net group
setup, ECO                15 ps     extraction of the flow against sign-off's, on paths
                                    other than the worst
hold, ECO                 8 ps      6 ps for a parent's flat timing and 2 ps of room,
                                    by threshold-voltage swaps on the short paths, with
                                    hold buffers only for a miss
hold, shift paths         22 ps     after global routing, estimated: 10 ps for a parent's
                                    flat timing, which read hold inside a block 4 to 6 ps
                                    worse than the block alone, and 12 ps for the loss from
                                    estimate to extraction (r16 lost up to 8.3 ps from
                                    18 ps)
hold, macro inputs        32 ps     after global routing, estimated, where 50 ps of setup
                                    remain: 10 ps at FF after extraction, and r16's map
                                    macro inputs lost up to 19 ps from the estimate
========================  ========  ====================================================

Functional hold paths must keep 6 ps past zero at both corners after
extraction, and the macro inputs 10 ps at FF, because a parent that times the
block flat reads hold inside it 4 to 6 ps worse than the block alone. The flow
repairs to 14 ps and the ECO's threshold-voltage swaps aim at 8 ps. The macros
are clocked 30 ps ahead of the registers at SS (section 9.4) to give their
inputs that margin, and after global routing every macro input under 32 ps at
FF, estimated, takes a delay cell where its setup allows, because the macros'
long clock wires make their inputs' estimate the least sure. In run r18 the
functional paths kept +8.05 ps at FF and +16.2 ps at SS, and the macro inputs
+28.0 ps at FF. With the macros' clock nets at double spacing the macro
margin is wider than their inputs need.

A shift path ends at a scan input, a scan enable or a lockup latch, where a
delay cell costs no function and only shift runs, at 100 MHz. Those paths are
held 10 ps past zero at FF, so that the block keeps hold when a parent times
it flat or from its Liberty view. The scan item of the requirements names
shift hold at FF in the comparator region as a known risk, which is where
r12's worst shift paths lie. After global routing, with the router's wires
estimated, one ``BUFx2`` (RVT) is put in front of each input under 22 ps, for
up to three rounds, so that the detailed router routes the new nets with all
others. Each round's cells are legalized and their nets routed before the next
round reads the paths. In r14 the second round still saw the new nets without
wires and found nothing. The ECO counts the shift-path endpoints under 10 ps
on the extracted database and adds cells there only when a hold miss makes it
route again, because the incremental detailed route of the routed block
stopped with DRT-1231 on pins of untouched nets (r13). In run r14 this step
put 2,785 cells in front of shift-path endpoints, adding 203 um2, and after
extraction one scan input stayed under 10 ps, at +8.5 ps, against 238 in r12.
In run r15, with the new clock tree and the rounds routed, it put 1,442 cells
at 16 ps, and three scan inputs stayed under 10 ps, at +9.40 to +9.83 ps, so
the margin became 18 ps. In run r16 it put 3,503 cells at 18 ps, and two scan
inputs stayed under 10 ps, at +9.72 and +9.96 ps, so the margin is now 22 ps.
In run r18 it put 5,981 cells at 22 ps, and no shift-path endpoint was under
10 ps after extraction.
