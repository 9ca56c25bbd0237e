.. ===========================================================================
.. interface.rst : ports, packets and registers of the engine
.. ===========================================================================

=====================================
Queue-Migration Engine: Interface
=====================================

1 Overview
==========

The engine ``qme`` sits beside one pipe's queue manager and moves live
linked-list queues from an old scheduler node to a new one without drop or
reorder. This document gives every port, event, notice, packet and register
exactly enough to verify the engine from its pins. The migration protocol and
the internal pipeline are described in the specification. All signals are
active high unless their name ends in ``_n``. Every port except ``jtag_*`` is
in the ``clk`` domain and is sampled on the rising edge.

Cycle numbers in this document count rising edges of ``clk``. An input
"in cycle n" is the value on the pin just before the edge that ends cycle n.
An output "in cycle n" is the value on the pin during cycle n.

The following sizes apply throughout.

============================  =========  ===================================
Quantity                      Value      Note
============================  =========  ===================================
Open-migration slots (SLOTS)  32         slot numbers 0 to 31
Queue ID                      12 bits    4,096 queues
Scheduler node                9 bits     512 nodes
Cell pointer                  16 bits    0xFFFF is the null pointer
Marker cell of slot s         M(s)       ``marker_base`` + s
Reset value of marker_base    0xFF80     markers 0xFF80 to 0xFF9F
============================  =========  ===================================

Slot fields are 6 bits wide, as the 64 rows of the context memory allow.
With 32 slots their top bit is always 0.

2 Port list
===========

The ports below are listed in pin order along the south edge, west to east,
then the north edge. Lane, port and record fields are packed with lane or
port 0 in the least significant position (lane i of ``ev_queue`` is
``ev_queue[12*i+11:12*i]``).

===================  =====  ====  ===============================================
Port                 Dir    Bits  Function
===================  =====  ====  ===============================================
ev_valid             in     4     lane valid; lanes 0, 1 enqueue, lanes 2, 3 dequeue
ev_kind              in     16    event kind, 4 bits per lane (section 3)
ev_queue             in     48    queue ID, 12 bits per lane
ev_cell              in     64    cell pointer, 16 bits per lane
rdr_valid            out    2     verdict valid, one per enqueue lane
rdr_redirect         out    2     verdict: 1 = redirect into the holding chain
rdr_slot             out    12    slot of a redirect, 6 bits per lane
rdr_notice_valid     out    1     notice valid
rdr_notice_kind      out    2     notice kind (section 4)
rdr_notice_queue     out    12    queue ID of the notice
rdr_notice_pointer   out    16    cell pointer of the notice
rdr_notice_node      out    9     node of the notice
lnk_valid            out    2     link write valid, one per port
lnk_addr             out    32    link address (cell whose link is written), 16 per port
lnk_data             out    44    link word, 22 per port (section 5)
lnk_ready            in     2     link write accepted when valid and ready
clk                  in     1     core clock, 1.0 GHz
map_req_valid        in     1     lookup request valid
map_req_queue        in     12    queue ID to look up
map_req_ready        out    1     lookup request accepted when valid and ready
map_rsp_valid        out    1     lookup response valid
map_rsp_node         out    9     node of the queue
map_rsp_migrating    out    1     queue has an open migration
map_rsp_error        out    1     uncorrectable map entry; node and flag invalid
cfg_in_valid         in     1     command beat valid
cfg_in_data          in     64    command beat
cfg_in_last          in     1     last beat of a command
cfg_in_ready         out    1     beat accepted when valid and ready
cfg_out_valid        out    1     response beat valid
cfg_out_data         out    64    response beat
cfg_out_last         out    1     last beat of a response
cfg_out_ready        in     1     beat taken when valid and ready
rst_n                in     1     core reset, asynchronous assertion
scan_in              in     16    scan chain inputs (north edge)
scan_out             out    16    scan chain outputs
scan_en              in     1     scan shift enable
scan_mode            in     1     scan test mode
jtag_tck             in     1     test clock, 50 MHz
jtag_tms             in     1     TAP mode select
jtag_tdi             in     1     TAP data in
jtag_tdo             out    1     TAP data out, changes on the falling edge of tck
jtag_trst_n          in     1     TAP reset, asynchronous
===================  =====  ====  ===============================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0 and
``scan_in`` is ignored. ``scan_out`` carries no function outside scan test.

3 Event lanes
=============

3.1 Events
----------

Each lane carries at most one event a cycle. The engine never backpressures
the lanes, so all four lanes can be valid in every cycle. The kinds below are
defined. Within one cycle lane 0 is older than lane 1 and lane 2 is older than
lane 3.

=====  ============  ======  ====================================================
Kind   Name          Lanes   Meaning
=====  ============  ======  ====================================================
0x1    ENQUEUE       0, 1    ``cell`` is enqueued to ``queue``
0x2    DEQUEUE       2, 3    ``cell`` left ``queue`` at its node
0x3    MARKER        2, 3    marker ``cell`` = M(s) left ``queue``
0x4    FROZEN        2, 3    ``queue`` is frozen; ``cell`` is its tail after the marker was inserted
0x5    FROZEN_EMPTY  2, 3    ``queue`` was empty when frozen; no marker was inserted
0x6    PURGED        2, 3    the queue manager has completed a PURGE
=====  ============  ======  ====================================================

A kind not in the table, a kind on a lane that does not carry it, and an
event that the engine does not expect in its current state (table in 3.3) are
ignored. Each such event increments the protocol error counter and sets the
sticky protocol error flag (section 6.4).

3.2 Verdicts
------------

Every ENQUEUE on lane i in cycle n gets exactly one verdict on ``rdr_*[i]`` in
cycle n+4. ``rdr_valid[i]`` is 1 only in that cycle. ``rdr_redirect[i]`` = 1
means that the cell belongs to the holding chain of slot ``rdr_slot[i]``. The
queue manager must then leave the queue's tail unchanged and must not write a
link for the cell. ``rdr_redirect[i]`` = 0 means that the queue manager links
the cell as usual. ``rdr_slot[i]`` is 0 when ``rdr_redirect[i]`` is 0.

A verdict word is the set of ``rdr_*`` outputs in one cycle. It can carry one
notice besides the two verdicts. The notice applies before the verdicts of
its word: after FREEZE(Q) in a word, the verdicts of Q in that word are
already redirects, and after HANDOFF(Q), they are not.

3.3 Expected events
-------------------

The engine expects, for each open slot, the events below in this order. The
queue manager must report FROZEN or FROZEN_EMPTY for a queue no earlier than
the cycle after the FREEZE notice, and FROZEN before the MARKER of that
migration. Both may be in one cycle if FROZEN is on lane 2 and MARKER on lane
3.

=================  =============================================  ================================
Slot state         Event accepted                                 Result
=================  =============================================  ================================
frozen             FROZEN(Q, T) on a dequeue lane                 splice write of link[T] when T is not M(s) and a cell is held
frozen             FROZEN_EMPTY(Q) on a dequeue lane              HANDOFF(Q) queued
tail known         MARKER(Q, M(s)) on a dequeue lane              HANDOFF(Q) queued
=================  =============================================  ================================

DEQUEUE events are counted and otherwise ignored. PURGED is expected only
after a PURGE notice (section 4.3).

4 Notices
=========

4.1 Kinds
---------

At most one notice is sent a cycle, on ``rdr_notice_*``. Notices of one queue
leave in the order in which the engine raised them. The fields are given
in the table. ``rdr_notice_*`` fields other than ``valid`` are 0 in a cycle
without a notice.

======  =======  ===========================  ===========  =====
Kind    Name     pointer                      node         queue
======  =======  ===========================  ===========  =====
0       FREEZE   M(s)                         old node A   Q
1       HANDOFF  hold tail, or 0xFFFF         new node B   Q
2       RESUME   first held cell, or 0xFFFF   new node B   Q
3       PURGE    ``marker_base``              0            0
======  =======  ===========================  ===========  =====

PURGE carries ``marker_base`` as it stands when PURGE is sent, so a
SET_MARKER_BASE executed before the PURGE is included.

4.2 Migration sequence
----------------------

A migration of queue Q from node A to node B in slot s runs as follows.

1. The control plane sends MIGRATE(Q, B). The engine reads map[Q], checks it,
   sets its migrating flag, adds 1 to the open count of node A and acknowledges
   the command with the slot number.
2. The engine sends FREEZE(Q, M(s), A). From that verdict word on, every
   enqueue of Q is redirected to slot s. The engine links the redirected cells
   into a holding chain through the link ports.
3. The queue manager inserts M(s) directly behind Q's head cell and reports
   FROZEN(Q, T), where T is Q's tail. If Q was empty it inserts nothing and
   reports FROZEN_EMPTY(Q).
4. When T is not M(s), the engine writes link[T] = first held cell as soon as
   the first cell is held. When T is M(s), no such write is made.
5. The old node serves Q until M(s) is dequeued, which the queue manager
   reports as MARKER(Q, M(s)). Q parks there.
6. The engine sends HANDOFF(Q, P, B). From that verdict word on, enqueues of Q
   are not redirected. If P is not 0xFFFF, the queue manager takes P as Q's
   tail. If P is 0xFFFF, no cell was held and Q's tail is unchanged. When P
   is not 0xFFFF and Q has no head (Q was empty or its tail was M(s)), Q is
   still not empty: the next cell that is not redirected is linked at
   link[P]. The queue manager therefore tests Q for empty on its tail.
7. Once every link write of the slot has been accepted, the engine writes
   map[Q] = (B, not migrating), subtracts 1 from the open count of node A and
   sends RESUME(Q, P, B). P is the first held cell when Q was empty or its
   tail was M(s), and 0xFFFF otherwise. If P is not 0xFFFF the queue manager
   takes it as Q's head. The queue manager then serves Q at node B, and never
   reads link[M(s)].
8. The engine sends a DONE packet and frees slot s.

A lookup accepted in or after the cycle of FREEZE(Q) returns migrating = 1,
and one accepted in or after the cycle of RESUME(Q) returns node B with
migrating = 0.

4.3 Purge after a core reset
----------------------------

A core reset frees every slot, while the queue manager can still hold marker
cells in its lists and frozen queues. When the map and node tables have been
initialised after a core reset, the engine sends PURGE once. The queue manager
must then remove from its lists every marker cell that it inserted on a FREEZE notice, return every
frozen queue to service at its old node, and report PURGED on a dequeue lane.
Until PURGED is received, MIGRATE is refused with status NOT_READY. PURGED
is taken also while BIST runs.

The queue manager repairs a frozen queue from its own pointers and the
verdicts it received, and never follows a link that the engine wrote for a
migration open at the reset, because link writes still in the journal are
lost at the reset. Its list becomes the cells from the head up to the frozen
tail without the marker, then every cell whose verdict it received since
FREEZE, in verdict order. An ENQUEUE whose verdict did not come because the
engine was reset is taken as not redirected, and so is a verdict of no
redirect for a queue that the queue manager still holds frozen. FROZEN,
FROZEN_EMPTY and MARKER events that arrive while PURGED is outstanding are
ignored and are not counted as protocol errors.

After a core reset the control plane must rebuild the map from the queue
manager's own node of each queue, not from the DONE packets it received. A
DONE packet can be lost in the reset while its RESUME has already reached the
queue manager, so the map would otherwise send the queue back to its old
node while it is served at the new one.

5 Link-memory ports
===================

Each port writes one link word a cycle when ``lnk_valid`` and ``lnk_ready``
are both 1. ``lnk_addr``, ``lnk_data`` and ``lnk_valid`` stay unchanged while
``lnk_valid`` is 1 and ``lnk_ready`` is 0. Writes to different addresses can
complete in any order. The engine never has two writes to one address
outstanding.

The link word is a SEC-DED codeword of the next-cell pointer. Bits 15:0 hold
the pointer and bits 21:16 the six check bits, stored inverted as described
in 7.1.

The link-memory controller must keep ``lnk_ready`` low for at most 960
port-cycles in total, counting both ports, over any interval in which at least
one slot is open. The length of a single stall is not limited. The journal
holds 1,024 records and its output path 26 more, which covers this total at
two redirected enqueues a cycle with about 48 records to spare for splice
writes and the pipeline. If the journal still fills, the redirected cells of
each cycle without room are lost, at most one row before the journal is
full, the sticky journal overflow flag is set and an ERROR packet is sent.
A lost cell is still answered with redirect, and HANDOFF names the last held
cell that was kept, so every later cell of the queue stays on its list. Lost cells that find an overflow
ERROR packet still waiting send no other.

6 Configuration stream
======================

6.1 Framing
-----------

Commands arrive on ``cfg_in_*`` and responses leave on ``cfg_out_*``. A
command is one beat with ``cfg_in_last`` = 1. Beats of a longer command are
accepted and dropped up to the beat with ``last``, and a BAD_COMMAND packet is
sent. A one-beat command with an opcode not in 6.2 is answered with
BAD_COMMAND carrying that opcode. A beat holds the opcode in bits 63:56, a tag in bits 55:48 that the
response returns, and operands in bits 47:0. Operand bits not named are
ignored. Every packet from the engine has ``cfg_out_last`` = 1 on its final
beat; only the journal ERROR packet has two beats.

Commands are executed in order, and each gets exactly one response packet.
DONE, NODE_DRAINED and ERROR packets are sent by the engine on its own and can
come between responses.

6.2 Commands
------------

=======  ===============  ==============================  ==========================
Opcode   Command          Operands                        Response
=======  ===============  ==============================  ==========================
0x01     MIGRATE          [11:0] queue, [24:16] new node  MIGRATE_ACK
0x02     MAP_WRITE        [11:0] queue, [24:16] node      MAP_WRITE_ACK
0x03     MAP_READ         [11:0] queue                    MAP_DATA
0x04     NODE_READ        [8:0] node                      NODE_DATA
0x05     SLOT_READ        [5:0] slot                      SLOT_DATA
0x06     STATUS_READ      none                            STATUS
0x07     SET_MARKER_BASE  [15:0] base                     MARKER_BASE_ACK
0x08     CLEAR_ERRORS     none                            CLEAR_ACK
=======  ===============  ==============================  ==========================

6.3 Response packets
--------------------

Bits 47:40 of an acknowledgement hold a status code. The codes are given in
the table, and the packets in the table after it.

======  ===============  ====================================================
Code    Name             Meaning
======  ===============  ====================================================
0x00    OK               done
0x01    NO_SLOT          MIGRATE with every slot open
0x02    MIGRATING        the queue already has an open migration
0x03    UNCORRECTABLE    the map entry has an uncorrectable error
0x04    NOT_READY        MIGRATE before PURGED, or during initialisation
0x05    SAME_NODE        MIGRATE to the queue's own node
0x06    SLOTS_OPEN       SET_MARKER_BASE with a slot open
0x07    BAD_VALUE        marker_base + 31 would reach 0xFFFF
======  ===============  ====================================================

========  ================  ===================================================================
Type      Packet            Payload bits 47:0
========  ================  ===================================================================
0x81      MIGRATE_ACK       [47:40] status, [37:32] slot, [24:16] old node, [11:0] queue
0x82      MAP_WRITE_ACK     [47:40] status, [11:0] queue
0x83      MAP_DATA          [47:40] status, [31:26] slot, [25] migrating, [24:16] node, [11:0] queue
0x84      NODE_DATA         [47:40] status, [38:32] open count, [31:12] completed count, [8:0] node
0x85      SLOT_DATA         [47] open, [46:40] state, [37:32] slot, [24:16] new node, [11:0] queue
0x86      STATUS            [47:40] open slots, [39:32] corrected errors, [31:24] uncorrectable errors, [23:16] protocol errors, [7:0] sticky flags
0x87      MARKER_BASE_ACK   [47:40] status, [15:0] marker_base
0x88      CLEAR_ACK         [47:40] status
0x90      DONE              [47:40] engine cycles, [37:32] slot, [24:16] new node, [11:0] queue
0x91      NODE_DRAINED      [8:0] node
0xE0      ERROR             [47:44] memory, [43:40] error kind, [15:0] row or address
0xEF      BAD_COMMAND       [55:48] the opcode received
========  ================  ===================================================================

STATUS counts the slots open when it executes, so it includes the slot of
every earlier MIGRATE answered OK that has not been released. In SLOT_DATA,
[47] open is 1 exactly while [46:40] is not free, both taken in one cycle. SLOT_DATA of
a free slot carries zero node and queue, and errors of its context row are
not reported.

A DONE packet carries the MIGRATE command's tag. Its engine cycles field is
the number of sequencer cycles that the engine spent on the migration (open
plus release, section 4 of the specification), saturated at 255. NODE_DRAINED
is sent when the open count of a node returns to 0.

6.4 Error counters and flags
----------------------------

The counters saturate at 255 and CLEAR_ERRORS sets them to 0. The sticky
flags in STATUS bits 7:0 are listed below. CLEAR_ERRORS clears every flag
except journal fatal, which only a core reset clears.

=====  ==================  ==================================================
Bit    Flag                Set by
=====  ==================  ==================================================
0      uncorrectable       any uncorrectable error in a memory
1      journal overflow    a redirected cell that did not fit in the journal
2      journal fatal       an uncorrectable journal row; releases stop
3      protocol            an unexpected event (3.1)
4      bist lane           a lane event while BIST runs
5      purge pending       PURGED not yet received (not cleared by CLEAR_ERRORS)
=====  ==================  ==================================================

7 Memories
==========

7.1 Error code
--------------

Every memory word and the link word carry a Hsiao SEC-DED code. Each check
bit is the parity of a set of data bits, every column of the check matrix has
odd weight, and a syndrome of odd weight names the bit to correct. Before
storage, check bits 0 and 1 are inverted. Because this mask has even weight,
the all-zero and the all-one word both give a syndrome of even, non-zero
weight, and are reported as uncorrectable at every word width below.

===============  =======  =======  ==============================================
Memory           Data     Check    Word
===============  =======  =======  ==============================================
link word        16       6        next-cell pointer
map entry        26       6        [8:0] node, [9] migrating, [15:10] slot, rest 0
context          57       7        four codewords a row, one row a slot
journal row      57       7        two records (slot 6, cell 16) and their valid bits
node word        27       7        [6:0] open count, [26:7] completed count
===============  =======  =======  ==============================================

7.2 Layout
----------

The memories are laid out as follows. Each is behind its own wrapper
instance, whose name is used by test equipment and simulation models.

==========  ==================  ============================================================
Memory      Instances           Address of an item
==========  ==================  ============================================================
map         u_mem_map0 to 3     bank = queue[1:0], row = queue[11:4], entry = queue[3:2] in bits 32*entry+31:32*entry
context     u_mem_context       row = slot
journal     u_mem_journal0, 1   even journal rows in journal0, odd rows in journal1, row/2 within the macro
node words  u_mem_node0, 1      bank = node[0], row = node[8:1]
==========  ==================  ============================================================

7.3 Ordering on one address
---------------------------

One sequencer performs every read-modify-write of the map, and one every
update of the node words. A command that reads an entry after a write to it
returns the written value. A scheduler lookup and an engine write to the same
map entry in one cycle are ordered by the rule in 4.2. Link writes of one slot
never meet on one address.

A node word with an uncorrectable error is never updated. An increment,
decrement or NODE_READ that closely follows another operation on the same
node takes that operation's result instead of the macro's word, and with it
the uncorrectable state. It is then skipped or answered UNCORRECTABLE as
well, but it is not counted again and sends no ERROR packet.

8 Clocks, resets and modes
==========================

8.1 Resets
----------

``rst_n`` is asynchronous at the pin. The engine's reset follows it on the
first ``clk`` edge after the fall and clears the engine on the second, and a
transfer completed on either edge is discarded. The release passes a
two-stage synchroniser and that output stage. ``rst_n`` must stay low for at
least 8 cycles of ``clk``. If it rises in cycle c, an event in cycle c+3 is
the first to be accepted. The map and
node tables are then initialised in at most 260 cycles, during which ``cfg_in_ready``
and ``map_req_ready`` are 0, and PURGE follows.

``jtag_trst_n`` resets the TAP controller, its instruction register and the
BIST run bit asynchronously. It must stay low for at least 20 ns. A TAP reset
alone stops a running BIST, after which the engine initialises the map and
node tables as after a BIST run. A core reset alone leaves the TAP state
unchanged, stops a running BIST and clears the BIST done flag, and keeps the
last results (9.4).

8.2 Memory BIST
---------------

While BIST runs, ``cfg_in_ready`` and ``map_req_ready`` are 0, every ENQUEUE
gets a verdict of no redirect, and each lane event sets the BIST lane flag.
A PURGED is still taken (4.3). A lookup accepted before ``map_req_ready``
falls is answered from the map as usual.
BIST is refused while a slot is open or the engine is busy (9.3). After BIST, the map and node tables are
initialised, the control plane must write the map again, and PURGE is not
sent.

8.3 Scan test
-------------

Every scan flip-flop sits on one of 16 chains, which run from ``scan_in[k]``
to ``scan_out[k]`` and are balanced within 1% of their length. The chains
shift on the rising edge of ``clk``, one bit a cycle, so a chain of length L
is loaded in L cycles while the previous pattern is unloaded. The TAP data
registers are on the chains too, because ``clock_mux`` clocks them from
``clk`` in scan mode. A ``DLLx1`` lockup latch stands wherever a chain passes
between them and the flops of the ``clk`` tree. It is transparent while its
clock is low and adds no cycle. Each scan flip-flop drives the next from its
inverted output, so a bit is complemented at every flop that it passes.

The order of every chain is handed over in the file ``chain_order.txt``,
which ``scripts/chain_order.py`` writes from the stitched chain file and the
final netlist. It gives each chain's length, every flop in shift order with
its clock domain and its inversion against ``scan_in`` and ``scan_out``, and
the place of each lockup latch.

Scan mode is entered by setting the pins below in step order while ``clk``
is held low. They keep their values through the shift.

=====  ===============  =====  ==========================================================
Step   Pin              Value  Effect
=====  ===============  =====  ==========================================================
1      ``jtag_tck``     0      the TAP clock stays low for the whole test
2      ``jtag_trst_n``  0      TAP in Test-Logic-Reset and MBIST_CTRL cleared, so BIST
                               cannot start
3      ``scan_mode``    1      ``clock_mux`` clocks the TAP data registers from ``clk``,
                               and ``rst_n`` drives the core reset directly
4      ``rst_n``        1      core reset released
5      ``scan_en``      1      scan flip-flops shift and the clock gates are open
=====  ===============  =====  ==========================================================

The TAP is reset before ``scan_mode`` rises, so that the change of clock
source cannot load the BIST run bit. The shift clock has a period of 10 ns
(100 MHz). ``scan_in`` and ``scan_en`` may change up to 4 ns after a rising
edge of ``clk``, and ``scan_out`` is valid from 6 ns after a rising edge
until the next one. A capture cycle sets ``scan_en`` to 0 for one period of
the same clock, with the other pins unchanged.

9 TAP registers
===============

The TAP follows IEEE 1149.1 and is clocked by ``jtag_tck`` at up to 50 MHz.
TMS and TDI are sampled on the rising edge of ``jtag_tck``, and ``jtag_tdo``
changes on the falling edge. Every register shifts least significant bit
first. ``jtag_tdo`` is 0 outside the Shift-IR and Shift-DR states, because
the port has no high-impedance state.

The TAP is reset by ``jtag_trst_n`` or by five TCK cycles with TMS high. Both
put the controller in Test-Logic-Reset, load IDCODE into the instruction
register and clear MBIST_CTRL. A Capture-DR right after a reset therefore
returns the device identification.

9.1 Instructions
----------------

The instruction register has 4 bits and captures 0b0101 in Capture-IR. The
instructions and the data registers that they select are given in the table.
Every other code selects the bypass register, and IDCODE is selected after
reset. Reset is the value that ``jtag_trst_n`` or Test-Logic-Reset leaves,
and none means that the register has no reset and is defined by its next
Capture-DR.

========  ==============  ======  =====  ===========================  ======================
Code      Instruction     Length  Reset  Capture-DR                   Update-DR
========  ==============  ======  =====  ===========================  ======================
0b0001    IDCODE          32      none   0x151E0001                   no effect
0b1000    MBIST_CTRL      10      0x000  update register              loads update register
0b1001    MBIST_STATUS    83      none   results once done, else 0    no effect
0b1111    BYPASS          1       none   0                            no effect
========  ==============  ======  =====  ===========================  ======================

9.2 IDCODE
----------

The identification register captures 0x151E0001. Its fields are given in the
table. The manufacturer field is 0, so the device claims no JEDEC
manufacturer code.

=======  ============  ==========
Bits     Field         Value
=======  ============  ==========
31:28    version       0x1
27:12    part number   0x51E0
11:1     manufacturer  0x000
0        fixed         1
=======  ============  ==========

9.3 MBIST_CTRL
--------------

MBIST_CTRL has a shift stage and an update register that takes the shifted
value in Update-DR. Capture-DR loads the update register, so a scan reads back
the value last written. The bits are given in the table.

=======  ======  =====  ====================================================================
Bits     Field   Reset  Function
=======  ======  =====  ====================================================================
0        run     0      a rise starts BIST, and a fall stops a running BIST
9:1      mask    0      bit i = 1 reports the result of macro i (table in 9.4)
=======  ======  =====  ====================================================================

A run starts in the ``clk`` domain two to three ``clk`` cycles after the
Update-DR that sets run, provided that the core reset has ended, no
migration slot is open, initialisation is done, no command is executing, and
no DONE, NODE_DRAINED or node update of a finished migration is waiting.
Otherwise the request is refused, which MBIST_STATUS reports. Run must return to 0 before the next
start. A run bit that is already 1 when a core reset ends does not start
BIST. Every macro is tested in each run, since the sequencer drives all
collars with one command. The mask only selects which results are reported,
and a macro outside the mask reads as passed with row 0.

A run is stopped by writing run = 0, by Test-Logic-Reset, by ``jtag_trst_n``
or by a core reset. A stopped run leaves done at 0. A fall of run that
reaches the ``clk`` domain in the hand-back, the last two cycles of the table
in 9.5, no longer stops the run, which then ends with done 1. Every run that has
started, stopped or not, makes the engine initialise the map and node tables
(section 8.2).

9.4 MBIST_STATUS
----------------

MBIST_STATUS is read only. The results and the refused flag are held in the
``clk`` domain from the end of a request until the next run starts, and a
core reset does not clear them. Capture-DR loads them
only after the done flag has passed a two-stage synchronizer in the ``tck``
domain, and captures all zeros before that, so a scan never returns a
partial result. The bits are given in the table.

===========  ========  ========================================================================
Bits         Field     Function
===========  ========  ========================================================================
0            done      1: the last request has ended, by a completed run or a refusal
1            refused   1: the last request was refused (a condition of 9.3 not met)
2+9i         fail      1: macro i returned a wrong word, i = 0 to 8
10+9i:3+9i   row       first failing row of macro i in test order, 0 when it passed
===========  ========  ========================================================================

The fields of each macro are at the following bit positions.

=====  ==================  =========  ==========
Macro  Instance            fail       row
=====  ==================  =========  ==========
0      ``u_mem_map0``      2          10:3
1      ``u_mem_map1``      11         19:12
2      ``u_mem_map2``      20         28:21
3      ``u_mem_map3``      29         37:30
4      ``u_mem_context``   38         46:39
5      ``u_mem_journal0``  47         55:48
6      ``u_mem_journal1``  56         64:57
7      ``u_mem_node0``     65         73:66
8      ``u_mem_node1``     74         82:75
=====  ==================  =========  ==========

The results are valid when done = 1 and refused = 0. A refused request
reports done = 1 and refused = 1 and leaves the macro fields as the last run
left them (unknown before the first run), so they must be ignored.

9.5 BIST run
------------

BIST runs March C- on all nine macros at once at 1.0 GHz, with solid
backgrounds (every bit of the word 0 or 1). The elements are (w0),
up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and (r0). Each macro
is tested over its own rows, 256 rows, or 64 rows for ``u_mem_context``, in
the same order as the others. A failing row is the row of the first read
whose word differs from the expected background in any bit.

The run takes the numbers of ``clk`` cycles given in the table.

==================================================  ===========
Phase                                               clk cycles
==================================================  ===========
Update-DR of run to the synchronized start          2 to 3
settling, engine accesses in flight complete        4
March C-, 10 operations on each of 256 rows         2,560
drain of the collar pipelines                       6
hand-back of the macros                             2
==================================================  ===========

The engine behaves as described in 8.2 for 2,572 cycles, from the settling
to the hand-back, and done rises about 2,575 ``clk`` cycles after the
Update-DR, 2.6 us at 1.0 GHz. Done is seen in the ``tck`` domain two to
three TCK cycles later. In a run that is not stopped, ``map_req_ready`` is 0
for exactly 2,828 ``clk`` cycles, the 2,572 cycles from the settling to the
hand-back and the 256 cycles of the initialisation that follows them at
once.

9.6 BIST procedure
------------------

The procedure below tests all nine macros and reads the results, starting
from the resets. Every scan starts and ends in Run-Test/Idle. An IR scan
takes 10 TCK cycles with TMS 1, 1, 0, 0, then four shift cycles with TMS 1 on
the last, then 1, 0. A DR scan of n bits takes n + 5 cycles with TMS 1, 0, 0,
then n shift cycles with TMS 1 on the last, then 1, 0. TDI and TDO values are
written most significant bit first and are shifted least significant bit
first. The steps are given in the table.

=====  =============================  ======  ============  ======  =============================================
Step   Operation                      TDI     TDO           TCK     Purpose
=====  =============================  ======  ============  ======  =============================================
1      reset                          -       -             -       ``jtag_trst_n`` low for 20 ns and ``rst_n``
                                                                    low for 8 ``clk`` cycles, with TMS 1. Step 2
                                                                    starts after the initialisation, 262 ``clk``
                                                                    cycles after ``rst_n`` rises (section 8.1).
2      Run-Test/Idle                  -       -             1       leaves Test-Logic-Reset
3      DR scan, 32 bits               0       0x151E0001    37      reads IDCODE, which the reset selected
4      IR scan, MBIST_CTRL            0b1000  0b0101        10
5      DR scan, 10 bits               0x3FF   0x000         15      run = 1 with every macro reported. BIST
                                                                    starts after Update-DR.
6      Run-Test/Idle                  -       -             100     waits 2 us
7      IR scan, MBIST_STATUS          0b1001  0b0101        10
8      DR scan, 1 bit, until TDO = 1  0       0, then 1     6 each  polls done alone
9      DR scan, 83 bits               0       MBIST_STATUS  88      reads the results
10     IR scan, MBIST_CTRL            0b1000  0b0101        10
11     DR scan, 10 bits               0x3FE   0x3FF         15      clears run, reading back the value of step 5
=====  =============================  ======  ============  ======  =============================================

With TCK at 50 MHz and ``clk`` at 1.0 GHz, done is seen in the fourth scan of
step 8, and the procedure takes 310 TCK cycles after the reset. A tester that
cannot branch can instead stay 150 TCK cycles (3 us) in step 6 and make one
scan in step 8.

Step 9 reads the values in the table for a run in which every macro passes,
and for one in which only ``u_mem_map2`` fails, first at row 5.

===================================  =========================
Result                               MBIST_STATUS
===================================  =========================
every macro passes                   0x000000000000000000001
``u_mem_map2`` fails first at row 5  0x000000000000000B00001
===================================  =========================

In the second value, bit 20 is the fail bit of macro 2 and bits 28:21 hold
row 5. A pass needs done = 1, refused = 0 and every fail bit 0.
