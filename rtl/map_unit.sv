// ============================================================================
// map_unit.sv : queue-to-node map, lookup port and map sequencer
// ============================================================================

module map_unit
  import qme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,

  // Scheduler lookup port
  input  logic                                 map_req_valid,
  input  logic [QUEUE_W-1:0]                   map_req_queue,
  output logic                                 map_req_ready,
  output logic                                 map_rsp_valid,
  output logic [NODE_W-1:0]                    map_rsp_node,
  output logic                                 map_rsp_migrating,
  output logic                                 map_rsp_error,

  // Command operations
  input  logic                                 op_valid,
  input  logic [1:0]                           op_kind,
  input  logic [QUEUE_W-1:0]                   op_queue,
  input  logic [NODE_W-1:0]                    op_node,
  input  logic [SLOT_W-1:0]                    op_slot,
  output logic                                 op_ready,
  output logic                                 result_valid,
  output logic [7:0]                           result_status,
  output logic [NODE_W-1:0]                    result_node,
  output logic                                 result_migrating,
  output logic [SLOT_W-1:0]                    result_slot,

  // Open
  output logic                                 open_valid,
  output logic [SLOT_W-1:0]                    open_slot,
  output logic [QUEUE_W-1:0]                   open_queue,
  output logic [NODE_W-1:0]                    open_old_node,
  output logic [NODE_W-1:0]                    open_new_node,

  // Release
  input  logic                                 release_valid,
  input  logic [QUEUE_W-1:0]                   release_queue,
  input  logic [NODE_W-1:0]                    release_new_node,
  output logic                                 release_ready,
  output logic                                 release_done,

  // Error reports
  output logic                                 lookup_corrected,
  output logic                                 lookup_uncorrectable,
  output logic [QUEUE_W-1:0]                   lookup_queue,
  output logic                                 engine_corrected,
  output logic                                 engine_uncorrectable,
  output logic [QUEUE_W-1:0]                   engine_queue,

  // Initialisation and BIST
  output logic                                 idle,
  output logic                                 init_busy,
  input  logic                                 bist_active,
  input  logic                                 bist_init_request,
  input  logic [mbist_pkg::BIST_CMD_W-1:0]     bist_cmd,
  output logic [4*mbist_pkg::BIST_STAT_W-1:0]  bist_status
);

  localparam int STAT_W  = mbist_pkg::BIST_STAT_W;
  localparam int DATA_W  = 26;
  localparam int CHECK_W = 6;
  localparam int ENTRY_W = DATA_W + CHECK_W;
  localparam int ROW_W   = 4 * ENTRY_W;
  localparam int ROW_A_W = 8;

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_MIGRATE = 2'd1;
  localparam logic [1:0] OP_WRITE   = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  // --------------------------------------------------------------------------
  // Map banks
  // --------------------------------------------------------------------------
  logic [3:0]             mem_ce;
  logic                   mem_we;
  logic [ROW_A_W-1:0]     mem_addr;
  logic [ROW_W-1:0]       mem_wdata;
  logic [4*ROW_W-1:0]     bank_rdata;

  sram_sp #(.DEPTH(256), .WIDTH(ROW_W)) u_mem_map0 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (mem_ce[0]),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .rdata       (bank_rdata[0*ROW_W +: ROW_W]),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status[0*STAT_W +: STAT_W])
  );

  sram_sp #(.DEPTH(256), .WIDTH(ROW_W)) u_mem_map1 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (mem_ce[1]),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .rdata       (bank_rdata[1*ROW_W +: ROW_W]),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status[1*STAT_W +: STAT_W])
  );

  sram_sp #(.DEPTH(256), .WIDTH(ROW_W)) u_mem_map2 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (mem_ce[2]),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .rdata       (bank_rdata[2*ROW_W +: ROW_W]),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status[2*STAT_W +: STAT_W])
  );

  sram_sp #(.DEPTH(256), .WIDTH(ROW_W)) u_mem_map3 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (mem_ce[3]),
    .we          (mem_we),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .rdata       (bank_rdata[3*ROW_W +: ROW_W]),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status[3*STAT_W +: STAT_W])
  );

  // --------------------------------------------------------------------------
  // Initialisation
  // --------------------------------------------------------------------------
  // Every entry starts as node 0, not migrating. BIST holds the row counter
  // at 0, so the tables are written again as soon as BIST lets go.
  logic [ROW_A_W-1:0]     init_row;
  logic [ENTRY_W-1:0]     init_entry;

  secded_enc #(.DATA_W(DATA_W), .CHECK_W(CHECK_W)) u_init_enc (
    .data (DATA_W'(0)),
    .code (init_entry)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
      init_row  <= '0;
    end else if (bist_active || bist_init_request) begin
      init_busy <= 1'b1;
      init_row  <= '0;
    end else if (init_busy) begin
      init_row  <= init_row + 1'b1;
      init_busy <= init_row != '1;
    end
  end

  // --------------------------------------------------------------------------
  // Map sequencer
  // --------------------------------------------------------------------------
  // One operation at a time. Phase 1 loads the read into the bank flops,
  // phase 4 sees the row, phase 5 checks the entry and loads the write.
  // A release writes in phase 4 from the row as read and ends there.
  logic [2:0]             phase;
  logic [1:0]             kind;
  logic [QUEUE_W-1:0]     seq_queue;
  logic [NODE_W-1:0]      seq_node;
  logic [SLOT_W-1:0]      seq_slot;
  logic                   seq_bist;
  logic [3:0]             seq_bank;
  logic [15:0]            seq_entry;
  logic                   last_phase;
  logic                   can_start;
  logic                   blocked;
  logic                   start_release;
  logic                   start_op;
  logic                   start;

  assign last_phase    = (kind == OP_RELEASE) ? (phase == 3'd4) : (phase == 3'd5);
  assign can_start     = (phase == 3'd0) || last_phase;
  assign blocked       = init_busy || bist_active;
  assign release_ready = can_start && !blocked;
  assign op_ready      = can_start && !blocked && !release_valid;
  assign start_release = release_valid && release_ready;
  assign start_op      = op_valid && op_ready;
  assign start         = start_release || start_op;
  assign idle          = (phase == 3'd0) && !init_busy;

  logic [QUEUE_W-1:0]     start_queue;

  // A release that is offered wins any start, so it steers the operation
  // registers without waiting for the start decision.
  assign start_queue = release_valid ? release_queue : op_queue;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= 3'd0;
      kind  <= OP_READ;
    end else if (start) begin
      phase <= 3'd1;
      kind  <= release_valid ? OP_RELEASE : op_kind;
    end else if (last_phase) begin
      phase <= 3'd0;
    end else if (phase != 3'd0) begin
      phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seq_queue <= start_queue;
      seq_node  <= release_valid ? release_new_node : op_node;
      seq_slot  <= op_slot;
      for (int b = 0; b < 4; b++)
        seq_bank[b] <= start_queue[1:0] == 2'(b);
      for (int s = 0; s < 16; s++)
        seq_entry[s] <= start_queue[3:0] == {2'(s % 4), 2'(s / 4)};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      seq_bist <= 1'b0;
    else if (start)
      seq_bist <= 1'b0;
    else if (bist_active)
      seq_bist <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Engine read
  // --------------------------------------------------------------------------
  logic [ROW_W-1:0]       engine_row;
  logic [ENTRY_W-1:0]     engine_code;
  /* verilator lint_off UNUSEDSIGNAL */
  // the upper data bits of an entry are always 0
  logic [DATA_W-1:0]      engine_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   engine_fixed;
  logic                   engine_bad;

  always_comb begin
    engine_row  = '0;
    engine_code = '0;
    for (int b = 0; b < 4; b++) begin
      engine_row = engine_row | (bank_rdata[ROW_W*b +: ROW_W] & {ROW_W{seq_bank[b]}});
      for (int e = 0; e < 4; e++)
        engine_code = engine_code | (bank_rdata[ROW_W*b+ENTRY_W*e +: ENTRY_W] & {ENTRY_W{seq_entry[4*b+e]}});
    end
  end

  secded_dec #(.DATA_W(DATA_W), .CHECK_W(CHECK_W)) u_engine_dec (
    .code          (engine_code),
    .data          (engine_data),
    .corrected     (engine_fixed),
    .uncorrectable (engine_bad)
  );

  logic [ROW_W-1:0]       row;
  logic [NODE_W-1:0]      entry_node;
  logic                   entry_migrating;
  logic [SLOT_W-1:0]      entry_slot;
  logic                   entry_fixed;
  logic                   entry_bad;
  logic                   entry_bist;
  logic [QUEUE_W-1:0]     entry_queue;
  logic                   entry_report;

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      row             <= engine_row;
      entry_node      <= engine_data[8:0];
      entry_migrating <= engine_data[9];
      entry_slot      <= engine_data[15:10];
      entry_fixed     <= engine_fixed;
      entry_bad       <= engine_bad;
      entry_bist      <= seq_bist || bist_active;
      entry_queue     <= seq_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      entry_report <= 1'b0;
    else
      entry_report <= phase == 3'd4;
  end

  // --------------------------------------------------------------------------
  // Entry checks
  // --------------------------------------------------------------------------
  // MAP_WRITE repairs an uncorrectable entry, since it does not depend on
  // the old fields.
  logic [7:0]             check_status;
  logic                   write_entry;

  always_comb begin
    if (seq_bist || bist_active)
      check_status = ST_NOT_READY;
    else if (entry_bad && kind != OP_WRITE)
      check_status = ST_UNCORRECTABLE;
    else if (entry_migrating && !entry_bad && kind != OP_READ)
      check_status = ST_MIGRATING;
    else if (kind == OP_MIGRATE && entry_node == seq_node)
      check_status = ST_SAME_NODE;
    else
      check_status = ST_OK;
  end

  assign write_entry = (phase == 3'd5) && (kind == OP_MIGRATE || kind == OP_WRITE) && check_status == ST_OK;

  // --------------------------------------------------------------------------
  // Engine write
  // --------------------------------------------------------------------------
  logic [DATA_W-1:0]      new_data;
  logic [ENTRY_W-1:0]     new_entry;
  logic [ROW_W-1:0]       merge_source;
  logic [ROW_W-1:0]       merged_row;
  logic                   release_write;
  logic                   engine_write;
  logic                   engine_read;

  always_comb begin
    new_data = '0;
    if (kind == OP_MIGRATE) begin
      new_data[15:10] = seq_slot;
      new_data[9]     = 1'b1;
      new_data[8:0]   = entry_node;
    end else begin
      new_data[8:0]   = seq_node;
    end
  end

  secded_enc #(.DATA_W(DATA_W), .CHECK_W(CHECK_W)) u_entry_enc (
    .data (new_data),
    .code (new_entry)
  );

  assign merge_source = (kind == OP_RELEASE) ? engine_row : row;

  always_comb begin
    for (int e = 0; e < 4; e++)
      merged_row[ENTRY_W*e +: ENTRY_W] = (seq_queue[3:2] == 2'(e)) ? new_entry : merge_source[ENTRY_W*e +: ENTRY_W];
  end

  assign release_write = (phase == 3'd4) && (kind == OP_RELEASE) && !seq_bist && !bist_active;
  assign engine_write  = write_entry || release_write;
  assign engine_read   = phase == 3'd1;

  // --------------------------------------------------------------------------
  // Bank input flops
  // --------------------------------------------------------------------------
  // A lookup owns the banks whenever map_req_ready is high. The sequencer
  // drops it one cycle ahead of each of its own bank cycles.
  logic                   engine_next;

  assign engine_next = start
                    || (phase == 3'd4 && (kind == OP_MIGRATE || kind == OP_WRITE))
                    || (phase == 3'd3 && kind == OP_RELEASE);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      map_req_ready <= 1'b0;
    else
      map_req_ready <= !engine_next && !bist_active && !bist_init_request && !(init_busy && init_row != '1);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end else if (init_busy) begin
      mem_ce <= '1;
      mem_we <= 1'b1;
    end else if (!map_req_ready) begin
      mem_ce <= (engine_read || engine_write) ? seq_bank : 4'b0000;
      mem_we <= engine_write;
    end else begin
      for (int b = 0; b < 4; b++)
        mem_ce[b] <= map_req_valid && map_req_queue[1:0] == 2'(b);
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy)
      mem_addr <= init_row;
    else if (!map_req_ready)
      mem_addr <= seq_queue[QUEUE_W-1:4];
    else
      mem_addr <= map_req_queue[QUEUE_W-1:4];
  end

  always_ff @(posedge clk) begin
    if (init_busy)
      mem_wdata <= {4{init_entry}};
    else if (engine_write)
      mem_wdata <= merged_row;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid         <= 1'b0;
      release_done         <= 1'b0;
      engine_corrected     <= 1'b0;
      engine_uncorrectable <= 1'b0;
    end else begin
      result_valid         <= phase == 3'd5;
      release_done         <= phase == 3'd2 && kind == OP_RELEASE;
      engine_corrected     <= entry_report && entry_fixed && !entry_bist;
      engine_uncorrectable <= entry_report && entry_bad && !entry_bist;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd5) begin
      result_status    <= check_status;
      result_node      <= entry_node;
      result_migrating <= entry_migrating;
      result_slot      <= entry_slot;
    end
    if (entry_report)
      engine_queue <= entry_queue;
  end

  // open_valid leaves in the cycle that loads the map write. No lookup can be
  // accepted in that cycle, so every lookup accepted from it on sees the flag.
  assign open_valid    = write_entry && kind == OP_MIGRATE;
  assign open_slot     = seq_slot;
  assign open_queue    = seq_queue;
  assign open_old_node = entry_node;
  assign open_new_node = seq_node;

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------
  // Accepted in cycle n, bank read in n+1, wrapper output in n+3, response
  // on the pins in n+4. map_req_ready falls in the cycle after BIST starts,
  // so the last lookup has read its bank before the collars take it.
  logic                   lookup_accept;
  logic [3:1]             stage_valid;
  logic [3:0]             stage1_select;
  logic [3:0]             stage2_select;
  logic [15:0]            stage3_select;
  logic [QUEUE_W-1:0]     stage1_queue;
  logic [QUEUE_W-1:0]     stage2_queue;
  logic [QUEUE_W-1:0]     stage3_queue;

  assign lookup_accept = map_req_valid && map_req_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], lookup_accept};
    end
  end

  always_ff @(posedge clk) begin
    stage1_select <= map_req_queue[3:0];
    stage1_queue  <= map_req_queue;
    stage2_select <= stage1_select;
    stage2_queue  <= stage1_queue;
    stage3_queue  <= stage2_queue;
    for (int s = 0; s < 16; s++)
      stage3_select[s] <= stage2_select == {2'(s % 4), 2'(s / 4)};
  end

  logic [ENTRY_W-1:0]     lookup_code;
  /* verilator lint_off UNUSEDSIGNAL */
  // the upper data bits of an entry are always 0
  logic [DATA_W-1:0]      lookup_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   lookup_fixed;
  logic                   lookup_bad;

  always_comb begin
    lookup_code = '0;
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < 4; e++)
        lookup_code = lookup_code | (bank_rdata[ROW_W*b+ENTRY_W*e +: ENTRY_W] & {ENTRY_W{stage3_select[4*b+e]}});
  end

  secded_dec #(.DATA_W(DATA_W), .CHECK_W(CHECK_W)) u_lookup_dec (
    .code          (lookup_code),
    .data          (lookup_data),
    .corrected     (lookup_fixed),
    .uncorrectable (lookup_bad)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      map_rsp_valid        <= 1'b0;
      map_rsp_node         <= '0;
      map_rsp_migrating    <= 1'b0;
      map_rsp_error        <= 1'b0;
      lookup_corrected     <= 1'b0;
      lookup_uncorrectable <= 1'b0;
    end else begin
      map_rsp_valid        <= stage_valid[3];
      map_rsp_node         <= lookup_data[8:0];
      map_rsp_migrating    <= lookup_data[9];
      map_rsp_error        <= stage_valid[3] && lookup_bad;
      lookup_corrected     <= stage_valid[3] && lookup_fixed;
      lookup_uncorrectable <= stage_valid[3] && lookup_bad;
    end
  end

  always_ff @(posedge clk) begin
    lookup_queue <= stage3_queue;
  end

endmodule
