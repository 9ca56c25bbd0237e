// ============================================================================
// qme_qm.sv : queue manager and link memory model
// ============================================================================
`timescale 1ns/1ps

module qme_qm
  import qme_defs::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  longint unsigned    cycle,
  output logic [3:0]         ev_valid,
  output logic [15:0]        ev_kind,
  output logic [47:0]        ev_queue,
  output logic [63:0]        ev_cell,
  input  logic [1:0]         rdr_valid,
  input  logic [1:0]         rdr_redirect,
  input  logic               rdr_notice_valid,
  input  logic [1:0]         rdr_notice_kind,
  input  logic [11:0]        rdr_notice_queue,
  input  logic [15:0]        rdr_notice_pointer,
  input  logic [8:0]         rdr_notice_node,
  input  logic [1:0]         lnk_valid,
  input  logic [31:0]        lnk_addr,
  input  logic [43:0]        lnk_data,
  output logic [1:0]         lnk_ready
);

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [2:0] {
    QS_NORMAL,     // served at its node
    QS_FREEZING,   // FREEZE seen, FROZEN not yet reported
    QS_FROZEN,     // reported, old node serves up to the marker
    QS_PARKED,     // marker dequeued or queue empty, waiting for RESUME
    QS_ORPHAN      // engine reset while frozen, waiting for PURGE
  } qstate_t;

  // link memory
  logic [15:0]  link_next [CELLS];
  bit           link_live [CELLS];

  // queues
  logic [15:0]  q_head        [QUEUES];
  logic [15:0]  q_tail        [QUEUES];
  logic [8:0]   q_node        [QUEUES];
  qstate_t      q_state       [QUEUES];
  logic [15:0]  q_marker      [QUEUES];
  bit           q_marker_in   [QUEUES];
  bit           q_handoff     [QUEUES];
  bit           q_marker_hold [QUEUES];
  longint       q_marker_ok   [QUEUES];
  int           q_old_cells   [QUEUES];
  int           q_unresolved  [QUEUES];
  logic [15:0]  q_cells       [QUEUES][$];

  // cells
  logic [11:0]  cell_queue [CELLS];
  bit           cell_busy  [CELLS];
  logic [15:0]  pool [$];

  // markers
  logic [15:0]  marker_base;
  bit           marker_busy [SLOTS];

  // queues in use
  logic [11:0]  serve_list  [$];
  logic [11:0]  enq_list    [$];
  logic [11:0]  frozen_list [$];
  int           serve_next;

  // stalled scheduler nodes serve only the cell in service and the marker
  bit           node_stalled [NODES];

  // enqueues in flight, by cycle
  bit           ring_valid [8][2];
  logic [11:0]  ring_queue [8][2];
  logic [15:0]  ring_cell  [8][2];

  // reports for the dequeue lanes
  typedef struct {
    longint      due;
    logic [3:0]  kind;
    logic [11:0] queue;
    logic [15:0] cell_ptr;
  } report_t;
  report_t      reports [$];

  bit           recovering;

  // ==========================================================================
  // Knobs set by the tests
  // ==========================================================================
  bit           drive_enable;
  int           enq_percent;
  int           deq_percent;
  int           frozen_bias;
  int           report_delay_min;
  int           report_delay_max;
  int           marker_delay_min;
  int           marker_delay_max;
  bit           hold_new_markers;
  bit           enq_force_valid [2];
  logic [11:0]  enq_force_queue [2];
  bit           deq_force_valid [2];
  logic [11:0]  deq_force_queue [2];
  bit           idle_decoys;         // idle lanes carry the fields of a migrating queue
  bit           raw_valid [4];
  logic [3:0]   raw_kind  [4];
  logic [11:0]  raw_queue [4];
  logic [15:0]  raw_cell  [4];
  int           lnk_stall_percent;
  int           lnk_budget;          // random ready-low port-cycles allowed per interval with a slot open
  int           lnk_interval_used;   // ready-low port-cycles of the current interval, kept by the testbench
  int           lnk_script_len [$];
  logic [1:0]   lnk_script_val [$];

  // ==========================================================================
  // Statistics and errors
  // ==========================================================================
  int           errors;
  longint       enqueued;
  longint       dequeued;
  longint       markers_seen;
  longint       redirected;
  longint       lane_events;
  int           dequeues_at_old   [QUEUES];

  int unsigned  rng;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL qm cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Set-up
  // ==========================================================================
  function automatic void clear(int unsigned seed);
    rng = (seed == 0) ? 32'h1234_5679 : seed;
    for (int i = 0; i < CELLS; i++) begin
      link_live[i]  = 0;
      link_next[i]  = NULL_CELL;
      cell_busy[i]  = 0;
      cell_queue[i] = '0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      q_head[q]        = NULL_CELL;
      q_tail[q]        = NULL_CELL;
      q_node[q]        = '0;
      q_state[q]       = QS_NORMAL;
      q_marker[q]      = NULL_CELL;
      q_marker_in[q]   = 0;
      q_handoff[q]     = 0;
      q_marker_hold[q] = 0;
      q_marker_ok[q]   = 0;
      q_old_cells[q]   = 0;
      q_unresolved[q]  = 0;
      q_cells[q].delete();
      q_served[q] = 0;
      dequeues_at_old[q]   = 0;
    end
    pool.delete();
    for (int c = 0; c < 16'hF000; c++)
      pool.push_back(16'(c));
    for (int s = 0; s < SLOTS; s++)
      marker_busy[s] = 0;
    for (int n = 0; n < NODES; n++)
      node_stalled[n] = 0;
    marker_base = MARKER_BASE_RESET;
    serve_list.delete();
    enq_list.delete();
    frozen_list.delete();
    reports.delete();
    serve_next = 0;
    for (int i = 0; i < 8; i++) begin
      ring_valid[i][0] = 0;
      ring_valid[i][1] = 0;
    end
    drive_enable      = 0;
    enq_percent       = 0;
    deq_percent       = 0;
    frozen_bias       = 0;
    report_delay_min  = 0;
    report_delay_max  = 3;
    marker_delay_min  = 0;
    marker_delay_max  = 8;
    hold_new_markers  = 0;
    lnk_stall_percent = 0;
    lnk_budget        = 0;
    lnk_interval_used = 0;
    lnk_script_len.delete();
    lnk_script_val.delete();
    for (int l = 0; l < 2; l++) begin
      enq_force_valid[l] = 0;
      deq_force_valid[l] = 0;
    end
    for (int l = 0; l < 4; l++)
      raw_valid[l] = 0;
    idle_decoys = 0;
    recovering = 0;
  endfunction

  function automatic logic [15:0] take_cell();
    logic [15:0] c;
    if (pool.size() == 0) begin
      fail("cell pool empty");
      return NULL_CELL;
    end
    c = pool.pop_front();
    cell_busy[c] = 1;
    return c;
  endfunction

  function automatic void add_queue(logic [11:0] q, logic [8:0] node, int cells, bit serve, bit enqueue);
    logic [15:0] c;
    q_node[q] = node;
    for (int i = 0; i < cells; i++) begin
      c = take_cell();
      cell_queue[c] = q;
      q_cells[q].push_back(c);
      append(q, c, 0);
    end
    if (serve && !q_served[q]) begin
      serve_list.push_back(q);
      q_served[q] = 1;
    end
    if (enqueue)
      enq_list.push_back(q);
  endfunction

  function automatic int queue_length(logic [11:0] q);
    return q_cells[q].size();
  endfunction

  bit           q_served [QUEUES];

  function automatic bit served(logic [11:0] q);
    return q_served[q];
  endfunction

  function automatic bit queue_idle(logic [11:0] q);
    return q_state[q] == QS_NORMAL;
  endfunction

  function automatic void enqueue_clear();
    enq_list.delete();
  endfunction

  function automatic void enqueue_add(logic [11:0] q);
    enq_list.push_back(q);
  endfunction

  // Frozen with the marker at the head, held until released.
  function automatic bit at_marker(logic [11:0] q);
    return q_state[q] == QS_FROZEN && q_marker_in[q] && q_head[q] == q_marker[q];
  endfunction

  function automatic bit parked(logic [11:0] q);
    return q_state[q] == QS_PARKED;
  endfunction

  function automatic bit frozen_reported(logic [11:0] q);
    return q_state[q] == QS_FROZEN || (q_state[q] == QS_PARKED && !q_handoff[q]);
  endfunction

  // Queues still holding cells, for a report when the bench cannot settle.
  function automatic void report_busy_queues(int limit);
    int shown;
    shown = 0;
    for (int q = 0; q < QUEUES && shown < limit; q++)
      if (q_cells[q].size() > 0) begin
        $display("  queue %03h: %0d cells, state %s, head %04h tail %04h node %0d%s, unresolved %0d",
                 q, q_cells[q].size(), q_state[q].name(), q_head[q], q_tail[q], q_node[q],
                 node_stalled[q_node[q]] ? " stalled" : "", q_unresolved[q]);
        shown++;
      end
  endfunction

  function automatic int frozen_count();
    return frozen_list.size();
  endfunction

  // A held cell that the engine lost is taken out of its queue's order.
  function automatic void forget_cell(logic [15:0] c);
    logic [11:0] q;
    q = cell_queue[c];
    foreach (q_cells[q][i])
      if (q_cells[q][i] == c) begin
        q_cells[q].delete(i);
        cell_busy[c] = 0;
        pool.push_back(c);
        return;
      end
    fail($sformatf("lost cell %04h is not queued in queue %03h", c, q));
  endfunction

  // Every cell of q is reached from its head through link memory, in
  // enqueue order, and the walk ends at its tail.
  function automatic bit list_intact(logic [11:0] q);
    logic [15:0] c;
    int          index;
    c     = q_head[q];
    index = 0;
    if (q_marker_in[q] || q_cells[q].size() == 0)
      return 1;
    while (1) begin
      if (index >= q_cells[q].size() || c != q_cells[q][index]) begin
        fail($sformatf("queue %03h: cell %0d of %0d in its list is %04h, enqueued as %04h", q, index,
                       q_cells[q].size(), c, (index < q_cells[q].size()) ? q_cells[q][index] : NULL_CELL));
        return 0;
      end
      index++;
      if (c == q_tail[q])
        break;
      if (!link_live[c]) begin
        fail($sformatf("queue %03h: the list ends at %04h, so the %0d cells enqueued after it cannot be reached",
                       q, c, q_cells[q].size() - index));
        return 0;
      end
      c = link_next[c];
    end
    if (index != q_cells[q].size()) begin
      fail($sformatf("queue %03h: tail %04h reached after %0d of %0d cells", q, c, index, q_cells[q].size()));
      return 0;
    end
    return 1;
  endfunction

  function automatic int busy_cells();
    return 16'hF000 - pool.size();
  endfunction

  // ==========================================================================
  // List operations
  // ==========================================================================
  function automatic void append(logic [11:0] q, logic [15:0] c, bit force_write);
    if (q_tail[q] == NULL_CELL) begin
      if (q_head[q] != NULL_CELL && !force_write)
        fail($sformatf("queue %03h has a head %04h but no tail", q, q_head[q]));
      q_head[q] = c;
      q_tail[q] = c;
      return;
    end
    if (link_live[q_tail[q]] && !force_write)
      fail($sformatf("queue %03h: link of tail %04h already written, cell %04h would overwrite it",
                     q, q_tail[q], c));
    link_next[q_tail[q]] = c;
    link_live[q_tail[q]] = 1;
    q_tail[q] = c;
  endfunction

  function automatic void remove_frozen(logic [11:0] q);
    for (int i = 0; i < frozen_list.size(); i++)
      if (frozen_list[i] == q) begin
        frozen_list.delete(i);
        return;
      end
  endfunction

  // Rebuild a queue from its cells in enqueue order after the engine lost its state.
  function automatic void rebuild(logic [11:0] q, bit keep_marker);
    int          resolved;
    logic [15:0] order [$];
    bit          marker_first;
    resolved     = q_cells[q].size() - q_unresolved[q];
    marker_first = q_marker_in[q] && (q_head[q] == q_marker[q]);
    for (int i = 0; i < q_cells[q].size(); i++)
      link_live[q_cells[q][i]] = 0;
    if (q_marker[q] != NULL_CELL && q_marker_in[q])
      link_live[q_marker[q]] = 0;
    for (int i = 0; i < resolved; i++) begin
      if (keep_marker && q_marker_in[q] && i == 0 && marker_first)
        order.push_back(q_marker[q]);
      order.push_back(q_cells[q][i]);
      if (keep_marker && q_marker_in[q] && i == 0 && !marker_first)
        order.push_back(q_marker[q]);
    end
    if (keep_marker && q_marker_in[q] && resolved == 0)
      order.push_back(q_marker[q]);
    q_head[q] = NULL_CELL;
    q_tail[q] = NULL_CELL;
    foreach (order[i])
      append(q, order[i], 1);
    if (!keep_marker && q_marker[q] != NULL_CELL && q_marker_in[q]) begin
      marker_busy[q_marker[q] - marker_base] = 0;
      q_marker_in[q] = 0;
    end
  endfunction

  // ==========================================================================
  // Notices, verdicts and link writes
  // ==========================================================================
  function automatic void on_freeze(logic [11:0] q, logic [15:0] marker);
    int          slot;
    logic [15:0] head;
    report_t     r;
    slot = int'(marker) - int'(marker_base);
    if (q_state[q] != QS_NORMAL) begin
      fail($sformatf("FREEZE of queue %03h, which is already frozen", q));
      return;
    end
    if (slot < 0 || slot >= SLOTS) begin
      fail($sformatf("FREEZE of queue %03h with marker %04h outside the marker range", q, marker));
      return;
    end
    if (marker_busy[slot] || link_live[marker]) begin
      fail($sformatf("FREEZE of queue %03h reuses marker %04h while it is still linked", q, marker));
      return;
    end
    q_marker[q]    = marker;
    q_handoff[q]   = 0;
    q_old_cells[q] = 0;
    q_state[q]     = QS_FREEZING;
    frozen_list.push_back(q);
    r.due   = longint'(cycle) + 1 + rnd_range(report_delay_min, report_delay_max);
    r.queue = q;
    head    = q_head[q];
    if (head == NULL_CELL) begin
      q_marker_in[q] = 0;
      r.kind = EV_FROZEN_EMPTY;
      r.cell_ptr = '0;
    end else begin
      marker_busy[slot] = 1;
      q_marker_in[q] = 1;
      if (head == q_tail[q]) begin
        link_next[head] = marker;
        link_live[head] = 1;
        q_tail[q] = marker;
      end else begin
        link_next[marker] = link_next[head];
        link_live[marker] = 1;
        link_next[head]   = marker;
      end
      r.kind = EV_FROZEN;
      r.cell_ptr = q_tail[q];
    end
    if (r.due < longint'(cycle) + 1)
      r.due = longint'(cycle) + 1;
    reports.push_back(r);
  endfunction

  function automatic void on_handoff(logic [11:0] q, logic [15:0] pointer);
    if (q_state[q] != QS_PARKED || q_handoff[q]) begin
      fail($sformatf("HANDOFF of queue %03h in queue-manager state %s", q, q_state[q].name()));
      return;
    end
    q_handoff[q] = 1;
    if (pointer != NULL_CELL) begin
      if (!cell_busy[pointer] || cell_queue[pointer] != q)
        fail($sformatf("HANDOFF of queue %03h names hold tail %04h, which is not a cell of the queue", q, pointer));
      q_tail[q] = pointer;
    end
  endfunction

  function automatic void on_resume(logic [11:0] q, logic [15:0] pointer, logic [8:0] node);
    if (q_state[q] != QS_PARKED || !q_handoff[q]) begin
      fail($sformatf("RESUME of queue %03h in queue-manager state %s", q, q_state[q].name()));
      return;
    end
    if (pointer != NULL_CELL) begin
      if (q_head[q] != NULL_CELL)
        fail($sformatf("RESUME of queue %03h names head %04h while the queue still has head %04h",
                       q, pointer, q_head[q]));
      if (!cell_busy[pointer] || cell_queue[pointer] != q)
        fail($sformatf("RESUME of queue %03h names head %04h, which is not a cell of the queue", q, pointer));
      q_head[q] = pointer;
    end
    q_node[q]  = node;
    q_state[q] = QS_NORMAL;
    remove_frozen(q);
  endfunction

  function automatic void on_purge(logic [15:0] pointer);
    report_t r;
    logic [11:0] q;
    while (frozen_list.size() > 0) begin
      q = frozen_list.pop_front();
      rebuild(q, 0);
      q_state[q] = QS_NORMAL;
    end
    for (int s = 0; s < SLOTS; s++)
      marker_busy[s] = 0;
    marker_base = pointer;
    r.due   = longint'(cycle) + 1 + rnd_range(report_delay_min, report_delay_max);
    r.kind  = EV_PURGED;
    r.queue = '0;
    r.cell_ptr  = '0;
    reports.push_back(r);
  endfunction

  // The engine lost its slots: frozen queues keep their markers until PURGE.
  function automatic void engine_lost();
    logic [11:0] q;
    for (int i = 0; i < frozen_list.size(); i++) begin
      q = frozen_list[i];
      rebuild(q, 1);
      q_state[q] = QS_ORPHAN;
    end
    reports.delete();
  endfunction

  always @(negedge rst_n)
    recovering = 1;

  always @(posedge clk) begin : observe
    logic [15:0] address;
    logic [15:0] pointer;

    if (!rst_n)
      recovering = 1;

    // link writes accepted in this cycle
    for (int p = 0; p < 2; p++)
      if (lnk_valid[p] && lnk_ready[p]) begin
        address = lnk_addr[16*p +: 16];
        pointer = lnk_data[22*p +: 16];
        // The edge on which the core reset acts still samples the ports as the
        // engine left them, which at power-up is its random start. A write to
        // a free cell then makes no live link, because a cell's link is only
        // read after the cell has been queued and linked again.
        if (recovering && !cell_busy[address])
          continue;
        if (link_live[address] && !recovering)
          fail($sformatf("link port %0d writes link[%04h] = %04h over a live link to %04h",
                         p, address, pointer, link_next[address]));
        if (!cell_busy[pointer] && !recovering)
          fail($sformatf("link port %0d writes link[%04h] = %04h, which is not a queued cell",
                         p, address, pointer));
        link_next[address] = pointer;
        link_live[address] = 1;
      end

    // notice of this verdict word
    if (rdr_notice_valid && !recovering)
      case (rdr_notice_kind)
        NT_FREEZE:  on_freeze(rdr_notice_queue, rdr_notice_pointer);
        NT_HANDOFF: on_handoff(rdr_notice_queue, rdr_notice_pointer);
        NT_RESUME:  on_resume(rdr_notice_queue, rdr_notice_pointer, rdr_notice_node);
        default:    on_purge(rdr_notice_pointer);
      endcase

    // verdicts, lane 0 first
    for (int l = 0; l < 2; l++) begin
      int slot_index;
      slot_index = int'((cycle - VERDICT_LATENCY) % 8);
      if (cycle >= VERDICT_LATENCY && ring_valid[slot_index][l]) begin
        logic [11:0] q;
        logic [15:0] c;
        q = ring_queue[slot_index][l];
        c = ring_cell[slot_index][l];
        q_unresolved[q]--;
        if (rdr_valid[l] && rdr_redirect[l] && !recovering) begin
          redirected++;
          if (q_state[q] == QS_NORMAL || q_handoff[q])
            fail($sformatf("cell %04h of queue %03h redirected while the queue manager serves the queue", c, q));
        end else
          append(q, c, recovering || q_state[q] == QS_ORPHAN);
        ring_valid[slot_index][l] = 0;
      end
    end

    // core reset released: rebuild what the engine held
    if (recovering && rst_n) begin
      engine_lost();
      recovering = 0;
    end
  end

  // ==========================================================================
  // Dequeue side
  // ==========================================================================
  function automatic bit can_serve(logic [11:0] q);
    logic [15:0] head;
    head = q_head[q];
    if (head == NULL_CELL)
      return 0;
    case (q_state[q])
      QS_NORMAL:
        return !node_stalled[q_node[q]];
      QS_FREEZING, QS_FROZEN:
        if (q_marker_in[q] && head == q_marker[q])
          return q_state[q] == QS_FROZEN && !q_marker_hold[q] && longint'(cycle) >= q_marker_ok[q] && !recovering;
        else
          return q_old_cells[q] == 0;
      default:
        return 0;
    endcase
  endfunction

  // Takes the head of q off its list and returns the lane event for it.
  function automatic void dequeue(logic [11:0] q, output logic [3:0] kind, output logic [15:0] cell_ptr);
    logic [15:0] head;
    logic [15:0] front;
    head = q_head[q];
    cell_ptr = head;
    if (head == q_tail[q]) begin
      q_head[q] = NULL_CELL;
      q_tail[q] = NULL_CELL;
    end else begin
      if (!link_live[head])
        fail($sformatf("queue %03h: link of cell %04h was never written", q, head));
      q_head[q] = link_next[head];
      if (q_head[q] != q_marker[q] || !q_marker_in[q])
        if (!cell_busy[q_head[q]] || cell_queue[q_head[q]] != q)
          fail($sformatf("queue %03h: link of cell %04h leads to %04h, not a cell of the queue",
                         q, head, q_head[q]));
    end
    link_live[head] = 0;
    if (q_marker_in[q] && head == q_marker[q]) begin
      kind = EV_MARKER;
      q_marker_in[q] = 0;
      marker_busy[head - marker_base] = 0;
      q_state[q] = QS_PARKED;
      markers_seen++;
      return;
    end
    kind = EV_DEQUEUE;
    if (q_cells[q].size() == 0) begin
      fail($sformatf("queue %03h dequeues cell %04h, but no cell was enqueued", q, head));
    end else begin
      front = q_cells[q].pop_front();
      if (front != head)
        fail($sformatf("queue %03h dequeues cell %04h, expected %04h (drop or reorder)", q, head, front));
    end
    if (q_state[q] == QS_FREEZING || q_state[q] == QS_FROZEN) begin
      q_old_cells[q]++;
      dequeues_at_old[q]++;
    end
    cell_busy[head] = 0;
    pool.push_back(head);
    dequeued++;
  endfunction

  function automatic logic [11:0] pick_enqueue_queue(output bit found);
    logic [11:0] q;
    found = 0;
    if (frozen_list.size() > 0 && int'(rnd() % 100) < frozen_bias) begin
      found = 1;
      return frozen_list[rnd() % frozen_list.size()];
    end
    if (enq_list.size() == 0)
      return '0;
    found = 1;
    q = enq_list[rnd() % enq_list.size()];
    return q;
  endfunction

  // ==========================================================================
  // Lane driver
  // ==========================================================================
  always @(negedge clk) begin : drive
    int          ring_index;
    int          lane;
    logic [3:0]  kind;
    logic [15:0] cell_ptr;
    logic [11:0] q;
    bit          found;
    logic [1:0]  ready;

    ring_index = int'(cycle % 8);
    ev_valid = '0;
    ev_kind  = '0;
    ev_queue = '0;
    ev_cell  = '0;
    ring_valid[ring_index][0] = 0;
    ring_valid[ring_index][1] = 0;

    // enqueue lanes
    for (int l = 0; l < 2; l++) begin
      found = 0;
      if (enq_force_valid[l]) begin
        q = enq_force_queue[l];
        found = 1;
        enq_force_valid[l] = 0;
      end else if (drive_enable && int'(rnd() % 100) < enq_percent)
        q = pick_enqueue_queue(found);
      if (found && pool.size() > 0) begin
        cell_ptr = take_cell();
        cell_queue[cell_ptr] = q;
        q_cells[q].push_back(cell_ptr);
        q_unresolved[q]++;
        ring_valid[ring_index][l] = 1;
        ring_queue[ring_index][l] = q;
        ring_cell[ring_index][l]  = cell_ptr;
        ev_valid[l]          = 1;
        ev_kind[4*l +: 4]    = EV_ENQUEUE;
        ev_queue[12*l +: 12] = q;
        ev_cell[16*l +: 16]  = cell_ptr;
        enqueued++;
      end
    end

    // dequeue lanes: forced, reports, frozen queues, then the rest
    lane = 2;
    for (int l = 0; l < 2; l++)
      if (deq_force_valid[l]) begin
        q = deq_force_queue[l];
        deq_force_valid[l] = 0;
        if (q_head[q] == NULL_CELL)
          fail($sformatf("forced dequeue of empty queue %03h", q));
        else begin
          dequeue(q, kind, cell_ptr);
          ev_valid[2+l]          = 1;
          ev_kind[4*(2+l) +: 4]  = kind;
          ev_queue[12*(2+l) +: 12] = q;
          ev_cell[16*(2+l) +: 16]  = cell_ptr;
        end
        lane = 4;
      end
    while (lane < 4 && reports.size() > 0 && reports[0].due <= longint'(cycle)) begin
      report_t r;
      r = reports.pop_front();
      ev_valid[lane]             = 1;
      ev_kind[4*lane +: 4]       = r.kind;
      ev_queue[12*lane +: 12]    = r.queue;
      ev_cell[16*lane +: 16]     = r.cell_ptr;
      if (r.kind == EV_FROZEN) begin
        q_state[r.queue] = QS_FROZEN;
        q_marker_hold[r.queue] = hold_new_markers;
        q_marker_ok[r.queue] = longint'(cycle) + rnd_range(marker_delay_min, marker_delay_max);
      end else if (r.kind == EV_FROZEN_EMPTY)
        q_state[r.queue] = QS_PARKED;
      lane++;
    end
    if (drive_enable) begin
      for (int i = 0; i < frozen_list.size() && lane < 4; i++) begin
        q = frozen_list[i];
        if (can_serve(q) && (int'(rnd() % 100) < deq_percent || q_head[q] == q_marker[q])) begin
          dequeue(q, kind, cell_ptr);
          ev_valid[lane]          = 1;
          ev_kind[4*lane +: 4]    = kind;
          ev_queue[12*lane +: 12] = q;
          ev_cell[16*lane +: 16]  = cell_ptr;
          lane++;
        end
      end
      for (int i = 0; i < serve_list.size() && lane < 4; i++) begin
        if (int'(rnd() % 100) >= deq_percent)
          break;
        serve_next = (serve_next + 1) % serve_list.size();
        q = serve_list[serve_next];
        if (q_state[q] == QS_NORMAL && can_serve(q)) begin
          dequeue(q, kind, cell_ptr);
          ev_valid[lane]          = 1;
          ev_kind[4*lane +: 4]    = kind;
          ev_queue[12*lane +: 12] = q;
          ev_cell[16*lane +: 16]  = cell_ptr;
          lane++;
        end
      end
    end

    // raw events replace whatever the lane carried
    for (int l = 0; l < 4; l++)
      if (raw_valid[l]) begin
        raw_valid[l] = 0;
        if (l < 2 && ring_valid[ring_index][l])
          fail("raw event placed over a bookkept enqueue");
        ev_valid[l]          = 1;
        ev_kind[4*l +: 4]    = raw_kind[l];
        ev_queue[12*l +: 12] = raw_queue[l];
        ev_cell[16*l +: 16]  = raw_cell[l];
      end

    // fields of a lane without valid must be ignored
    if (idle_decoys && frozen_list.size() > 0)
      for (int l = 0; l < 4; l++)
        if (!ev_valid[l]) begin
          q = frozen_list[rnd() % frozen_list.size()];
          ev_kind[4*l +: 4]    = (l < 2) ? EV_ENQUEUE : ((rnd() % 2 == 0) ? EV_MARKER : EV_FROZEN);
          ev_queue[12*l +: 12] = q;
          ev_cell[16*l +: 16]  = (l >= 2 && q_marker[q] != NULL_CELL) ? q_marker[q] : 16'(rnd());
        end

    for (int l = 0; l < 4; l++)
      if (ev_valid[l])
        lane_events++;

    // link-memory ready
    ready = 2'b11;
    if (lnk_script_len.size() > 0) begin
      ready = lnk_script_val[0];
      lnk_script_len[0]--;
      if (lnk_script_len[0] <= 0) begin
        void'(lnk_script_len.pop_front());
        void'(lnk_script_val.pop_front());
      end
    end else
      for (int p = 0; p < 2; p++)
        if (lnk_interval_used + 2 - $countones(ready) < lnk_budget && int'(rnd() % 100) < lnk_stall_percent)
          ready[p] = 0;
    lnk_ready = ready;
  end

endmodule
