// ============================================================================
// qme_ref.sv : reference model and checker of the engine ports
// ============================================================================
`timescale 1ns/1ps

module qme_ref
  import qme_defs::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  longint unsigned    cycle,
  input  logic [3:0]         ev_valid,
  input  logic [15:0]        ev_kind,
  input  logic [47:0]        ev_queue,
  input  logic [63:0]        ev_cell,
  input  logic [1:0]         rdr_valid,
  input  logic [1:0]         rdr_redirect,
  input  logic [11:0]        rdr_slot,
  input  logic               rdr_notice_valid,
  input  logic [1:0]         rdr_notice_kind,
  input  logic [11:0]        rdr_notice_queue,
  input  logic [15:0]        rdr_notice_pointer,
  input  logic [8:0]         rdr_notice_node,
  input  logic [1:0]         lnk_valid,
  input  logic [31:0]        lnk_addr,
  input  logic [43:0]        lnk_data,
  input  logic [1:0]         lnk_ready,
  input  logic               map_req_valid,
  input  logic [11:0]        map_req_queue,
  input  logic               map_req_ready,
  input  logic               map_rsp_valid,
  input  logic [8:0]         map_rsp_node,
  input  logic               map_rsp_migrating,
  input  logic               map_rsp_error,
  input  logic               cfg_in_valid,
  input  logic [63:0]        cfg_in_data,
  input  logic               cfg_in_last,
  input  logic               cfg_in_ready,
  input  logic               cfg_out_valid,
  input  logic [63:0]        cfg_out_data,
  input  logic               cfg_out_last,
  input  logic               cfg_out_ready
);

  // ==========================================================================
  // Slots and migrations
  // ==========================================================================
  typedef enum logic [2:0] {
    SL_FREE,       // no migration
    SL_FROZEN,     // FREEZE sent, waiting for FROZEN or FROZEN_EMPTY
    SL_TAIL,       // tail known, waiting for the marker
    SL_DRAINED,    // marker or FROZEN_EMPTY seen, HANDOFF due
    SL_HANDED      // HANDOFF sent, RESUME due
  } slot_state_t;

  slot_state_t  sl_state      [SLOTS];
  logic [11:0]  sl_queue      [SLOTS];
  logic [8:0]   sl_old        [SLOTS];
  logic [8:0]   sl_new        [SLOTS];
  logic [7:0]   sl_tag        [SLOTS];
  logic [15:0]  sl_tail       [SLOTS];
  bit           sl_empty      [SLOTS];
  logic [15:0]  sl_held       [SLOTS][$];
  int           sl_owed       [SLOTS][$];   // link writes owed when each held cell's verdict came
  logic [15:0]  sl_handoff    [SLOTS];
  int           sl_links      [SLOTS];
  longint       sl_accept     [SLOTS];
  longint       sl_freeze     [SLOTS];
  longint       sl_trigger    [SLOTS];
  longint       sl_last_link  [SLOTS];
  longint       sl_progress   [SLOTS];
  bit           sl_contended  [SLOTS];
  bit           sl_shared     [SLOTS];   // other work may have held a sequencer or the response path
  longint       sl_stalls     [SLOTS];
  longint       sl_command    [SLOTS];   // first command accepted after the trigger, or 0
  longint       lookup_stalls;           // cycles with a lookup request waiting for ready

  int           q_redirect [QUEUES];   // slot redirecting the queue, or -1
  int           q_slot     [QUEUES];   // slot of the open migration, or -1

  // MIGRATE commands accepted and not yet frozen or refused
  typedef struct {
    int          id;
    logic [11:0] queue;
    logic [8:0]  node;
    logic [7:0]  tag;
    longint      accepted;
    int          slot;      // from the acknowledgement, or -1
    bit          frozen;
    bit          acked;
    bit          contended;
    bit          shared;
    longint      stalls;    // lookup stall count at acceptance
  } pending_t;
  pending_t     pending [$];

  // DONE packets due
  typedef struct {
    logic [11:0] queue;
    int          slot;
    logic [8:0]  node;
    logic [7:0]  tag;
    int          port_cycles;
    bit          contended;
    bit          shared;
    longint      resumed;
  } done_t;
  done_t        dones [$];
  int           drained_started [NODES];   // releases begun, each may send one NODE_DRAINED
  int           drained_certain [NODES];   // returns to 0 that no overlapping open can hide
  int           drained_seen    [NODES];
  int           drained_due;               // certain NODE_DRAINED packets not yet seen, all nodes

  // ==========================================================================
  // Map and node tables as the engine should hold them
  // ==========================================================================
  logic [8:0]   map_node   [QUEUES];
  bit           map_mig    [QUEUES];
  int           map_unsure [QUEUES];
  int           map_fault  [QUEUES];   // 0 clean, 1 single, 2 uncorrectable
  int           node_open      [NODES];
  int           node_completed [NODES];
  int           node_fault     [NODES];
  int           context_fault_slot;    // slot whose context row is uncorrectable, or -1

  logic [15:0]  marker_base;

  // ==========================================================================
  // Counters and flags as the engine should hold them
  // ==========================================================================
  int           protocol_expected;
  bit [7:0]     flags_expected;
  bit           bist_lanes;        // set by the testbench while BIST owns the engine

  // ==========================================================================
  // Reset and readiness
  // ==========================================================================
  bit           reset_pulse;
  bit           reset_active;
  int           high_count;
  int           reset_epoch;
  bit           accepting;
  bit [3:0]     reset_history;     // in reset at the previous edges, the last in bit 0
  bit           late_check;
  bit           late_due [2];      // verdicts due in the cycle after the pin's fall
  longint       release_cycle;
  bit           init_pending;
  longint       ready_cycle;
  bit           purge_expected;
  bit           purge_seen;
  bit           purged;
  longint       purged_cycle;
  int           init_min;
  int           init_max;

  // ==========================================================================
  // Commands and responses
  // ==========================================================================
  typedef struct {
    bit          automatic_check;
    int          status;        // -1: any
    logic [47:0] payload;
    logic [47:0] mask;
  } expect_t;
  expect_t      expectations [$];

  typedef struct {
    int          id;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [47:0] operands;
    bit          malformed;
    longint      accepted;
    expect_t     expected;
  } command_t;
  command_t     commands [$];

  int           next_id;
  int           accepted_id;
  logic [63:0]  response   [int];
  bit           responded  [int];
  bit           in_command;
  command_t     building;
  logic [63:0]  out_beats [$];

  // autonomous packets seen, for the tests
  int           errors_allowed;
  logic [63:0]  error_packets [$];
  int           done_count;
  int           drained_count;
  int           done_cycles_max;
  int           done_cycles_count;
  int           done_port_cycles [logic [11:0]];
  bit           done_isolated    [logic [11:0]];

  // ==========================================================================
  // Lookups
  // ==========================================================================
  typedef struct {
    logic [11:0] queue;
    longint      accepted;
    bit          error;
    bit          any;
    logic [8:0]  node;
    bit          migrating;
    bit          either;       // migrating flag may be either value
    bit          alternative;  // (alt_node, 0) is also allowed
    logic [8:0]  alt_node;
  } lookup_t;
  lookup_t      lookups [$];
  int           lookup_latency;
  longint       lookups_done;

  // ==========================================================================
  // Verdicts in flight
  // ==========================================================================
  bit           ring_valid [8][2];
  logic [11:0]  ring_queue [8][2];
  logic [15:0]  ring_cell  [8][2];
  int           ring_epoch [8][2];
  longint       verdicts;
  int           worst_latency;

  // ==========================================================================
  // Link writes
  // ==========================================================================
  typedef struct {
    logic [15:0] data;
    int          slot;
  } link_expect_t;
  link_expect_t link_expected [int];
  longint       link_early_cycle [int];
  logic [15:0]  link_early_data  [int];
  logic [1:0]   lnk_hold_valid;
  logic [31:0]  lnk_hold_addr;
  logic [43:0]  lnk_hold_data;
  longint       links_written;

  // link code columns
  logic [5:0]   link_column [16];

  // ==========================================================================
  // Misc
  // ==========================================================================
  int           errors;
  bit           trace;
  int           live_limit;
  bit           live_enable;
  bit           silent_link_errors;
  bit           links_lossy;         // records lost to an overflow: link data is not checked
  int           closed_links [int];  // links still due at a lossy RESUME, by address, with their slot
  logic [15:0]  link_written [int];  // link words accepted while records can be lost, by address
  logic [15:0]  lost_cells [$];      // held cells that no link reached, found at RESUME

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL ref cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Model set-up
  // ==========================================================================
  function automatic void tables_initialised();
    for (int q = 0; q < QUEUES; q++) begin
      map_node[q]   = '0;
      map_mig[q]    = 0;
      map_unsure[q] = 0;
    end
    for (int n = 0; n < NODES; n++) begin
      node_open[n]      = 0;
      node_completed[n] = 0;
      drained_started[n] = 0;
      drained_certain[n] = 0;
      drained_seen[n]    = 0;
    end
    drained_due = 0;
  endfunction

  function automatic void forget_engine();
    for (int s = 0; s < SLOTS; s++) begin
      sl_state[s] = SL_FREE;
      sl_held[s].delete();
      sl_owed[s].delete();
      sl_links[s] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      q_redirect[q] = -1;
      q_slot[q]     = -1;
    end
    pending.delete();
    dones.delete();
    commands.delete();
    lookups.delete();
    link_expected.delete();
    link_early_cycle.delete();
    link_early_data.delete();
    closed_links.delete();
    link_written.delete();
    out_beats.delete();
    in_command = 0;
    for (int i = 0; i < 8; i++) begin
      ring_valid[i][0] = 0;
      ring_valid[i][1] = 0;
    end
    tables_initialised();
    protocol_expected = 0;
    flags_expected    = '0;
    marker_base       = MARKER_BASE_RESET;
    lnk_hold_valid    = '0;
  endfunction

  function automatic void clear();
    forget_engine();
    for (int q = 0; q < QUEUES; q++)
      map_fault[q] = 0;
    for (int n = 0; n < NODES; n++)
      node_fault[n] = 0;
    context_fault_slot = -1;
    expectations.delete();
    response.delete();
    responded.delete();
    error_packets.delete();
    next_id           = 0;
    accepted_id       = 0;
    errors_allowed    = 0;
    worst_latency     = 0;
    live_limit        = 6000;
    live_enable       = 1;
    bist_lanes        = 0;
    init_min          = INIT_CYCLES - 4;
    init_max          = INIT_CYCLES;
    silent_link_errors = 0;
    links_lossy       = 0;
    lost_cells.delete();
  endfunction

  initial begin
    errors        = 0;
    lookup_latency = -1;
    trace         = $test$plusargs("trace");
    reset_epoch   = 0;
    high_count    = 0;
    accepting     = 0;
    verdicts      = 0;
    lookups_done  = 0;
    lookup_stalls = 0;
    links_written = 0;
    done_count    = 0;
    drained_count = 0;
    done_cycles_max   = 0;
    done_cycles_count = 0;
    done_port_cycles.delete();
    done_isolated.delete();
    purge_expected = 0;
    purge_seen     = 0;
    purged         = 0;
    init_pending   = 0;
    reset_history  = '0;
    late_check     = 0;
    reset_active   = 0;
    reset_pulse    = 0;
    for (int j = 0; j < 16; j++)
      link_column[j] = hsiao_column(j, 6)[5:0];
    clear();
  end

  function automatic int open_slots();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (sl_state[s] != SL_FREE)
        count++;
    return count;
  endfunction

  // Slots the engine may count as busy: open ones plus MIGRATE commands not yet resolved.
  function automatic int committed_slots();
    int count;
    count = open_slots();
    foreach (pending[i])
      if (!pending[i].frozen)
        count++;
    return count;
  endfunction

  function automatic bit queue_busy(logic [11:0] q);
    if (q_slot[q] >= 0)
      return 1;
    foreach (pending[i])
      if (pending[i].queue == q)
        return 1;
    foreach (dones[i])
      if (dones[i].queue == q)
        return 1;
    return map_unsure[q] != 0;
  endfunction

  function automatic bit node_busy(logic [8:0] n);
    for (int s = 0; s < SLOTS; s++)
      if (sl_state[s] != SL_FREE && sl_old[s] == n)
        return 1;
    foreach (pending[i])
      if (map_node[pending[i].queue] == n)
        return 1;
    return 0;
  endfunction

  // A MIGRATE out of node n is accepted and not yet frozen, so its increment may be done.
  function automatic bit opening_from(logic [8:0] n);
    foreach (pending[i])
      if (!pending[i].frozen && map_node[pending[i].queue] == n)
        return 1;
    return 0;
  endfunction

  function automatic int drained_missing(logic [8:0] n);
    return drained_certain[n] - drained_seen[n];
  endfunction

  // From a MIGRATE's acceptance to its DONE the engine may hold a slot.
  function automatic bit slot_interval();
    return pending.size() > 0 || open_slots() > 0 || dones.size() > 0;
  endfunction

  function automatic bit quiet();
    return open_slots() == 0 && pending.size() == 0 && dones.size() == 0 && commands.size() == 0
           && !in_command && link_expected.size() == 0 && expectations.size() == 0;
  endfunction

  function automatic bit has_response(int id);
    return responded.exists(id);
  endfunction

  function automatic logic [63:0] get_response(int id);
    return response[id];
  endfunction

  function automatic int commands_open();
    return commands.size() + expectations.size() + (in_command ? 1 : 0);
  endfunction

  // PURGED crosses the lane pipeline before MIGRATE is accepted again.
  function automatic bit ready_for_migrate();
    return purged && accepting && longint'(cycle) > purged_cycle + 8;
  endfunction

  function automatic bit slot_open(int s);
    return sl_state[s] != SL_FREE;
  endfunction

  function automatic bit only_dones_left();
    return dones.size() > 0 && open_slots() == 0 && pending.size() == 0 && commands.size() == 0
           && !in_command && link_expected.size() == 0 && expectations.size() == 0;
  endfunction

  function automatic bit dones_stale(int age);
    foreach (dones[i])
      if (longint'(cycle) - dones[i].resumed < longint'(age))
        return 0;
    return 1;
  endfunction

  // DONE packets that never came are reported once and dropped.
  function automatic void report_missing_dones();
    foreach (dones[i])
      fail($sformatf("no DONE for queue %03h slot %0d, resumed in cycle %0d", dones[i].queue, dones[i].slot,
                     dones[i].resumed));
    dones.delete();
  endfunction

  function automatic int dones_due();
    return dones.size();
  endfunction

  function automatic int slot_of(logic [11:0] q);
    return q_slot[q];
  endfunction

  function automatic logic [15:0] marker_of(int s);
    return marker_base + 16'(s);
  endfunction

  // Link writes owed to held cells, accepted on no port yet
  function automatic int links_owed();
    return link_expected.size();
  endfunction

  function automatic int held_index(int s, logic [15:0] c);
    foreach (sl_held[s][i])
      if (sl_held[s][i] == c)
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Commands from the testbench
  // ==========================================================================
  function automatic int expect_command(bit automatic_check, int status, logic [47:0] payload, logic [47:0] mask);
    expect_t e;
    e.automatic_check = automatic_check;
    e.status  = status;
    e.payload = payload;
    e.mask    = mask;
    expectations.push_back(e);
    next_id++;
    return next_id - 1;
  endfunction

  // ==========================================================================
  // Link code
  // ==========================================================================
  function automatic void check_link_word(logic [21:0] word);
    logic [5:0] check;
    check = 6'b000011;
    for (int j = 0; j < 16; j++)
      if (word[j])
        check = check ^ link_column[j];
    if (word[21:16] != check)
      fail($sformatf("link word %06h has check bits %02h, the code gives %02h", word, word[21:16], check));
  endfunction

  // ==========================================================================
  // Link expectations
  // ==========================================================================
  function automatic void expect_link(int slot, logic [15:0] address, logic [15:0] data);
    link_expect_t e;
    if (link_early_cycle.exists(int'(address))) begin
      if (link_early_data[int'(address)] != data && !links_lossy)
        fail($sformatf("slot %0d: link[%04h] written %04h, expected %04h",
                       slot, address, link_early_data[int'(address)], data));
      if (link_early_cycle[int'(address)] > sl_last_link[slot])
        sl_last_link[slot] = link_early_cycle[int'(address)];
      link_early_cycle.delete(int'(address));
      link_early_data.delete(int'(address));
      return;
    end
    if (link_expected.exists(int'(address)))
      fail($sformatf("slot %0d: second link write due for link[%04h]", slot, address));
    e.data = data;
    e.slot = slot;
    link_expected[int'(address)] = e;
    sl_links[slot]++;
    if (trace)
      $display("trace %0d expect link[%04h] = %04h for slot %0d", cycle, address, data, slot);
  endfunction

  function automatic void link_accepted(int port, logic [15:0] address, logic [21:0] word);
    link_expect_t e;
    int           s;
    check_link_word(word);
    links_written++;
    if (links_lossy)
      link_written[int'(address)] = word[15:0];
    if (closed_links.exists(int'(address))) begin
      fail($sformatf("link port %0d: link[%04h] of slot %0d written after the slot's RESUME",
                     port, address, closed_links[int'(address)]));
      closed_links.delete(int'(address));
    end
    if (!link_expected.exists(int'(address))) begin
      if (link_early_cycle.exists(int'(address)))
        fail($sformatf("link port %0d: two writes of link[%04h]", port, address));
      link_early_cycle[int'(address)] = longint'(cycle);
      link_early_data[int'(address)]  = word[15:0];
      return;
    end
    e = link_expected[int'(address)];
    s = e.slot;
    if (e.data != word[15:0] && !links_lossy)
      fail($sformatf("slot %0d: link[%04h] written %04h, expected %04h", s, address, word[15:0], e.data));
    link_expected.delete(int'(address));
    sl_links[s]--;
    sl_last_link[s] = longint'(cycle);
    sl_progress[s]  = longint'(cycle);
  endfunction

  // ==========================================================================
  // Notices
  // ==========================================================================
  // Another queue's notice or sequencer work overlaps every other open migration.
  function automatic void contend_others(logic [11:0] q);
    for (int s = 0; s < SLOTS; s++)
      if (sl_state[s] != SL_FREE && sl_queue[s] != q)
        sl_contended[s] = 1;
    foreach (pending[i])
      if (pending[i].queue != q)
        pending[i].contended = 1;
  endfunction

  // Work of another command, migration or packet overlaps the measured part
  // of a migration (acceptance to FREEZE, trigger to RESUME), except for the
  // migration of queue skip (-1: none).
  function automatic void share_windows(int skip);
    for (int s = 0; s < SLOTS; s++)
      if ((sl_state[s] == SL_DRAINED || sl_state[s] == SL_HANDED) && int'(sl_queue[s]) != skip)
        sl_shared[s] = 1;
    foreach (pending[i])
      if (!pending[i].frozen && int'(pending[i].queue) != skip)
        pending[i].shared = 1;
  endfunction

  // A command accepted after a release trigger starts its sequencer no earlier
  // than the cycle after it, and a release goes ahead of a waiting command, so
  // only one accepted up to the cycle after the trigger can delay the release.
  // The trigger may still move to a later link acceptance, so the cycle is kept.
  function automatic void command_after_trigger();
    for (int s = 0; s < SLOTS; s++)
      if ((sl_state[s] == SL_DRAINED || sl_state[s] == SL_HANDED) && sl_command[s] == 0)
        sl_command[s] = longint'(cycle);
    foreach (pending[i])
      if (!pending[i].frozen)
        pending[i].shared = 1;
  endfunction

  // Another migration's packets are due, or a packet is half received.
  function automatic bit other_work();
    return dones.size() > 0 || drained_due > 0 || out_beats.size() > 0;
  endfunction

  // A release trigger of queue q finds another command or a packet still in the engine.
  function automatic bit busy_at_trigger(logic [11:0] q);
    if (in_command || other_work())
      return 1;
    if (cfg_out_valid && !(cfg_out_data[63:56] == (OP_MIGRATE | 8'h80) && cfg_out_data[11:0] == q))
      return 1;
    foreach (commands[i])
      if (!(commands[i].opcode == OP_MIGRATE && !commands[i].malformed && commands[i].operands[11:0] == q))
        return 1;
    return 0;
  endfunction

  function automatic void on_freeze(logic [11:0] q, logic [15:0] pointer, logic [8:0] node);
    int s;
    int p;
    s = int'(pointer) - int'(marker_base);
    if (s < 0 || s >= SLOTS) begin
      fail($sformatf("FREEZE of queue %03h carries %04h, outside M(0) to M(63) of base %04h", q, pointer, marker_base));
      return;
    end
    if (purge_expected && !purged)
      fail($sformatf("FREEZE of queue %03h before PURGED was reported", q));
    p = -1;
    foreach (pending[i])
      if (p < 0 && pending[i].queue == q && !pending[i].frozen)
        p = i;
    if (p < 0) begin
      fail($sformatf("FREEZE of queue %03h without a MIGRATE command", q));
      return;
    end
    if (sl_state[s] != SL_FREE) begin
      fail($sformatf("FREEZE of queue %03h in slot %0d, still open for queue %03h", q, s, sl_queue[s]));
      return;
    end
    if (pending[p].acked && pending[p].slot != s)
      fail($sformatf("FREEZE of queue %03h in slot %0d, acknowledged with slot %0d", q, s, pending[p].slot));
    if (map_unsure[q] == 0 && node != map_node[q])
      fail($sformatf("FREEZE of queue %03h names old node %0d, map holds %0d", q, node, map_node[q]));
    pending[p].frozen = 1;
    pending[p].slot   = s;
    sl_state[s]     = SL_FROZEN;
    sl_queue[s]     = q;
    sl_old[s]       = node;
    sl_new[s]       = pending[p].node;
    sl_tag[s]       = pending[p].tag;
    sl_tail[s]      = NULL_CELL;
    sl_empty[s]     = 0;
    sl_held[s].delete();
    sl_owed[s].delete();
    sl_links[s]     = 0;
    sl_accept[s]    = pending[p].accepted;
    sl_freeze[s]    = longint'(cycle);
    sl_trigger[s]   = 0;
    sl_last_link[s] = 0;
    sl_progress[s]  = longint'(cycle);
    sl_contended[s] = pending[p].contended || open_slots() > 1;
    sl_shared[s]    = pending[p].shared || sl_contended[s];
    sl_stalls[s]    = pending[p].stalls;
    sl_command[s]   = 0;
    if (pending[p].acked)
      pending.delete(p);
    q_redirect[q] = s;
    q_slot[q]     = s;
    map_mig[q]    = 1;
    if (node_fault[node] != 2)
      node_open[node]++;
  endfunction

  function automatic void on_handoff(logic [11:0] q, logic [15:0] pointer, logic [8:0] node);
    int          s;
    logic [15:0] expected;
    s = q_redirect[q];
    if (s < 0) begin
      fail($sformatf("HANDOFF of queue %03h, which is not redirected", q));
      return;
    end
    if (sl_state[s] != SL_DRAINED)
      fail($sformatf("HANDOFF of queue %03h in slot %0d before its marker or FROZEN_EMPTY (state %s)",
                     q, s, sl_state[s].name()));
    expected = (sl_held[s].size() > 0) ? sl_held[s][sl_held[s].size()-1] : NULL_CELL;
    // When records can be lost, the hold tail is the last held cell that was
    // kept, which is known only when the slot's link writes are done. It is
    // checked at RESUME.
    if (links_lossy && sl_held[s].size() > 0) begin
      if (held_index(s, pointer) < 0)
        fail($sformatf("HANDOFF of queue %03h carries %04h, not a held cell of slot %0d", q, pointer, s));
    end else if (pointer != expected)
      fail($sformatf("HANDOFF of queue %03h carries %04h, hold tail is %04h", q, pointer, expected));
    sl_handoff[s] = pointer;
    if (node != sl_new[s])
      fail($sformatf("HANDOFF of queue %03h carries node %0d, new node is %0d", q, node, sl_new[s]));
    if (!sl_contended[s] && open_slots() == 1 && pending.size() == 0
        && longint'(cycle) - sl_trigger[s] != HANDOFF_LATENCY)
      fail($sformatf("HANDOFF of queue %03h %0d cycles after its trigger, expected %0d with the notice port free",
                     q, longint'(cycle) - sl_trigger[s], HANDOFF_LATENCY));
    q_redirect[q] = -1;
    sl_state[s]    = SL_HANDED;
    sl_progress[s] = longint'(cycle);
    if (sl_contended[s] == 0 && open_slots() > 1)
      sl_contended[s] = 1;
  endfunction

  function automatic void on_resume(logic [11:0] q, logic [15:0] pointer, logic [8:0] node);
    int          s;
    logic [15:0] expected;
    done_t       d;
    longint      trigger;
    s = q_slot[q];
    if (s < 0) begin
      fail($sformatf("RESUME of queue %03h without an open migration", q));
      return;
    end
    if (sl_state[s] != SL_HANDED)
      fail($sformatf("RESUME of queue %03h in slot %0d before HANDOFF (state %s)", q, s, sl_state[s].name()));
    // A link of a lost record is never written, and any other one must not come after RESUME.
    if (links_lossy) begin
      int owed [$];
      kept_chain(s);
      foreach (link_expected[a])
        if (link_expected[a].slot == s)
          owed.push_back(a);
      foreach (owed[i]) begin
        closed_links[owed[i]] = s;
        link_expected.delete(owed[i]);
      end
      sl_links[s] = 0;
    end
    if (sl_links[s] != 0)
      fail($sformatf("RESUME of queue %03h with %0d link writes of slot %0d not yet accepted", q, sl_links[s], s));
    if (sl_last_link[s] >= longint'(cycle))
      fail($sformatf("RESUME of queue %03h in the cycle of its last link write", q));
    if ((sl_empty[s] || sl_tail[s] == marker_of(s)) && sl_held[s].size() > 0)
      expected = sl_held[s][0];
    else
      expected = NULL_CELL;
    if (pointer != expected)
      fail($sformatf("RESUME of queue %03h carries %04h, expected %04h", q, pointer, expected));
    if (node != sl_new[s])
      fail($sformatf("RESUME of queue %03h carries node %0d, new node is %0d", q, node, sl_new[s]));
    map_node[q] = sl_new[s];
    map_mig[q]  = 0;
    if (node_fault[sl_old[s]] != 2) begin
      if (node_open[sl_old[s]] > 0)
        node_open[sl_old[s]]--;
      node_completed[sl_old[s]]++;
      if (node_open[sl_old[s]] == 0 && s != context_fault_slot && !opening_from(sl_old[s])) begin
        drained_certain[sl_old[s]]++;
        if (drained_certain[sl_old[s]] > drained_seen[sl_old[s]])
          drained_due++;
      end
    end
    trigger = (sl_last_link[s] > sl_trigger[s]) ? sl_last_link[s] : sl_trigger[s];
    d.queue       = q;
    d.slot        = s;
    d.node        = sl_new[s];
    d.tag         = sl_tag[s];
    d.port_cycles = int'(sl_freeze[s] - sl_accept[s]) + int'(longint'(cycle) - trigger);
    d.contended   = sl_contended[s] || open_slots() > 1;
    d.shared      = sl_shared[s] || d.contended || (sl_command[s] != 0 && sl_command[s] <= trigger + 1);
    d.resumed     = longint'(cycle);
    if (trace)
      $display("trace %0d release of queue %03h slot %0d: open %0d, release %0d port cycles, %0d lookup stalls, contended %0b shared %0b",
               cycle, q, s, sl_freeze[s] - sl_accept[s], longint'(cycle) - trigger, lookup_stalls - sl_stalls[s],
               d.contended, d.shared);
    dones.push_back(d);
    sl_state[s] = SL_FREE;
    sl_held[s].delete();
    sl_owed[s].delete();
    q_slot[q] = -1;
  endfunction

  // Follows the links written from the first held cell of slot s. The cells
  // it reaches were kept and the last of them is the hold tail. Every other
  // held cell was lost, which the journal allows only when it is full, so at
  // least as many link writes were owed as it holds records, less a few that
  // the engine may refuse early.
  localparam int LOSS_OWED_MIN = JOURNAL_RECORDS - 16;

  function automatic void kept_chain(int s);
    bit          kept [$];
    int          last;
    int          next;
    int          lost;
    logic [15:0] chain_end;
    if (sl_held[s].size() == 0)
      return;
    foreach (sl_held[s][i])
      kept.push_back(i == 0);
    last      = 0;
    chain_end = sl_held[s][0];
    while (link_written.exists(int'(chain_end))) begin
      next = held_index(s, link_written[int'(chain_end)]);
      if (next <= last) begin
        fail($sformatf("slot %0d: link[%04h] = %04h is not a later held cell of the slot", s, chain_end,
                       link_written[int'(chain_end)]));
        break;
      end
      last       = next;
      chain_end  = sl_held[s][next];
      kept[next] = 1;
    end
    if (sl_handoff[s] != chain_end)
      fail($sformatf("HANDOFF of queue %03h named hold tail %04h, the last held cell linked into the chain is %04h",
                     sl_queue[s], sl_handoff[s], chain_end));
    lost = 0;
    foreach (kept[i])
      if (!kept[i]) begin
        lost++;
        lost_cells.push_back(sl_held[s][i]);
        if (sl_owed[s][i] < LOSS_OWED_MIN)
          fail($sformatf("slot %0d: held cell %04h lost, with only %0d link writes owed at its verdict",
                         s, sl_held[s][i], sl_owed[s][i]));
      end
    if (lost > 0)
      note($sformatf("slot %0d of queue %03h: %0d of %0d held cells lost, hold tail %04h",
                     s, sl_queue[s], lost, sl_held[s].size(), chain_end));
    link_written.delete(int'(sl_tail[s]));
    foreach (sl_held[s][i])
      link_written.delete(int'(sl_held[s][i]));
  endfunction

  function automatic void on_purge(logic [11:0] q, logic [15:0] pointer, logic [8:0] node);
    if (!purge_expected || purge_seen)
      fail("PURGE not expected");
    if (pointer != marker_base || node != 0 || q != 0)
      fail($sformatf("PURGE carries queue %03h pointer %04h node %0d, expected 0, %04h, 0", q, pointer, node, marker_base));
    purge_seen  = 1;
  endfunction

  // ==========================================================================
  // Lane events into the engine
  // ==========================================================================
  function automatic void protocol_error(logic [3:0] kind);
    if (bist_lanes)
      return;
    if (purge_expected && !purged && (kind == EV_FROZEN || kind == EV_FROZEN_EMPTY || kind == EV_MARKER))
      return;
    if (protocol_expected < 255)
      protocol_expected++;
    flags_expected[FL_PROTOCOL] = 1;
  endfunction

  function automatic void lane_event(int lane, logic [3:0] kind, logic [11:0] q, logic [15:0] c);
    int s;
    s = q_slot[q];
    if (lane < 2) begin
      if (kind != EV_ENQUEUE)
        protocol_error(kind);
      return;
    end
    case (kind)
      EV_DEQUEUE: ;
      EV_FROZEN:
        if (s >= 0 && sl_state[s] == SL_FROZEN && sl_freeze[s] < longint'(cycle)) begin
          sl_state[s]    = SL_TAIL;
          sl_tail[s]     = c;
          sl_progress[s] = longint'(cycle);
          if (c != marker_of(s) && sl_held[s].size() > 0)
            expect_link(s, c, sl_held[s][0]);
        end else
          protocol_error(kind);
      EV_FROZEN_EMPTY:
        if (s >= 0 && sl_state[s] == SL_FROZEN && sl_freeze[s] < longint'(cycle)) begin
          sl_state[s]    = SL_DRAINED;
          sl_empty[s]    = 1;
          sl_trigger[s]  = longint'(cycle);
          sl_shared[s]   = sl_shared[s] || busy_at_trigger(q);
          drained_started[sl_old[s]]++;
          sl_progress[s] = longint'(cycle);
        end else
          protocol_error(kind);
      EV_MARKER:
        if (s >= 0 && sl_state[s] == SL_TAIL && c == marker_of(s)) begin
          sl_state[s]    = SL_DRAINED;
          sl_trigger[s]  = longint'(cycle);
          sl_shared[s]   = sl_shared[s] || busy_at_trigger(q);
          drained_started[sl_old[s]]++;
          sl_progress[s] = longint'(cycle);
        end else
          protocol_error(kind);
      EV_PURGED:
        if (purge_seen && !purged) begin
          purged = 1;
          purged_cycle = longint'(cycle);
          flags_expected[FL_PURGE_PENDING] = 0;
        end else
          protocol_error(kind);
      default:
        protocol_error(kind);
    endcase
  endfunction

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  function automatic void verdict(int lane, logic [11:0] q, logic [15:0] c);
    int s;
    int got;
    s = bist_lanes ? -1 : q_redirect[q];
    verdicts++;
    if (!rdr_redirect[lane]) begin
      if (s >= 0)
        fail($sformatf("lane %0d: cell %04h of queue %03h not redirected, slot %0d redirects it", lane, c, q, s));
      if (rdr_slot[6*lane +: 6] != 0)
        fail($sformatf("lane %0d: verdict without redirect carries slot %0d", lane, rdr_slot[6*lane +: 6]));
      return;
    end
    got = int'(rdr_slot[6*lane +: 6]);
    if (s < 0) begin
      fail($sformatf("lane %0d: cell %04h of queue %03h redirected to slot %0d, no slot redirects it", lane, c, q, got));
      return;
    end
    if (got != s) begin
      fail($sformatf("lane %0d: cell %04h of queue %03h redirected to slot %0d, expected %0d", lane, c, q, got, s));
      return;
    end
    sl_held[s].push_back(c);
    sl_owed[s].push_back(link_expected.size());
    sl_progress[s] = longint'(cycle);
    if (sl_held[s].size() > 1)
      expect_link(s, sl_held[s][sl_held[s].size()-2], c);
    else if (sl_tail[s] != NULL_CELL && sl_tail[s] != marker_of(s))
      expect_link(s, sl_tail[s], c);
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================
  function automatic logic [7:0] response_type(logic [7:0] opcode);
    if (opcode >= OP_MIGRATE && opcode <= OP_CLEAR_ERRORS)
      return opcode | 8'h80;
    return PK_BAD_COMMAND;
  endfunction

  function automatic void check_field(command_t c, string field, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s response to opcode %02h tag %02h: %s is %0h, expected %0h",
                     (c.opcode == OP_MIGRATE) ? "MIGRATE" : "command", c.opcode, c.tag, field, got, expected));
  endfunction

  function automatic void migrate_response(command_t c, logic [47:0] payload);
    int          p;
    int          s;
    logic [7:0]  status;
    logic [11:0] q;
    q      = c.operands[11:0];
    status = payload[47:40];
    check_field(c, "queue", payload[11:0], q);
    p = -1;
    foreach (pending[i])
      if (p < 0 && pending[i].id == c.id)
        p = i;
    if (p < 0) begin
      fail($sformatf("MIGRATE response for queue %03h without a pending command", q));
      return;
    end
    if (status != ST_OK) begin
      if (pending[p].frozen)
        fail($sformatf("MIGRATE of queue %03h refused with status %0d after FREEZE", q, status));
      pending.delete(p);
      return;
    end
    s = int'(payload[37:32]);
    if (pending[p].frozen) begin
      if (pending[p].slot != s)
        fail($sformatf("MIGRATE_ACK of queue %03h names slot %0d, FREEZE used slot %0d", q, s, pending[p].slot));
      if (sl_state[s] != SL_FREE && sl_queue[s] == q && payload[24:16] != sl_old[s])
        fail($sformatf("MIGRATE_ACK of queue %03h names old node %0d, FREEZE named %0d", q, payload[24:16], sl_old[s]));
      pending.delete(p);
    end else begin
      pending[p].acked = 1;
      pending[p].slot  = s;
      if (map_unsure[q] == 0 && payload[24:16] != map_node[q])
        fail($sformatf("MIGRATE_ACK of queue %03h names old node %0d, map holds %0d", q, payload[24:16], map_node[q]));
    end
  endfunction

  function automatic void automatic_response(command_t c, logic [47:0] payload);
    logic [11:0] q;
    logic [8:0]  n;
    int          s;
    case (c.opcode)
      OP_MAP_READ: begin
        q = c.operands[11:0];
        check_field(c, "queue", payload[11:0], q);
        if (map_fault[q] == 2) begin
          check_field(c, "status", payload[47:40], ST_UNCORRECTABLE);
          return;
        end
        check_field(c, "status", payload[47:40], ST_OK);
        check_field(c, "node", payload[24:16], map_node[q]);
        check_field(c, "migrating", payload[25], map_mig[q]);
        if (map_mig[q] && q_slot[q] >= 0)
          check_field(c, "slot", payload[31:26], q_slot[q]);
      end
      OP_NODE_READ: begin
        n = c.operands[8:0];
        check_field(c, "node", payload[8:0], n);
        if (node_fault[n] == 2) begin
          check_field(c, "status", payload[47:40], ST_UNCORRECTABLE);
          return;
        end
        check_field(c, "status", payload[47:40], ST_OK);
        check_field(c, "open count", payload[38:32], node_open[n]);
        check_field(c, "completed count", payload[31:12], node_completed[n]);
      end
      OP_SLOT_READ: begin
        s = int'(c.operands[5:0]);
        check_field(c, "slot", payload[37:32], s);
        if (s == context_fault_slot) begin
          check_field(c, "queue from an uncorrectable context", payload[11:0], 0);
          check_field(c, "new node from an uncorrectable context", payload[24:16], 0);
          check_field(c, "open", payload[47], sl_state[s] != SL_FREE);
          return;
        end
        check_field(c, "open", payload[47], sl_state[s] != SL_FREE);
        if (payload[47] != (payload[46:40] != 0))
          fail($sformatf("SLOT_DATA of slot %0d: open %0b with state %0d", s, payload[47], payload[46:40]));
        case (sl_state[s])
          SL_FREE:   check_field(c, "state", payload[46:40], 0);
          SL_FROZEN: check_field(c, "state", payload[46:40], 1);
          SL_TAIL:   check_field(c, "state", payload[46:40], 2);
          default:
            if (payload[46:40] < 3 || payload[46:40] > 5)
              fail($sformatf("SLOT_DATA of slot %0d: state %0d, expected 3 to 5", s, payload[46:40]));
        endcase
        if (sl_state[s] != SL_FREE) begin
          check_field(c, "queue", payload[11:0], sl_queue[s]);
          check_field(c, "new node", payload[24:16], sl_new[s]);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void command_response(logic [63:0] first, int beats);
    command_t    c;
    logic [7:0]  kind;
    logic [47:0] payload;
    if (commands.size() == 0) begin
      fail($sformatf("response %016h without a command", first));
      return;
    end
    c = commands.pop_front();
    kind    = first[63:56];
    payload = first[47:0];
    response[c.id]  = first;
    responded[c.id] = 1;
    if (beats != 1)
      fail($sformatf("response %016h has %0d beats", first, beats));
    if (c.malformed || response_type(c.opcode) == PK_BAD_COMMAND) begin
      if (kind != PK_BAD_COMMAND)
        fail($sformatf("malformed or unknown command %02h answered with type %02h", c.opcode, kind));
      else if (first[55:48] != c.opcode)
        fail($sformatf("BAD_COMMAND names opcode %02h, command had %02h", first[55:48], c.opcode));
      return;
    end
    if (kind != response_type(c.opcode)) begin
      fail($sformatf("command %02h tag %02h answered with type %02h", c.opcode, c.tag, kind));
      return;
    end
    if (first[55:48] != c.tag)
      fail($sformatf("command %02h answered with tag %02h, sent %02h", c.opcode, first[55:48], c.tag));
    if (c.expected.status >= 0 && payload[47:40] != c.expected.status[7:0])
      fail($sformatf("command %02h tag %02h operands %012h: status %0d, expected %0d",
                     c.opcode, c.tag, c.operands, payload[47:40], c.expected.status));
    if (((payload ^ c.expected.payload) & c.expected.mask) != '0)
      fail($sformatf("command %02h tag %02h: payload %012h, expected %012h under mask %012h",
                     c.opcode, c.tag, payload, c.expected.payload, c.expected.mask));
    if (c.opcode == OP_MIGRATE && payload[47:40] == ST_OK && longint'(cycle) - c.accepted < ACK_MIN_CYCLES)
      fail($sformatf("MIGRATE_ACK %0d cycles after the command, the open sequence takes %0d",
                     longint'(cycle) - c.accepted, ACK_MIN_CYCLES));
    case (c.opcode)
      OP_MIGRATE:
        migrate_response(c, payload);
      OP_MAP_WRITE: begin
        if (map_unsure[c.operands[11:0]] > 0)
          map_unsure[c.operands[11:0]]--;
        if (payload[47:40] == ST_OK) begin
          map_node[c.operands[11:0]] = c.operands[24:16];
          map_mig[c.operands[11:0]]  = 0;
          if (map_fault[c.operands[11:0]] == 1)
            map_fault[c.operands[11:0]] = 0;
        end
      end
      OP_SET_MARKER:
        if (payload[47:40] == ST_OK)
          marker_base = c.operands[15:0];
      OP_CLEAR_ERRORS: begin
        protocol_expected = 0;
        flags_expected = flags_expected & 8'b0010_0100;
      end
      default: ;
    endcase
    if (c.expected.automatic_check)
      automatic_response(c, payload);
  endfunction

  function automatic void engine_packet(logic [63:0] first, int beats);
    logic [7:0] kind;
    int         index;
    kind = first[63:56];
    case (kind)
      PK_DONE: begin
        index = -1;
        foreach (dones[i])
          if (index < 0 && dones[i].queue == first[11:0] && dones[i].slot != context_fault_slot)
            index = i;
        if (index < 0 && int'(first[37:32]) == context_fault_slot) begin
          foreach (dones[i])
            if (index < 0 && dones[i].slot == context_fault_slot)
              index = i;
          if (index >= 0) begin
            if (first[55:48] != 0 || first[47:40] != 0 || first[24:16] != 0 || first[11:0] != 0)
              fail($sformatf("DONE %016h of slot %0d with an uncorrectable context carries fields other than the slot",
                             first, context_fault_slot));
            dones.delete(index);
            done_count++;
            return;
          end
        end
        if (index < 0) begin
          fail($sformatf("DONE %016h without a resumed migration", first));
          return;
        end
        if (first[37:32] != dones[index].slot)
          fail($sformatf("DONE of queue %03h names slot %0d, expected %0d", first[11:0], first[37:32], dones[index].slot));
        if (first[24:16] != dones[index].node)
          fail($sformatf("DONE of queue %03h names node %0d, expected %0d", first[11:0], first[24:16], dones[index].node));
        if (first[55:48] != dones[index].tag)
          fail($sformatf("DONE of queue %03h carries tag %02h, MIGRATE had %02h", first[11:0], first[55:48], dones[index].tag));
        if (first[47:40] > ENGINE_CYCLES_MAX)
          fail($sformatf("DONE of queue %03h reports %0d engine cycles, limit %0d", first[11:0], first[47:40], ENGINE_CYCLES_MAX));
        // Waits for other work count on the ports and not in the field, so the
        // ports bound the field, and they match it when nothing else ran.
        if (int'(first[47:40]) > dones[index].port_cycles)
          fail($sformatf("DONE of queue %03h reports %0d engine cycles, more than the %0d the ports show",
                         first[11:0], first[47:40], dones[index].port_cycles));
        if (!dones[index].shared) begin
          if (int'(first[47:40]) != dones[index].port_cycles)
            fail($sformatf("DONE of queue %03h reports %0d engine cycles, the ports show %0d with nothing else in the engine",
                           first[11:0], first[47:40], dones[index].port_cycles));
          note($sformatf("isolated migration of queue %03h: DONE reports %0d engine cycles, ports show %0d",
                         first[11:0], first[47:40], dones[index].port_cycles));
          done_cycles_count++;
        end else if (!dones[index].contended)
          note($sformatf("migration of queue %03h beside a command or packet: DONE reports %0d engine cycles, ports show %0d (bound)",
                         first[11:0], first[47:40], dones[index].port_cycles));
        if (int'(first[47:40]) > done_cycles_max)
          done_cycles_max = int'(first[47:40]);
        done_port_cycles[first[11:0]] = dones[index].port_cycles;
        done_isolated[first[11:0]]    = !dones[index].shared;
        if (beats != 1)
          fail("DONE packet with more than one beat");
        dones.delete(index);
        done_count++;
      end
      PK_NODE_DRAINED: begin
        // an open and a release of one node may update its count in either order
        if (drained_certain[first[8:0]] > drained_seen[first[8:0]])
          drained_due--;
        drained_seen[first[8:0]]++;
        if (drained_seen[first[8:0]] > drained_started[first[8:0]])
          fail($sformatf("NODE_DRAINED of node %0d, %0d sent for %0d releases out of it",
                         first[8:0], drained_seen[first[8:0]], drained_started[first[8:0]]));
        drained_count++;
      end
      default: begin
        if (errors_allowed == 0)
          fail($sformatf("ERROR packet %016h not expected", first));
        error_packets.push_back(first);
        for (int i = 1; i < out_beats.size(); i++)
          error_packets.push_back(out_beats[i]);
      end
    endcase
  endfunction

  // ==========================================================================
  // Lookups
  // ==========================================================================
  function automatic void lookup_accepted(logic [11:0] q);
    lookup_t l;
    int      s;
    l.queue       = q;
    l.accepted    = longint'(cycle);
    l.error       = map_fault[q] == 2;
    l.any         = map_unsure[q] != 0;
    l.node        = map_node[q];
    l.migrating   = map_mig[q];
    l.either      = 0;
    l.alternative = 0;
    l.alt_node    = '0;
    foreach (pending[i])
      if (pending[i].queue == q && !pending[i].frozen)
        l.either = 1;
    s = q_slot[q];
    if (s >= 0 && (sl_state[s] == SL_DRAINED || sl_state[s] == SL_HANDED)) begin
      l.alternative = 1;
      l.alt_node    = sl_new[s];
    end
    lookups.push_back(l);
  endfunction

  function automatic void lookup_response();
    lookup_t l;
    int      latency;
    bit      match;
    if (lookups.size() == 0) begin
      fail("lookup response without a request");
      return;
    end
    l = lookups.pop_front();
    latency = int'(longint'(cycle) - l.accepted);
    lookups_done++;
    if (lookup_latency < 0) begin
      lookup_latency = latency;
      if (latency != LOOKUP_LATENCY)
        fail($sformatf("lookup of queue %03h answered after %0d cycles, the specification gives %0d",
                       l.queue, latency, LOOKUP_LATENCY));
    end else if (latency != lookup_latency)
      fail($sformatf("lookup of queue %03h answered after %0d cycles, earlier lookups after %0d",
                     l.queue, latency, lookup_latency));
    if (l.error) begin
      if (!map_rsp_error)
        fail($sformatf("lookup of queue %03h: uncorrectable entry not flagged", l.queue));
      return;
    end
    if (map_rsp_error) begin
      if (map_fault[l.queue] == 0)
        fail($sformatf("lookup of queue %03h flags an error", l.queue));
      return;
    end
    if (l.any)
      return;
    match = (map_rsp_node == l.node) && (l.either || map_rsp_migrating == l.migrating);
    if (l.alternative && map_rsp_node == l.alt_node && !map_rsp_migrating)
      match = 1;
    if (!match)
      fail($sformatf("lookup of queue %03h accepted in cycle %0d returns node %0d migrating %0b, expected node %0d migrating %0b",
                     l.queue, l.accepted, map_rsp_node, map_rsp_migrating, l.node, l.migrating));
  endfunction

  // ==========================================================================
  // Per-cycle check
  // ==========================================================================
  always @(negedge rst_n)
    reset_pulse = 1;

  always @(posedge clk) begin : check
    bit          in_reset;
    int          index;
    logic [11:0] q;
    logic [15:0] c;
    logic [3:0]  kind;

    in_reset    = !rst_n || reset_pulse;
    reset_pulse = 0;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    // The engine's reset is registered on the first clk edge after rst_n
    // falls, so that edge is a normal one and the verdicts it loaded are on
    // the pins in the next cycle. Scan mode passes the pin straight through,
    // and an engine that has not left reset since power-up holds no verdict.
    if (late_check)
      for (int l = 0; l < 2; l++)
        if (late_due[l] && !rdr_valid[l])
          fail($sformatf("lane %0d: no verdict in the cycle after the first clk edge since rst_n fell", l));
        else if (!late_due[l] && rdr_valid[l])
          fail($sformatf("lane %0d: verdict without an enqueue in the cycle after the first clk edge since rst_n fell", l));
    late_check = 0;

    if (in_reset) begin
      if (!reset_active) begin
        index = int'((cycle + 1 - VERDICT_LATENCY) % 8);
        for (int l = 0; l < 2; l++)
          late_due[l] = cycle + 1 >= VERDICT_LATENCY && ring_valid[index][l] && ring_epoch[index][l] == reset_epoch;
        late_check   = !scan_mode && accepting;
        reset_active = 1;
        reset_epoch++;
        forget_engine();
        purge_expected = 1;
        purge_seen     = 0;
        purged         = 0;
        flags_expected[FL_PURGE_PENDING] = 1;
      end
      high_count = 0;
    end else begin
      reset_active = 0;
      if (high_count < 1000000)
        high_count++;
    end
    accepting = !in_reset && high_count > RESET_FIRST_EVENT;
    if (high_count == 1)
      release_cycle = longint'(cycle);
    if (high_count == 1)
      init_pending = 1;

    // The engine's reset follows the pin on the next clk edge and acts on the
    // one after it. Until then the ports still carry whole words.
    if (reset_history[RESET_QUIET_EDGES-1]) begin
      if (rdr_valid != 0 || rdr_notice_valid || lnk_valid != 0 || cfg_out_valid || map_rsp_valid)
        fail($sformatf("output valid in reset: rdr %b notice %b lnk %b cfg %b map %b",
                       rdr_valid, rdr_notice_valid, lnk_valid, cfg_out_valid, map_rsp_valid));
      if (cfg_in_ready || map_req_ready)
        fail("port ready in reset");
    end
    reset_history = {reset_history[2:0], in_reset};

    if (init_pending && !in_reset) begin
      if (cfg_in_ready || map_req_ready) begin
        ready_cycle  = longint'(cycle);
        init_pending = 0;
        if (trace)
          $display("trace %0d ports ready %0d cycles after the first accepted cycle", cycle,
                   ready_cycle - (release_cycle + RESET_FIRST_EVENT));
        if (ready_cycle - (release_cycle + RESET_FIRST_EVENT) < longint'(init_min))
          fail($sformatf("port ready %0d cycles after the first accepted cycle, initialisation takes %0d",
                         ready_cycle - (release_cycle + RESET_FIRST_EVENT), INIT_CYCLES));
      end else if (!bist_lanes && longint'(cycle) - (release_cycle + RESET_FIRST_EVENT) > longint'(init_max)) begin
        fail($sformatf("ports still not ready %0d cycles after reset", longint'(cycle) - release_cycle));
        init_pending = 0;
      end
    end

    if (!in_reset && high_count >= 2) begin
      // ----------------------------------------------------------------------
      // Notice of this verdict word, before its verdicts
      // ----------------------------------------------------------------------
      if (trace && rdr_notice_valid)
        $display("trace %0d notice %0d queue %03h pointer %04h node %0d", cycle, rdr_notice_kind,
                 rdr_notice_queue, rdr_notice_pointer, rdr_notice_node);
      if (trace && cfg_out_valid && cfg_out_ready)
        $display("trace %0d out %016h last %0b", cycle, cfg_out_data, cfg_out_last);
      if (trace && cfg_in_valid && cfg_in_ready)
        $display("trace %0d in %016h last %0b", cycle, cfg_in_data, cfg_in_last);
      if (trace)
        for (int p = 0; p < 2; p++)
          if (lnk_valid[p] && lnk_ready[p])
            $display("trace %0d link %0d link[%04h] = %04h", cycle, p, lnk_addr[16*p +: 16], lnk_data[22*p +: 16]);
      if (trace)
        for (int l = 0; l < 2; l++)
          if (rdr_valid[l] && rdr_redirect[l])
            $display("trace %0d redirect lane %0d slot %0d", cycle, l, rdr_slot[6*l +: 6]);
      if (trace)
        for (int l = 2; l < 4; l++)
          if (ev_valid[l] && ev_kind[4*l +: 4] != EV_DEQUEUE)
            $display("trace %0d lane %0d kind %0d queue %03h cell %04h", cycle, l, ev_kind[4*l +: 4],
                     ev_queue[12*l +: 12], ev_cell[16*l +: 16]);
      // other work in the engine or on the response port
      if (other_work())
        share_windows(-1);
      if (cfg_out_valid)
        share_windows((cfg_out_data[63:56] == (OP_MIGRATE | 8'h80)) ? int'(cfg_out_data[11:0]) : -1);

      if (rdr_notice_valid) begin
        contend_others(rdr_notice_queue);
        case (rdr_notice_kind)
          NT_FREEZE:  on_freeze(rdr_notice_queue, rdr_notice_pointer, rdr_notice_node);
          NT_HANDOFF: on_handoff(rdr_notice_queue, rdr_notice_pointer, rdr_notice_node);
          NT_RESUME:  on_resume(rdr_notice_queue, rdr_notice_pointer, rdr_notice_node);
          NT_PURGE:   on_purge(rdr_notice_queue, rdr_notice_pointer, rdr_notice_node);
          default:    ;
        endcase
      end else if (rdr_notice_kind != 0 || rdr_notice_queue != 0 || rdr_notice_pointer != 0 || rdr_notice_node != 0)
        fail("notice fields not zero without a notice");

      // ----------------------------------------------------------------------
      // Verdicts of the enqueues 4 cycles back
      // ----------------------------------------------------------------------
      index = int'((cycle - VERDICT_LATENCY) % 8);
      for (int l = 0; l < 2; l++) begin
        bit due;
        due = cycle >= VERDICT_LATENCY && ring_valid[index][l] && ring_epoch[index][l] == reset_epoch;
        if (due && !rdr_valid[l])
          fail($sformatf("lane %0d: no verdict for the enqueue of cell %04h in cycle %0d",
                         l, ring_cell[index][l], cycle - VERDICT_LATENCY));
        else if (!due && rdr_valid[l])
          fail($sformatf("lane %0d: verdict without an enqueue 4 cycles earlier", l));
        else if (due) begin
          verdict(l, ring_queue[index][l], ring_cell[index][l]);
          worst_latency = VERDICT_LATENCY;
        end
        ring_valid[index][l] = 0;
      end

      // ----------------------------------------------------------------------
      // Link writes
      // ----------------------------------------------------------------------
      for (int p = 0; p < 2; p++) begin
        if (lnk_hold_valid[p] && (!lnk_valid[p] || lnk_addr[16*p +: 16] != lnk_hold_addr[16*p +: 16]
                                  || lnk_data[22*p +: 22] != lnk_hold_data[22*p +: 22]))
          fail($sformatf("link port %0d changed while waiting for ready", p));
        if (lnk_valid[p] && lnk_ready[p])
          link_accepted(p, lnk_addr[16*p +: 16], lnk_data[22*p +: 22]);
        lnk_hold_valid[p] = lnk_valid[p] && !lnk_ready[p];
      end
      lnk_hold_addr = lnk_addr;
      lnk_hold_data = lnk_data;
      if (lnk_valid == 2'b11 && lnk_addr[15:0] == lnk_addr[31:16])
        fail($sformatf("both link ports write link[%04h]", lnk_addr[15:0]));
      if (link_early_cycle.size() > 0) begin
        int stale [$];
        stale.delete();
        foreach (link_early_cycle[a])
          if (longint'(cycle) - link_early_cycle[a] > 3)
            stale.push_back(a);
        foreach (stale[i]) begin
          if (!silent_link_errors)
            fail($sformatf("link[%04h] = %04h written, no held cell needs it", 16'(stale[i]), link_early_data[stale[i]]));
          link_early_cycle.delete(stale[i]);
          link_early_data.delete(stale[i]);
        end
      end

      // ----------------------------------------------------------------------
      // Lookups
      // ----------------------------------------------------------------------
      if (map_req_valid && !map_req_ready)
        lookup_stalls++;
      if (map_rsp_valid)
        lookup_response();
      if (map_req_valid && map_req_ready) begin
        if (!accepting)
          fail("lookup accepted before the engine accepts transfers");
        lookup_accepted(map_req_queue);
      end

      // ----------------------------------------------------------------------
      // Configuration responses
      // ----------------------------------------------------------------------
      if (cfg_out_valid && cfg_out_ready) begin
        out_beats.push_back(cfg_out_data);
        if (cfg_out_last) begin
          logic [7:0] kind_out;
          kind_out = out_beats[0][63:56];
          if (kind_out == PK_DONE || kind_out == PK_NODE_DRAINED || kind_out == PK_ERROR)
            engine_packet(out_beats[0], out_beats.size());
          else
            command_response(out_beats[0], out_beats.size());
          out_beats.delete();
        end
      end

      // ----------------------------------------------------------------------
      // Commands accepted
      // ----------------------------------------------------------------------
      if (cfg_in_valid && cfg_in_ready) begin
        if (!accepting)
          fail("command beat accepted before the engine accepts transfers");
        if (!in_command) begin
          building.id        = accepted_id;
          building.opcode    = cfg_in_data[63:56];
          building.tag       = cfg_in_data[55:48];
          building.operands  = cfg_in_data[47:0];
          building.malformed = 0;
          building.accepted  = longint'(cycle);
          if (expectations.size() > 0)
            building.expected = expectations.pop_front();
          else begin
            fail("command accepted that the testbench did not announce");
            building.expected.automatic_check = 0;
            building.expected.status = -1;
            building.expected.mask   = '0;
          end
          accepted_id++;
          in_command = 1;
        end else
          building.malformed = 1;
        if (cfg_in_last) begin
          in_command = 0;
          command_after_trigger();
          commands.push_back(building);
          if (!building.malformed && building.opcode == OP_MIGRATE) begin
            pending_t p;
            p.id       = building.id;
            p.queue    = building.operands[11:0];
            p.node     = building.operands[24:16];
            p.tag      = building.tag;
            p.accepted = longint'(cycle);
            p.slot     = -1;
            p.frozen   = 0;
            p.acked    = 0;
            p.contended = open_slots() > 0 || pending.size() > 0;
            p.shared    = p.contended || commands.size() > 1 || other_work() || cfg_out_valid;
            p.stalls    = lookup_stalls;
            pending.push_back(p);
          end
          if (!building.malformed && building.opcode == OP_MAP_WRITE)
            map_unsure[building.operands[11:0]]++;
        end
      end

      // ----------------------------------------------------------------------
      // Lane events of this cycle
      // ----------------------------------------------------------------------
      for (int l = 0; l < 4; l++) begin
        kind = ev_kind[4*l +: 4];
        q    = ev_queue[12*l +: 12];
        c    = ev_cell[16*l +: 16];
        if (l < 2) begin
          ring_valid[int'(cycle % 8)][l] = accepting && ev_valid[l] && kind == EV_ENQUEUE;
          ring_queue[int'(cycle % 8)][l] = q;
          ring_cell[int'(cycle % 8)][l]  = c;
          ring_epoch[int'(cycle % 8)][l] = reset_epoch;
        end
        if (accepting && ev_valid[l]) begin
          if (bist_lanes)
            flags_expected[FL_BIST_LANE] = 1;
          lane_event(l, kind, q, c);
        end
      end

      // ----------------------------------------------------------------------
      // Progress of every open migration
      // ----------------------------------------------------------------------
      if (live_enable && cycle % 64 == 0)
        for (int s = 0; s < SLOTS; s++)
          if ((sl_state[s] == SL_DRAINED || sl_state[s] == SL_HANDED)
              && longint'(cycle) - sl_progress[s] > longint'(live_limit)) begin
            fail($sformatf("slot %0d (queue %03h) stuck in state %s for %0d cycles",
                           s, sl_queue[s], sl_state[s].name(), longint'(cycle) - sl_progress[s]));
            sl_progress[s] = longint'(cycle);
          end
    end else begin
      for (int l = 0; l < 2; l++)
        ring_valid[int'(cycle % 8)][l] = 0;
    end
  end

endmodule
