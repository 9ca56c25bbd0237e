// ============================================================================
// freeze_unit.sv : slot states, verdicts, holding chains and notices
// ============================================================================

module freeze_unit
  import qme_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,

  // open: the registered slot load of the hazard filter, and the nodes
  input  logic                                   load_valid,
  input  logic [SLOT_W-1:0]                      load_slot,
  input  logic [NODE_W-1:0]                      open_old_node,
  input  logic [NODE_W-1:0]                      open_new_node,

  // compare stage
  input  logic [ENQ_LANES-1:0][SLOTS-1:0]        hit_enq,
  input  logic [ENQ_LANES-1:0]                   enq_valid,
  input  logic [ENQ_LANES-1:0][CELL_W-1:0]       enq_cell,
  input  logic [SLOTS-1:0][QUEUE_W-1:0]          slot_queue,
  input  logic [CELL_W-1:0]                      marker_base,

  // dequeue-lane results of the drain unit
  input  logic [SLOTS-1:0]                       frozen_accept,
  input  logic [DEQ_LANES-1:0][SLOTS-1:0]        handoff_trigger,
  input  logic                                   handoff_lane_taken,
  output logic [SLOTS-1:0]                       handoff_now,

  // release and resume
  input  logic                                   release_done,
  input  logic [SLOT_W-1:0]                      release_slot,
  input  logic [QUEUE_W-1:0]                     resume_queue,
  input  logic [NODE_W-1:0]                      resume_node,
  input  logic [CELL_W-1:0]                      resume_pointer,
  output logic                                   resume_sent,
  output logic [SLOT_W-1:0]                      resume_slot,

  // purge
  input  logic                                   purge_request,
  output logic                                   purge_sent,

  // slot registers
  output logic [SLOTS-1:0]                       slot_busy,
  output slot_state_t [SLOTS-1:0]                slot_state,
  output logic [SLOTS-1:0]                       slot_redirect,
  output logic [SLOTS-1:0]                       slot_held,
  output logic [SLOTS-1:0][CELL_W-1:0]           slot_first,
  output logic [SLOTS-1:0][NODE_W-1:0]           slot_old_node,
  output logic [SLOTS-1:0][NODE_W-1:0]           slot_new_node,

  // holding-chain records, one cycle after the freeze stage
  output logic [SLOTS-1:0]                       chain_redirected,
  output logic [ENQ_LANES-1:0][SLOTS-1:0]        chain_first,
  output logic [ENQ_LANES-1:0][CELL_W-1:0]       chain_cell,
  output logic [SLOTS-1:0][1:0]                  chain_records,
  output logic [ENQ_LANES-1:0]                   record_valid,
  output logic [ENQ_LANES-1:0][SLOT_W-1:0]       record_slot,
  output logic [ENQ_LANES-1:0][CELL_W-1:0]       record_cell,
  output logic                                   record_lost,
  input  logic                                   journal_room,

  // verdict port
  output logic [ENQ_LANES-1:0]                   rdr_valid,
  output logic [ENQ_LANES-1:0]                   rdr_redirect,
  output logic [ENQ_LANES-1:0][SLOT_W-1:0]       rdr_slot,
  output logic                                   rdr_notice_valid,
  output logic [1:0]                             rdr_notice_kind,
  output logic [QUEUE_W-1:0]                     rdr_notice_queue,
  output logic [CELL_W-1:0]                      rdr_notice_pointer,
  output logic [NODE_W-1:0]                      rdr_notice_node
);

  // ==========================================================================
  // Slot registers
  // ==========================================================================
  slot_state_t [SLOTS-1:0] state_q;
  logic [SLOTS-1:0]        redirect_q;
  logic [SLOTS-1:0]        pending;
  logic [SLOTS-1:0]        held_q;
  logic [SLOTS-1:0]        open_now;
  logic [NODE_W-1:0]       old_node_q;
  logic [NODE_W-1:0]       new_node_q;

  assign open_now = {SLOTS{load_valid}} & slot_decode(load_slot);

  always_ff @(posedge clk) begin
    old_node_q <= open_old_node;
    new_node_q <= open_new_node;
  end

  // ==========================================================================
  // Notice grant
  // ==========================================================================
  // The grant for a cycle's freeze stage is chosen one cycle ahead from the
  // pending slots. RESUME and HANDOFF go before FREEZE, so that a RESUME
  // still waiting is sent ahead of the FREEZE of a new migration of the same
  // queue. Round robin within each group.
  logic [SLOTS-1:0] grant_q;
  logic             grant_purge_q;
  logic [SLOTS-1:0] grant_next;
  logic             grant_purge_next;
  logic [SLOTS-1:0] round_mask_q;
  logic [SLOTS-1:0] round_mask_next;
  logic             purge_pending_q;
  logic [SLOTS-1:0] finish_pending_q;
  logic [SLOTS-1:0] freeze_pending_q;
  logic [SLOTS-1:0] finish_pick;
  logic [SLOTS-1:0] freeze_pick;
  logic [SLOTS-1:0] finish_mask;
  logic [SLOTS-1:0] freeze_mask;

  assign pending = finish_pending_q | freeze_pending_q;

  // Round robin from the slot above the last grant: the lowest request at
  // or above the mask, else the lowest request. The mask for the next round
  // is every slot above the pick, which the prefix OR already holds.
  function automatic logic [2*SLOTS-1:0] round_robin(input logic [SLOTS-1:0] request,
                                                     input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] upper_seen;
    logic [SLOTS-1:0] lower_seen;
    upper      = request & mask;
    upper_seen = prefix_or(upper);
    lower_seen = prefix_or(request);
    if (|upper) begin
      return {upper_seen << 1, upper & ~(upper_seen << 1)};
    end else begin
      return {lower_seen << 1, request & ~(lower_seen << 1)};
    end
  endfunction

  assign {finish_mask, finish_pick} = round_robin(finish_pending_q, round_mask_q);
  assign {freeze_mask, freeze_pick} = round_robin(freeze_pending_q, round_mask_q);

  always_comb begin
    grant_purge_next = 1'b0;
    grant_next       = '0;
    round_mask_next  = round_mask_q;
    if (purge_pending_q) begin
      grant_purge_next = 1'b1;
    end else if (|finish_pending_q) begin
      grant_next      = finish_pick;
      round_mask_next = finish_mask;
    end else if (|freeze_pending_q) begin
      grant_next      = freeze_pick;
      round_mask_next = freeze_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_q         <= '0;
      grant_purge_q   <= 1'b0;
      round_mask_q    <= '0;
      purge_pending_q <= 1'b0;
    end else begin
      grant_q         <= grant_next;
      grant_purge_q   <= grant_purge_next;
      round_mask_q    <= round_mask_next;
      purge_pending_q <= (purge_pending_q & ~grant_purge_next) | purge_request;
    end
  end

  // ==========================================================================
  // Freeze stage
  // ==========================================================================
  // A trigger takes the notice of this verdict word at once when nothing is
  // granted or waiting. Otherwise it waits as a pending notice of its slot.
  logic             fast_free;
  logic [SLOTS-1:0] open_fast;
  logic [SLOTS-1:0] handoff_fast;
  logic [SLOTS-1:0] handoff_trigger_any;
  logic [SLOTS-1:0] apply_freeze;
  logic [SLOTS-1:0] apply_handoff;
  logic [SLOTS-1:0] grant_resume;
  logic [SLOTS-1:0] redirect_effective;
  logic [ENQ_LANES-1:0][SLOTS-1:0] redirected;
  logic [SLOTS-1:0] notice_slot;
  logic             notice_valid;
  logic [1:0]       notice_kind;

  assign fast_free = ~(|grant_q) & ~grant_purge_q & ~(|pending) & ~purge_pending_q;

  assign open_fast           = {SLOTS{fast_free}} & open_now;
  assign handoff_fast        = ({SLOTS{fast_free & ~load_valid}} & handoff_trigger[0])
                             | ({SLOTS{fast_free & ~load_valid & ~handoff_lane_taken}} & handoff_trigger[1]);
  assign handoff_trigger_any = handoff_trigger[0] | handoff_trigger[1];
  assign handoff_now         = handoff_fast;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      apply_freeze[s]  = (grant_q[s] & (state_q[s] == SLOT_FREEZING)) | open_fast[s];
      apply_handoff[s] = (grant_q[s] & (state_q[s] == SLOT_HANDOFF)) | handoff_fast[s];
      grant_resume[s]  = grant_q[s] & (state_q[s] == SLOT_RESUMING);
    end
  end

  // the word's notice applies before its lane verdicts
  assign redirect_effective = (redirect_q | apply_freeze) & ~apply_handoff;

  always_comb begin
    for (int l = 0; l < ENQ_LANES; l++) begin
      redirected[l] = hit_enq[l] & redirect_effective;
    end
  end

  assign notice_slot  = grant_q | open_fast | handoff_fast;
  assign notice_valid = (|notice_slot) | grant_purge_q;

  always_comb begin
    if (grant_purge_q) begin
      notice_kind = NOTICE_PURGE;
    end else if (|grant_resume) begin
      notice_kind = NOTICE_RESUME;
    end else if (|apply_handoff) begin
      notice_kind = NOTICE_HANDOFF;
    end else begin
      notice_kind = NOTICE_FREEZE;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]        release_now;
  logic                    resume_inject;
  logic [SLOTS-1:0]        resume_commit;
  slot_state_t [SLOTS-1:0] state_next;
  logic [SLOTS-1:0]        redirect_next;
  logic [SLOTS-1:0]        finish_next;
  logic [SLOTS-1:0]        freeze_next;

  logic                    r3_notice_valid;
  logic [1:0]              r3_notice_kind;
  logic [SLOTS-1:0]        r3_notice_slot;
  logic [SLOT_W-1:0]       r3_notice_index;

  // RESUME goes straight to the verdict port register when the word in the
  // freeze-stage register carries no notice. It changes no treatment, so it
  // needs no place in a freeze stage.
  assign release_now   = {SLOTS{release_done}} & slot_decode(release_slot);
  assign resume_inject = release_done & ~r3_notice_valid;
  assign resume_commit = resume_inject ? release_now
                       : ({SLOTS{r3_notice_valid & (r3_notice_kind == NOTICE_RESUME)}} & r3_notice_slot);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_next[s]    = state_q[s];
      redirect_next[s] = redirect_q[s];
      finish_next[s]   = finish_pending_q[s] & ~grant_next[s];
      freeze_next[s]   = freeze_pending_q[s] & ~grant_next[s];
      // the default item is the resuming state
      case (state_q[s])
        SLOT_FREE: begin
          if (open_now[s]) begin
            state_next[s]    = SLOT_FREEZING;
            redirect_next[s] = open_fast[s];
            freeze_next[s]   = ~open_fast[s];
          end
        end
        SLOT_FREEZING, SLOT_TAIL_KNOWN: begin
          if (apply_freeze[s]) begin
            redirect_next[s] = 1'b1;
          end
          if (handoff_fast[s]) begin
            state_next[s]    = SLOT_RELEASING;
            redirect_next[s] = 1'b0;
          end else if (handoff_trigger_any[s]) begin
            state_next[s]    = SLOT_HANDOFF;
            finish_next[s]   = 1'b1;
          end else if (frozen_accept[s]) begin
            state_next[s]    = SLOT_TAIL_KNOWN;
          end
        end
        SLOT_HANDOFF: begin
          if (apply_handoff[s]) begin
            state_next[s]    = SLOT_RELEASING;
            redirect_next[s] = 1'b0;
          end
        end
        SLOT_RELEASING: begin
          if (resume_commit[s]) begin
            state_next[s]    = SLOT_FREE;
          end else if (release_now[s]) begin
            state_next[s]    = SLOT_RESUMING;
            finish_next[s]   = 1'b1;
          end
        end
        default: begin
          if (resume_commit[s]) begin
            state_next[s]    = SLOT_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state_q[s] <= SLOT_FREE;
      end
      redirect_q       <= '0;
      finish_pending_q <= '0;
      freeze_pending_q <= '0;
    end else begin
      state_q          <= state_next;
      redirect_q       <= redirect_next;
      finish_pending_q <= finish_next;
      freeze_pending_q <= freeze_next;
    end
  end

  // A slot counts as busy from the cycle after open_valid, while its load is
  // still in the hazard filter's register.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = (state_q[s] != SLOT_FREE) | open_now[s];
    end
  end

  assign slot_state    = state_q;
  assign slot_redirect = redirect_q;
  assign slot_held  = held_q;

  // --------------------------------------------------------------------------
  // Freeze-stage register
  // --------------------------------------------------------------------------
  logic [ENQ_LANES-1:0][SLOTS-1:0]  r3_redirected;
  logic [ENQ_LANES-1:0]             r3_enq_valid;
  logic [ENQ_LANES-1:0][CELL_W-1:0] r3_cell;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r3_redirected   <= '0;
      r3_enq_valid    <= '0;
      r3_notice_valid <= 1'b0;
      r3_notice_kind  <= NOTICE_FREEZE;
      r3_notice_slot  <= '0;
      r3_notice_index <= '0;
    end else begin
      r3_redirected   <= redirected;
      r3_enq_valid    <= enq_valid;
      r3_notice_valid <= notice_valid;
      r3_notice_kind  <= notice_kind;
      r3_notice_slot  <= notice_slot;
      r3_notice_index <= slot_encode(notice_slot);
    end
  end

  always_ff @(posedge clk) begin
    r3_cell <= enq_cell;
  end

  // ==========================================================================
  // Holding chains
  // ==========================================================================
  // The first held cell of a slot is kept here and linked by the splice
  // write. Every later held cell becomes a journal record. When the journal
  // has no room, the records of the word are lost here, so that the hold
  // tail and the link counts follow only the cells that stay in the chain.
  logic [ENQ_LANES-1:0] record_next_valid;

  assign chain_redirected = r3_redirected[0] | r3_redirected[1];
  assign chain_first[0]   = r3_redirected[0] & ~held_q;
  assign chain_first[1]   = r3_redirected[1] & ~held_q & ~r3_redirected[0];
  assign chain_cell       = r3_cell;

  logic [ENQ_LANES-1:0][SLOTS-1:0] journaled;
  logic [ENQ_LANES-1:0][SLOTS-1:0] recorded;
  logic [ENQ_LANES-1:0][SLOTS-1:0] chained;

  assign journaled[0] = r3_redirected[0] & held_q;
  assign journaled[1] = r3_redirected[1] & (held_q | r3_redirected[0]);

  // cells that stay in the chain
  for (genvar l = 0; l < ENQ_LANES; l++) begin : g_chained
    assign recorded[l] = journaled[l] & {SLOTS{journal_room}};
    assign chained[l]  = chain_first[l] | recorded[l];
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      chain_records[s] = {recorded[0][s] & recorded[1][s], recorded[0][s] ^ recorded[1][s]};
    end
  end

  assign record_next_valid[0] = |journaled[0];
  assign record_next_valid[1] = |journaled[1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_q       <= '0;
      record_valid <= '0;
      record_lost  <= 1'b0;
    end else begin
      held_q       <= (held_q | chain_redirected) & ~open_now;
      record_valid <= record_next_valid & {ENQ_LANES{journal_room}};
      record_lost  <= (|record_next_valid) & ~journal_room;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < ENQ_LANES; l++) begin
      record_slot[l] <= slot_encode(r3_redirected[l]);
      record_cell[l] <= r3_cell[l];
    end
  end

  // --------------------------------------------------------------------------
  // Per-slot registers behind clock gates
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][CELL_W-1:0] tail_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              open_clk;
    logic              first_clk;
    logic              tail_clk;
    logic              tail_load;
    logic [NODE_W-1:0] old_node_reg;
    logic [NODE_W-1:0] new_node_reg;
    logic [CELL_W-1:0] first_reg;
    logic [CELL_W-1:0] tail_reg;

    assign tail_load = chained[0][s] | chained[1][s];

    clock_gate u_cg_open (
      .clk       (clk),
      .enable    (open_now[s]),
      .scan_en   (scan_en),
      .gated_clk (open_clk)
    );

    clock_gate u_cg_first (
      .clk       (clk),
      .enable    (chain_first[0][s] | chain_first[1][s]),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    clock_gate u_cg_tail (
      .clk       (clk),
      .enable    (tail_load),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge open_clk) begin
      old_node_reg <= old_node_q;
      new_node_reg <= new_node_q;
    end

    always_ff @(posedge first_clk) begin
      if (chain_first[0][s]) begin
        first_reg <= r3_cell[0];
      end else begin
        first_reg <= r3_cell[1];
      end
    end

    always_ff @(posedge tail_clk) begin
      if (chained[1][s]) begin
        tail_reg <= r3_cell[1];
      end else begin
        tail_reg <= r3_cell[0];
      end
    end

    assign slot_old_node[s] = old_node_reg;
    assign slot_new_node[s] = new_node_reg;
    assign slot_first[s]    = first_reg;
    assign tail_q[s]        = tail_reg;
  end

  // ==========================================================================
  // Verdict port
  // ==========================================================================
  logic [QUEUE_W-1:0] notice_queue;
  logic [NODE_W-1:0]  notice_old_node;
  logic [NODE_W-1:0]  notice_new_node;
  logic [CELL_W-1:0]  notice_tail;
  logic               notice_held;
  logic [CELL_W-1:0]  notice_marker;

  always_comb begin
    notice_queue    = '0;
    notice_old_node = '0;
    notice_new_node = '0;
    notice_tail     = '0;
    for (int s = 0; s < SLOTS; s++) begin
      notice_queue    = notice_queue    | ({QUEUE_W{r3_notice_slot[s]}} & slot_queue[s]);
      notice_old_node = notice_old_node | ({NODE_W{r3_notice_slot[s]}}  & slot_old_node[s]);
      notice_new_node = notice_new_node | ({NODE_W{r3_notice_slot[s]}}  & slot_new_node[s]);
      notice_tail     = notice_tail     | ({CELL_W{r3_notice_slot[s]}}  & tail_q[s]);
    end
    notice_held   = |(r3_notice_slot & held_q);
    notice_marker = marker_base + CELL_W'(r3_notice_index);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rdr_valid          <= '0;
      rdr_redirect       <= '0;
      rdr_slot           <= '0;
      rdr_notice_valid   <= 1'b0;
      rdr_notice_kind    <= '0;
      rdr_notice_queue   <= '0;
      rdr_notice_pointer <= '0;
      rdr_notice_node    <= '0;
      resume_sent        <= 1'b0;
      purge_sent         <= 1'b0;
    end else begin
      for (int l = 0; l < ENQ_LANES; l++) begin
        rdr_valid[l]    <= r3_enq_valid[l];
        rdr_redirect[l] <= |r3_redirected[l];
        rdr_slot[l]     <= slot_encode(r3_redirected[l]);
      end
      resume_sent <= |resume_commit;
      purge_sent  <= r3_notice_valid & (r3_notice_kind == NOTICE_PURGE);
      if (r3_notice_valid) begin
        rdr_notice_valid <= 1'b1;
        rdr_notice_kind  <= r3_notice_kind;
        case (r3_notice_kind)
          NOTICE_FREEZE: begin
            rdr_notice_queue   <= notice_queue;
            rdr_notice_pointer <= notice_marker;
            rdr_notice_node    <= notice_old_node;
          end
          NOTICE_HANDOFF: begin
            rdr_notice_queue   <= notice_queue;
            rdr_notice_pointer <= notice_held ? notice_tail : NULL_CELL;
            rdr_notice_node    <= notice_new_node;
          end
          NOTICE_RESUME: begin
            rdr_notice_queue   <= resume_queue;
            rdr_notice_pointer <= resume_pointer;
            rdr_notice_node    <= resume_node;
          end
          NOTICE_PURGE: begin
            rdr_notice_queue   <= '0;
            rdr_notice_pointer <= marker_base;
            rdr_notice_node    <= '0;
          end
        endcase
      end else if (resume_inject) begin
        rdr_notice_valid   <= 1'b1;
        rdr_notice_kind    <= NOTICE_RESUME;
        rdr_notice_queue   <= resume_queue;
        rdr_notice_pointer <= resume_pointer;
        rdr_notice_node    <= resume_node;
      end else begin
        rdr_notice_valid   <= 1'b0;
        rdr_notice_kind    <= '0;
        rdr_notice_queue   <= '0;
        rdr_notice_pointer <= '0;
        rdr_notice_node    <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    resume_slot <= release_slot;
  end

endmodule
