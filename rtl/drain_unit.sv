// ============================================================================
// drain_unit.sv : dequeue-lane events, splice trigger and release
// ============================================================================

module drain_unit
  import qme_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst_n,

  // compare stage, dequeue lanes
  input  logic [DEQ_LANES-1:0][SLOTS-1:0]        hit_deq,
  input  logic [DEQ_LANES-1:0][SLOT_W-1:0]       deq_hit_slot,
  input  logic [DEQ_LANES-1:0]                   deq_marker,
  input  logic [DEQ_LANES-1:0]                   deq_frozen,
  input  logic [DEQ_LANES-1:0]                   deq_frozen_empty,
  input  logic [DEQ_LANES-1:0]                   deq_purged,
  input  logic [DEQ_LANES-1:0][CELL_W-1:0]       deq_cell,
  input  logic [DEQ_LANES-1:0]                   deq_marker_ok,
  input  logic [DEQ_LANES-1:0][SLOT_W-1:0]       deq_marker_slot,
  input  logic [LANES-1:0]                       lane_bad,
  input  logic                                   lane_any,
  input  logic                                   bist_active,

  // slot registers
  input  logic                                   load_valid,
  input  logic [SLOT_W-1:0]                      load_slot,
  input  slot_state_t [SLOTS-1:0]                slot_state,
  input  logic [SLOTS-1:0]                       slot_redirect,
  input  logic [SLOTS-1:0]                       slot_held,
  input  logic [SLOTS-1:0][CELL_W-1:0]           slot_first,
  input  logic [SLOTS-1:0][QUEUE_W-1:0]          slot_queue,
  input  logic [SLOTS-1:0][NODE_W-1:0]           slot_old_node,
  input  logic [SLOTS-1:0][NODE_W-1:0]           slot_new_node,
  input  logic [SLOTS-1:0]                       chain_redirected,
  input  logic [SLOTS-1:0][1:0]                  chain_records,
  input  logic [ENQ_LANES-1:0][SLOTS-1:0]        chain_first,
  input  logic [ENQ_LANES-1:0][CELL_W-1:0]       chain_cell,

  // freeze stage
  output logic [SLOTS-1:0]                       frozen_accept,
  output logic [DEQ_LANES-1:0][SLOTS-1:0]        handoff_trigger,
  output logic                                   handoff_lane_taken,
  input  logic [SLOTS-1:0]                       handoff_now,

  // splice unit
  output logic [SLOTS-1:0]                       splice_start,
  output logic [DEQ_LANES-1:0][SLOTS-1:0]        frozen_tail_load,
  output logic [DEQ_LANES-1:0][CELL_W-1:0]       frozen_tail_cell,
  input  logic [SLOTS-1:0]                       link_idle,
  input  logic [LINK_PORTS-1:0]                  link_done_valid,
  input  logic [LINK_PORTS-1:0][SLOT_W-1:0]      link_done_slot,
  input  logic                                   journal_stopped,

  // release
  output logic                                   release_valid,
  output logic [SLOT_W-1:0]                      release_slot,
  output logic [QUEUE_W-1:0]                     release_queue,
  output logic [NODE_W-1:0]                      release_old_node,
  output logic [NODE_W-1:0]                      release_new_node,
  input  logic                                   release_ready,
  input  logic                                   resume_sent,
  output logic [QUEUE_W-1:0]                     resume_queue,
  output logic [NODE_W-1:0]                      resume_node,
  output logic [CELL_W-1:0]                      resume_pointer,

  // purge and reports
  input  logic                                   purge_sent,
  output logic                                   purged_seen,
  output logic [2:0]                             protocol_errors,
  output logic                                   bist_lane_event
);

  // ==========================================================================
  // Expected events
  // ==========================================================================
  // Lane 3 sees the slot state as lane 2 left it, so FROZEN on lane 2 and
  // MARKER on lane 3 are both taken in one cycle.
  logic [SLOTS-1:0]                  frozen_wait;
  logic [SLOTS-1:0]                  tail_known;
  logic [DEQ_LANES-1:0][SLOTS-1:0]   marker_of;
  logic [DEQ_LANES-1:0][SLOTS-1:0]   frozen_hit;
  logic [DEQ_LANES-1:0][SLOTS-1:0]   empty_hit;
  logic [DEQ_LANES-1:0][SLOTS-1:0]   marker_hit;
  logic [SLOTS-1:0]                  frozen_wait_late;
  logic [SLOTS-1:0]                  tail_known_late;
  logic                              events_on;

  assign events_on = ~bist_active;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      frozen_wait[s] = (slot_state[s] == SLOT_FREEZING) & slot_redirect[s];
      tail_known[s]  = (slot_state[s] == SLOT_TAIL_KNOWN);
    end
    for (int l = 0; l < DEQ_LANES; l++) begin
      marker_of[l] = {SLOTS{deq_marker_ok[l]}} & slot_decode(deq_marker_slot[l]);
    end
  end

  assign frozen_hit[0] = {SLOTS{events_on & deq_frozen[0]}}       & hit_deq[0] & frozen_wait;
  assign empty_hit[0]  = {SLOTS{events_on & deq_frozen_empty[0]}} & hit_deq[0] & frozen_wait;
  assign marker_hit[0] = {SLOTS{events_on & deq_marker[0]}}       & hit_deq[0] & marker_of[0] & tail_known;

  assign frozen_wait_late = frozen_wait & ~frozen_hit[0] & ~empty_hit[0];
  assign tail_known_late  = (tail_known & ~marker_hit[0]) | frozen_hit[0];

  assign frozen_hit[1] = {SLOTS{events_on & deq_frozen[1]}}       & hit_deq[1] & frozen_wait_late;
  assign empty_hit[1]  = {SLOTS{events_on & deq_frozen_empty[1]}} & hit_deq[1] & frozen_wait_late;
  assign marker_hit[1] = {SLOTS{events_on & deq_marker[1]}}       & hit_deq[1] & marker_of[1] & tail_known_late;

  assign frozen_accept      = frozen_hit[0] | frozen_hit[1];
  assign handoff_trigger[0] = empty_hit[0] | marker_hit[0];
  assign handoff_trigger[1] = empty_hit[1] | marker_hit[1];
  assign handoff_lane_taken = deq_marker[0] | deq_frozen_empty[0];

  // FROZEN(Q, M(s)) needs no splice write
  logic [DEQ_LANES-1:0][SLOTS-1:0] frozen_at_tail;
  logic [SLOTS-1:0]                frozen_at_marker;
  logic [SLOTS-1:0]                head_from_chain;

  always_comb begin
    for (int l = 0; l < DEQ_LANES; l++) begin
      frozen_at_tail[l] = frozen_hit[l] & ~marker_of[l];
    end
  end

  assign frozen_at_marker = (frozen_hit[0] & marker_of[0]) | (frozen_hit[1] & marker_of[1]);
  assign head_from_chain  = frozen_at_marker | empty_hit[0] | empty_hit[1];

  // --------------------------------------------------------------------------
  // Purge
  // --------------------------------------------------------------------------
  // Events of migrations open at a core reset can still arrive until PURGED.
  // They are ignored and not counted. PURGED is taken during BIST as well,
  // because a run can start right after PURGE is sent and is not sent again.
  logic                 purge_wait_q;
  logic                 purge_open_q;
  logic [DEQ_LANES-1:0] purged_take;

  assign purged_take[0] = deq_purged[0] & purge_wait_q;
  assign purged_take[1] = deq_purged[1] & purge_wait_q & ~deq_purged[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      purge_wait_q <= 1'b0;
      purge_open_q <= 1'b1;
      purged_seen  <= 1'b0;
    end else begin
      purge_wait_q <= (purge_wait_q & ~(|purged_take)) | purge_sent;
      purge_open_q <= purge_open_q & ~(|purged_take);
      purged_seen  <= |purged_take;
    end
  end

  // --------------------------------------------------------------------------
  // Protocol errors
  // --------------------------------------------------------------------------
  logic [LANES-1:0] lane_error;

  always_comb begin
    for (int l = 0; l < ENQ_LANES; l++) begin
      lane_error[l] = lane_bad[l];
    end
    for (int l = 0; l < DEQ_LANES; l++) begin
      lane_error[ENQ_LANES + l] = lane_bad[ENQ_LANES + l]
                                | (deq_frozen[l] & ~(|frozen_hit[l]) & ~purge_open_q)
                                | (deq_frozen_empty[l] & ~(|empty_hit[l]) & ~purge_open_q)
                                | (deq_marker[l] & ~(|marker_hit[l]) & ~purge_open_q)
                                | (deq_purged[l] & ~purged_take[l]);
    end
  end

  logic [LANES-1:0] lane_error_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_error_q    <= '0;
      protocol_errors <= '0;
      bist_lane_event <= 1'b0;
    end else begin
      lane_error_q    <= lane_error & {LANES{events_on}};
      protocol_errors <= 3'(lane_error_q[0]) + 3'(lane_error_q[1]) + 3'(lane_error_q[2]) + 3'(lane_error_q[3]);
      bist_lane_event <= bist_active & lane_any;
    end
  end

  // ==========================================================================
  // Frozen tail and splice trigger
  // ==========================================================================
  // The splice write link[T] = first held cell starts once both are known.
  logic [DEQ_LANES-1:0][SLOTS-1:0]  r3_frozen_tail;
  logic [SLOTS-1:0]                 r3_head_from_chain;
  logic [DEQ_LANES-1:0][CELL_W-1:0] r3_cell;
  logic [SLOTS-1:0]                 r3_frozen_tail_any;
  logic [SLOTS-1:0]                 tail_wait_q;
  logic [SLOTS-1:0]                 head_from_chain_q;
  logic [SLOTS-1:0]                 open_now;
  logic [SLOTS-1:0]                 chain_pending;

  assign open_now = {SLOTS{load_valid}} & slot_decode(load_slot);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r3_frozen_tail     <= '0;
      r3_head_from_chain <= '0;
      tail_wait_q        <= '0;
      head_from_chain_q  <= '0;
    end else begin
      r3_frozen_tail     <= frozen_at_tail;
      r3_head_from_chain <= head_from_chain;
      tail_wait_q        <= (tail_wait_q | r3_frozen_tail_any) & ~open_now;
      head_from_chain_q  <= (head_from_chain_q | r3_head_from_chain) & ~open_now;
    end
  end

  always_ff @(posedge clk) begin
    r3_cell <= deq_cell;
  end

  assign r3_frozen_tail_any = r3_frozen_tail[0] | r3_frozen_tail[1];
  assign splice_start       = (r3_frozen_tail_any & (slot_held | chain_redirected))
                            | (tail_wait_q & ~slot_held & chain_redirected);
  assign frozen_tail_load   = r3_frozen_tail;
  assign frozen_tail_cell   = r3_cell;

  // Link-write count increments that the splice unit has not yet taken. A
  // first held cell without a splice write (empty queue, or frozen at the
  // marker) owes nothing, so it does not hold back the release.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      chain_pending[s] = (|chain_records[s]) | splice_start[s];
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================
  // One release is open at a time, from release_valid to RESUME on the
  // port. The candidate slot comes from a HANDOFF taken in this freeze
  // stage, from a link write accepted two cycles ago, or from a scan of the
  // releasing slots, in that order.
  logic [SLOTS-1:0]   ready;
  logic [SLOTS-1:0]   ready_fast;
  logic               fast_present;
  logic [SLOT_W-1:0]  fast_slot;
  logic [SLOT_W-1:0]  link_slot;
  logic               scan_valid_q;
  logic [SLOT_W-1:0]  scan_slot_q;
  logic [SLOT_W-1:0]  candidate;
  logic [SLOTS-1:0]   candidate_ready;
  logic [SLOTS-1:0]   candidate_onehot;
  logic               release_busy_q;
  logic               release_go;
  logic [SLOTS-1:0]   head_from_chain_now;
  logic [SLOTS-1:0]   first_now;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = (slot_state[s] == SLOT_RELEASING) & link_idle[s] & ~chain_pending[s];
    end
  end

  // A first held cell in this freeze stage owes a splice write too, although
  // slot_held shows it only in the next cycle.
  assign ready_fast = handoff_now & link_idle & ~chain_pending
                    & ~((frozen_at_tail[0] | frozen_at_tail[1]) & (slot_held | first_now));

  assign fast_present = deq_marker[0] | deq_frozen_empty[0] | deq_marker[1] | deq_frozen_empty[1];

  always_comb begin
    if (handoff_lane_taken) begin
      fast_slot = deq_marker[0] ? deq_marker_slot[0] : deq_hit_slot[0];
    end else begin
      fast_slot = deq_marker[1] ? deq_marker_slot[1] : deq_hit_slot[1];
    end
    link_slot = link_done_valid[0] ? link_done_slot[0] : link_done_slot[1];
  end

  always_comb begin
    if (fast_present) begin
      candidate       = fast_slot;
      candidate_ready = ready_fast;
    end else if (|link_done_valid) begin
      candidate       = link_slot;
      candidate_ready = ready;
    end else begin
      candidate       = scan_slot_q;
      candidate_ready = ready & {SLOTS{scan_valid_q}};
    end
  end

  assign candidate_onehot = slot_decode(candidate);
  assign release_go       = ~release_busy_q & ~journal_stopped & (|(candidate_onehot & candidate_ready));

  // The scan is pipelined over three cycles and checked again on use.
  logic [SLOTS-1:0] ready_q;
  logic [SLOTS-1:0] scan_pick_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q      <= '0;
      scan_pick_q  <= '0;
      scan_valid_q <= 1'b0;
    end else begin
      ready_q      <= ready;
      scan_pick_q  <= lowest_one(ready_q);
      scan_valid_q <= |scan_pick_q;
    end
  end

  always_ff @(posedge clk) begin
    scan_slot_q <= slot_encode(scan_pick_q);
  end

  // --------------------------------------------------------------------------
  // Release fields and the RESUME notice
  // --------------------------------------------------------------------------
  logic [QUEUE_W-1:0] field_queue;
  logic [NODE_W-1:0]  field_old_node;
  logic [NODE_W-1:0]  field_new_node;
  logic [CELL_W-1:0]  field_first;
  logic               field_held;
  logic               field_head;

  assign head_from_chain_now = head_from_chain_q | r3_head_from_chain | head_from_chain;

  // A first held cell in this freeze stage is not yet in the slot's
  // registers, so a release taken in the same cycle reads it here.
  assign first_now = chain_first[0] | chain_first[1];

  always_comb begin
    field_queue    = '0;
    field_old_node = '0;
    field_new_node = '0;
    field_first    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      field_queue    = field_queue    | ({QUEUE_W{candidate_onehot[s]}} & slot_queue[s]);
      field_old_node = field_old_node | ({NODE_W{candidate_onehot[s]}}  & slot_old_node[s]);
      field_new_node = field_new_node | ({NODE_W{candidate_onehot[s]}}  & slot_new_node[s]);
      if (chain_first[0][s]) begin
        field_first  = field_first    | ({CELL_W{candidate_onehot[s]}}  & chain_cell[0]);
      end else if (chain_first[1][s]) begin
        field_first  = field_first    | ({CELL_W{candidate_onehot[s]}}  & chain_cell[1]);
      end else begin
        field_first  = field_first    | ({CELL_W{candidate_onehot[s]}}  & slot_first[s]);
      end
    end
    field_held = |(candidate_onehot & (slot_held | first_now));
    field_head = |(candidate_onehot & head_from_chain_now);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_busy_q <= 1'b0;
      release_valid  <= 1'b0;
    end else begin
      if (release_go) begin
        release_busy_q <= 1'b1;
      end else if (resume_sent) begin
        release_busy_q <= 1'b0;
      end
      if (release_go) begin
        release_valid <= 1'b1;
      end else if (release_ready) begin
        release_valid <= 1'b0;
      end
    end
  end

  // The fields follow the candidate in every cycle without an open release,
  // so that release_go drives only release_valid and not 60 enables. They
  // are read only while the release is open, when they hold.
  always_ff @(posedge clk) begin
    if (!release_busy_q) begin
      release_slot     <= candidate;
      release_queue    <= field_queue;
      release_old_node <= field_old_node;
      release_new_node <= field_new_node;
      resume_queue     <= field_queue;
      resume_node      <= field_new_node;
      if (field_head & field_held) begin
        resume_pointer <= field_first;
      end else begin
        resume_pointer <= NULL_CELL;
      end
    end
  end

endmodule
