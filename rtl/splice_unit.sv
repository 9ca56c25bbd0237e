// ============================================================================
// splice_unit.sv : splice journal, link counts and link-write ports
// ============================================================================

module splice_unit
  import qme_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         core_rst_n,
  input  logic                                         scan_en,
  input  logic [mbist_pkg::BIST_CMD_W-1:0]             bist_cmd,
  output logic [JOURNAL_MACROS*mbist_pkg::BIST_STAT_W-1:0] bist_status,

  // journal records, lane 0 first
  input  logic [ENQ_LANES-1:0]                         record_valid,
  input  logic [ENQ_LANES-1:0][SLOT_W-1:0]             record_slot,
  input  logic [ENQ_LANES-1:0][CELL_W-1:0]             record_cell,
  input  logic                                         record_lost,
  output logic                                         journal_room,

  // holding chains and frozen tails
  input  logic [ENQ_LANES-1:0][SLOTS-1:0]              chain_first,
  input  logic [ENQ_LANES-1:0][CELL_W-1:0]             chain_cell,
  input  logic [SLOTS-1:0][1:0]                        chain_records,
  input  logic [SLOTS-1:0]                             splice_start,
  input  logic [DEQ_LANES-1:0][SLOTS-1:0]              frozen_tail_load,
  input  logic [DEQ_LANES-1:0][CELL_W-1:0]             frozen_tail_cell,
  input  logic [SLOTS-1:0][CELL_W-1:0]                 slot_first,

  // link-write ports
  output logic [LINK_PORTS-1:0]                        lnk_valid,
  output logic [LINK_PORTS-1:0][CELL_W-1:0]            lnk_addr,
  output logic [LINK_PORTS-1:0][LINK_DATA_W-1:0]       lnk_data,
  input  logic [LINK_PORTS-1:0]                        lnk_ready,

  // link state and errors
  output logic [SLOTS-1:0]                             link_idle,
  output logic [LINK_PORTS-1:0]                        link_done_valid,
  output logic [LINK_PORTS-1:0][SLOT_W-1:0]            link_done_slot,
  output logic                                         journal_stopped,
  output logic                                         journal_overflow,
  output logic                                         journal_corrected,
  output logic                                         journal_fatal,
  output logic [7:0]                                   journal_fatal_row,
  output logic                                         journal_fatal_odd,
  output logic [SLOTS-1:0]                             journal_fatal_slots
);

  localparam int ADDR_W       = $clog2(JOURNAL_DEPTH);
  localparam int ROW_W        = 2 * RECORD_W;
  localparam int SLOT_INDEX_W = $clog2(SLOTS);
  localparam int KEPT_W       = RECORD_W - SLOT_W + SLOT_INDEX_W;
  localparam int STORED_W     = 2 * KEPT_W;
  localparam int OUT_DEPTH    = 16;
  localparam int OUT_W        = $clog2(OUT_DEPTH);
  localparam int WRITE_DEPTH  = 4;
  localparam int WRITE_W      = $clog2(WRITE_DEPTH);

  typedef struct packed {
    logic [CELL_W-1:0] pointer;
    logic [SLOT_W-1:0] slot;
  } record_t;

  typedef struct packed {
    logic [CELL_W-1:0]      addr;
    logic [LINK_DATA_W-1:0] data;
    logic [SLOT_W-1:0]      slot;
  } link_t;

  // Journal row data: record r in bits 23r+22:23r as {valid, cell, slot}
  function automatic logic [JOURNAL_DATA_W-1:0] row_data(input logic [ROW_W-1:0] row);
    return JOURNAL_DATA_W'(row);
  endfunction

  function automatic record_t row_record(input logic [ROW_W-1:0] row, input int r);
    record_t result;
    result.slot = row[RECORD_W*r +: SLOT_W];
    result.pointer = row[RECORD_W*r + SLOT_W +: CELL_W];
    return result;
  endfunction

  function automatic logic row_valid(input logic [ROW_W-1:0] row, input int r);
    return row[RECORD_W*r + RECORD_W - 1];
  endfunction

  // Rows are registered without the slot bits above SLOTS, and codewords
  // without their padding, and those zeros are put back after the register.
  // A register that only ever loads 0 keeps a random start value in the
  // hierarchical netlist but is folded to 0 when the design is flattened.
  function automatic logic [STORED_W-1:0] row_store(input logic [ROW_W-1:0] row);
    logic [STORED_W-1:0] result;
    for (int r = 0; r < 2; r++) begin
      result[KEPT_W*r +: KEPT_W] = {row[RECORD_W*r + SLOT_W +: CELL_W + 1], row[RECORD_W*r +: SLOT_INDEX_W]};
    end
    return result;
  endfunction

  function automatic logic [ROW_W-1:0] row_load(input logic [STORED_W-1:0] stored);
    logic [ROW_W-1:0] result;
    for (int r = 0; r < 2; r++) begin
      result[RECORD_W*r +: RECORD_W] = {stored[KEPT_W*r + SLOT_INDEX_W +: CELL_W + 1], SLOT_W'(stored[KEPT_W*r +: SLOT_INDEX_W])};
    end
    return result;
  endfunction

  logic stopped_q;

  // ==========================================================================
  // Incoming row
  // ==========================================================================
  logic                in_valid;
  logic [ROW_W-1:0]    in_row;
  logic [STORED_W-1:0] in_stored;

  always_comb begin
    in_valid = (|record_valid) & ~stopped_q;
    if (record_valid[0]) begin
      in_row = {record_valid[1], record_cell[1], record_slot[1], 1'b1, record_cell[0], record_slot[0]};
    end else begin
      in_row = {1'b0, record_cell[0], record_slot[0], record_valid[1], record_cell[1], record_slot[1]};
    end
  end

  assign in_stored = row_store(in_row);

  // ==========================================================================
  // Journal control
  // ==========================================================================
  // Rows are written to the two macros in pairs, the older row of a pair to
  // journal0 and the newer to journal1 at one address, and are read back in
  // pairs. A read and a write never share a cycle, so neither macro sees
  // both. The staging row waits for its partner and goes straight to the
  // output buffer when the macros and the read pipeline are empty.
  logic                stage_valid_q;
  logic [STORED_W-1:0] stage_row_q;
  logic [ROW_W-1:0]    stage_row;
  logic [ADDR_W:0]     pairs_q;
  logic [ADDR_W-1:0]   write_ptr_q;
  logic [ADDR_W-1:0]   read_ptr_q;
  logic [ADDR_W-1:0]   land_ptr_q;
  logic [3:0]          read_pipe_q;
  logic [OUT_W:0]      out_level_q;
  logic [1:0]          take;
  logic                room;
  logic                read_room;
  logic                bypass;
  logic                pair_write;
  logic                pair_read;
  logic                landing;

  // The output buffer level counts its records plus four for every pair read
  // still in flight, so a read is only issued when its records will fit.
  // For a pair read, whose records land four cycles later, two records
  // taken in this cycle already count as gone. Without them a read could
  // wait while the buffer held only what the ports use before the next read
  // lands. The bypass keeps the plain test, which keeps the take off its
  // longer path.
  assign room    = (out_level_q <= (OUT_W+1)'(OUT_DEPTH - 4));
  assign landing = read_pipe_q[2];

  assign read_room = room | ((take == 2'd2) & (out_level_q <= (OUT_W+1)'(OUT_DEPTH - 2)));

  always_comb begin
    bypass     = ~stopped_q & (pairs_q == '0) & (read_pipe_q == '0) & room & (stage_valid_q | in_valid);
    pair_write = ~bypass & stage_valid_q & in_valid;
    pair_read  = ~stopped_q & ~pair_write & (pairs_q != '0) & read_room;
  end

  // The macros and the staging register hold 2 x JOURNAL_DEPTH + 1 rows and
  // gain at most one row a cycle. Room means that two places are free, one
  // for the row entering in this cycle and one for the row that the freeze
  // stage decides in it. The freeze stage drops the records of a row when
  // there is no room, so every row that reaches the journal fits. The test
  // is taken from pairs_q, so that the late pair_read enters it last.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      journal_room <= 1'b1;
    end else begin
      journal_room <= ~(((pairs_q == (ADDR_W+1)'(JOURNAL_DEPTH)) & ~pair_read)
                      | ((pairs_q == (ADDR_W+1)'(JOURNAL_DEPTH - 1)) & pair_write));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid_q <= 1'b0;
      pairs_q       <= '0;
      write_ptr_q   <= '0;
      read_ptr_q    <= '0;
      land_ptr_q    <= '0;
      read_pipe_q   <= '0;
    end else begin
      if (bypass | pair_write) begin
        stage_valid_q <= 1'b0;
      end else if (in_valid & ~stage_valid_q) begin
        stage_valid_q <= 1'b1;
      end
      pairs_q     <= pairs_q + (ADDR_W+1)'(pair_write) - (ADDR_W+1)'(pair_read);
      write_ptr_q <= write_ptr_q + ADDR_W'(pair_write);
      read_ptr_q  <= read_ptr_q + ADDR_W'(pair_read);
      land_ptr_q  <= land_ptr_q + ADDR_W'(landing);
      read_pipe_q <= {read_pipe_q[2:0], pair_read};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~stage_valid_q & ~bypass) begin
      stage_row_q <= in_stored;
    end
  end

  assign stage_row = row_load(stage_row_q);

  // --------------------------------------------------------------------------
  // Journal macros
  // --------------------------------------------------------------------------
  logic                                           mem_ce_q;
  logic                                           mem_we_q;
  logic [ADDR_W-1:0]                              mem_addr_q;
  logic [JOURNAL_MACROS-1:0][STORED_W-1:0]        mem_row_q;
  logic [JOURNAL_MACROS-1:0][JOURNAL_CHECK_W-1:0] mem_check_q;
  logic [JOURNAL_MACROS-1:0][JOURNAL_WIDTH-1:0]   mem_wdata;
  logic [JOURNAL_MACROS-1:0][JOURNAL_WIDTH-1:0]   mem_rdata;
  logic [JOURNAL_MACROS-1:0][JOURNAL_WIDTH-1:0]   write_code;
  logic [JOURNAL_MACROS-1:0][JOURNAL_DATA_W-1:0]  read_data;
  logic [JOURNAL_MACROS-1:0]                      read_corrected;
  logic [JOURNAL_MACROS-1:0]                      read_bad;

  secded_enc #(
    .DATA_W  (JOURNAL_DATA_W),
    .CHECK_W (JOURNAL_CHECK_W)
  ) u_enc_even (
    .data (row_data(stage_row)),
    .code (write_code[0])
  );

  secded_enc #(
    .DATA_W  (JOURNAL_DATA_W),
    .CHECK_W (JOURNAL_CHECK_W)
  ) u_enc_odd (
    .data (row_data(row_load(in_stored))),
    .code (write_code[1])
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_ce_q <= pair_write | pair_read;
      mem_we_q <= pair_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write | pair_read) begin
      mem_addr_q <= pair_write ? write_ptr_q : read_ptr_q;
    end
    if (pair_write) begin
      mem_row_q[0]   <= stage_row_q;
      mem_row_q[1]   <= in_stored;
      mem_check_q[0] <= write_code[0][JOURNAL_DATA_W +: JOURNAL_CHECK_W];
      mem_check_q[1] <= write_code[1][JOURNAL_DATA_W +: JOURNAL_CHECK_W];
    end
  end

  for (genvar m = 0; m < JOURNAL_MACROS; m++) begin : g_wdata
    assign mem_wdata[m] = {mem_check_q[m], row_data(row_load(mem_row_q[m]))};
  end

  sram_sp #(
    .DEPTH (JOURNAL_DEPTH),
    .WIDTH (JOURNAL_WIDTH)
  ) u_mem_journal0 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (mem_ce_q),
    .we          (mem_we_q),
    .addr        (mem_addr_q),
    .wdata       (mem_wdata[0]),
    .rdata       (mem_rdata[0]),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status[0 +: mbist_pkg::BIST_STAT_W])
  );

  sram_sp #(
    .DEPTH (JOURNAL_DEPTH),
    .WIDTH (JOURNAL_WIDTH)
  ) u_mem_journal1 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (mem_ce_q),
    .we          (mem_we_q),
    .addr        (mem_addr_q),
    .wdata       (mem_wdata[1]),
    .rdata       (mem_rdata[1]),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status[mbist_pkg::BIST_STAT_W +: mbist_pkg::BIST_STAT_W])
  );

  for (genvar m = 0; m < JOURNAL_MACROS; m++) begin : g_dec
    secded_dec #(
      .DATA_W  (JOURNAL_DATA_W),
      .CHECK_W (JOURNAL_CHECK_W)
    ) u_dec (
      .code          (mem_rdata[m]),
      .data          (read_data[m]),
      .corrected     (read_corrected[m]),
      .uncorrectable (read_bad[m])
    );
  end

  // --------------------------------------------------------------------------
  // Landing register and errors
  // --------------------------------------------------------------------------
  // The decoded pair is registered before it enters the output buffer. An
  // uncorrectable row stops the journal for good: its slot fields cannot be
  // trusted, so no record is used from then on and no release follows.
  logic [JOURNAL_MACROS-1:0][ROW_W-1:0] land_row_q;
  logic                                 land_bad_q;
  logic                                 land_bad_odd_q;
  logic                                 land_fixed_q;
  logic [ADDR_W-1:0]                    land_addr_q;
  logic                                 land_valid;
  logic                                 fatal_now;

  always_ff @(posedge clk) begin
    if (landing) begin
      land_row_q[0] <= ROW_W'(read_data[0]);
      land_row_q[1] <= ROW_W'(read_data[1]);
      land_bad_q     <= |read_bad;
      land_bad_odd_q <= read_bad[1] & ~read_bad[0];
      land_fixed_q   <= |read_corrected;
      land_addr_q    <= land_ptr_q;
    end
  end

  assign land_valid = read_pipe_q[3] & ~land_bad_q & ~stopped_q;
  assign fatal_now  = read_pipe_q[3] & land_bad_q & ~stopped_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stopped_q         <= 1'b0;
      journal_fatal     <= 1'b0;
      journal_corrected <= 1'b0;
      journal_overflow  <= 1'b0;
    end else begin
      stopped_q         <= stopped_q | fatal_now;
      journal_fatal     <= fatal_now;
      journal_corrected <= read_pipe_q[3] & land_fixed_q & ~stopped_q;
      journal_overflow  <= record_lost & ~stopped_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fatal_now) begin
      journal_fatal_row   <= land_addr_q;
      journal_fatal_odd   <= land_bad_odd_q;
      journal_fatal_slots <= ~link_idle;
    end
  end

  assign journal_stopped = stopped_q;

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  record_t [OUT_DEPTH-1:0] out_q;
  logic [OUT_W-1:0]        out_read_q;
  logic [OUT_W-1:0]        out_write_q;
  logic [OUT_W:0]          out_count_q;
  logic [3:0]              push_valid;
  record_t [3:0]           push_record;
  logic [2:0]              push_count;
  logic [3:0][OUT_W-1:0]   push_place;

  always_comb begin
    push_valid  = '0;
    push_record = '0;
    if (bypass) begin
      if (stage_valid_q) begin
        push_valid  = {in_valid & row_valid(in_row, 1), in_valid & row_valid(in_row, 0),
                       row_valid(stage_row, 1), row_valid(stage_row, 0)};
        push_record = {row_record(in_row, 1), row_record(in_row, 0),
                       row_record(stage_row, 1), row_record(stage_row, 0)};
      end else begin
        push_valid  = {2'b00, row_valid(in_row, 1), row_valid(in_row, 0)};
        push_record = {record_t'('0), record_t'('0), row_record(in_row, 1), row_record(in_row, 0)};
      end
    end else if (land_valid) begin
      push_valid  = {row_valid(land_row_q[1], 1), row_valid(land_row_q[1], 0),
                     row_valid(land_row_q[0], 1), row_valid(land_row_q[0], 0)};
      push_record = {row_record(land_row_q[1], 1), row_record(land_row_q[1], 0),
                     row_record(land_row_q[0], 1), row_record(land_row_q[0], 0)};
    end
    push_count = 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]) + 3'(push_valid[3]);
  end

  // valid records are packed in order behind the write pointer
  assign push_place[0] = out_write_q;
  assign push_place[1] = out_write_q + OUT_W'(push_valid[0]);
  assign push_place[2] = out_write_q + OUT_W'(push_valid[0]) + OUT_W'(push_valid[1]);
  assign push_place[3] = out_write_q + OUT_W'(push_valid[0]) + OUT_W'(push_valid[1]) + OUT_W'(push_valid[2]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_valid[i]) begin
        out_q[push_place[i]] <= push_record[i];
      end
    end
  end

  // A landed pair had four places reserved; the ones it does not fill are
  // given back.
  logic [OUT_W:0] level_add;
  logic [OUT_W:0] level_sub;

  always_comb begin
    level_add = (OUT_W+1)'(push_count & {3{bypass}}) + ((OUT_W+1)'(pair_read) << 2);
    level_sub = (OUT_W+1)'(take);
    if (land_valid) begin
      level_sub = level_sub + (OUT_W+1)'(3'd4 - push_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_read_q  <= '0;
      out_write_q <= '0;
      out_count_q <= '0;
      out_level_q <= '0;
    end else begin
      out_read_q  <= out_read_q + OUT_W'(take);
      out_write_q <= out_write_q + OUT_W'(push_count);
      out_count_q <= out_count_q + (OUT_W+1)'(push_count) - (OUT_W+1)'(take);
      out_level_q <= out_level_q + level_add - level_sub;
    end
  end

  // ==========================================================================
  // Record links
  // ==========================================================================
  // Up to two records a cycle move from the output buffer to the process
  // register, and from there, with the link address of their slot, to the
  // write queue. A record links its cell behind the slot's last linked cell.
  // The first held cell starts the chain and is linked by the splice write.
  // When the write queue has room for one record only, the older record
  // moves alone and the newer one takes its place, so that the write queue
  // is refilled in every cycle and keeps a write for each port.
  logic [SLOTS-1:0][CELL_W-1:0] last_q;
  logic [WRITE_W:0]             write_count_q;
  logic [WRITE_W:0]             write_free;
  logic [1:0]                   process_valid_q;
  record_t [1:0]                process_q;
  logic [1:0]                   process_count;
  logic [1:0]                   moved;
  logic                         shift;
  logic                         refill;
  record_t                      head0;
  record_t                      head1;
  logic [CELL_W-1:0]            last0;
  logic [CELL_W-1:0]            last1;
  logic [SLOTS-1:0]             head0_onehot;
  logic [SLOTS-1:0]             head1_onehot;
  logic                         same_slot;
  link_t [1:0]                  link_new;
  logic [1:0][LINK_DATA_W-1:0]  link_code;

  assign write_free    = (WRITE_W+1)'(WRITE_DEPTH) - write_count_q;
  assign process_count = 2'(process_valid_q[0]) + 2'(process_valid_q[1]);

  always_comb begin
    if (stopped_q) begin
      moved = '0;
    end else if (write_free >= (WRITE_W+1)'(process_count)) begin
      moved = process_count;
    end else begin
      moved = 2'(write_free);
    end
  end

  assign shift  = (process_count == 2'd2) & (moved == 2'd1);
  assign refill = ~stopped_q & ((moved != '0) | (process_count == '0));

  always_comb begin
    take = '0;
    if (refill) begin
      if (~shift & (out_count_q >= (OUT_W+1)'(2))) begin
        take = 2'd2;
      end else if (out_count_q != '0) begin
        take = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      process_valid_q <= '0;
    end else if (refill) begin
      process_valid_q <= shift ? {take != '0, 1'b1} : {take == 2'd2, take != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      process_q[0] <= process_q[1];
    end else if (take != '0) begin
      process_q[0] <= out_q[out_read_q];
    end
    if (take != '0) begin
      process_q[1] <= shift ? out_q[out_read_q] : out_q[out_read_q + OUT_W'(1)];
    end
  end

  assign head0        = process_q[0];
  assign head1        = process_q[1];
  assign head0_onehot = slot_decode(head0.slot);
  assign head1_onehot = slot_decode(head1.slot);
  assign same_slot    = (head0.slot == head1.slot);

  always_comb begin
    last0 = '0;
    last1 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      last0 = last0 | ({CELL_W{head0_onehot[s]}} & last_q[s]);
      last1 = last1 | ({CELL_W{head1_onehot[s]}} & last_q[s]);
    end
  end

  secded_enc #(
    .DATA_W  (CELL_W),
    .CHECK_W (LINK_CHECK_W)
  ) u_enc_link0 (
    .data (head0.pointer),
    .code (link_code[0])
  );

  secded_enc #(
    .DATA_W  (CELL_W),
    .CHECK_W (LINK_CHECK_W)
  ) u_enc_link1 (
    .data (head1.pointer),
    .code (link_code[1])
  );

  always_comb begin
    link_new[0].addr = last0;
    link_new[0].data = link_code[0];
    link_new[0].slot = head0.slot;
    link_new[1].addr = same_slot ? head0.pointer : last1;
    link_new[1].data = link_code[1];
    link_new[1].slot = head1.slot;
  end

  // Per-slot last linked cell and frozen tail
  logic [SLOTS-1:0][CELL_W-1:0] frozen_tail_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              last_clk;
    logic              tail_clk;
    logic              last_load;
    logic              tail_load;
    logic [CELL_W-1:0] last_reg;
    logic [CELL_W-1:0] tail_reg;

    assign last_load = chain_first[0][s] | chain_first[1][s]
                     | ((moved != '0) & head0_onehot[s])
                     | ((moved == 2'd2) & head1_onehot[s]);
    assign tail_load = frozen_tail_load[0][s] | frozen_tail_load[1][s];

    clock_gate u_cg_last (
      .clk       (clk),
      .enable    (last_load),
      .scan_en   (scan_en),
      .gated_clk (last_clk)
    );

    clock_gate u_cg_tail (
      .clk       (clk),
      .enable    (tail_load),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge last_clk) begin
      if (chain_first[0][s]) begin
        last_reg <= chain_cell[0];
      end else if (chain_first[1][s]) begin
        last_reg <= chain_cell[1];
      end else if ((moved == 2'd2) & head1_onehot[s]) begin
        last_reg <= head1.pointer;
      end else begin
        last_reg <= head0.pointer;
      end
    end

    always_ff @(posedge tail_clk) begin
      if (frozen_tail_load[0][s]) begin
        tail_reg <= frozen_tail_cell[0];
      end else begin
        tail_reg <= frozen_tail_cell[1];
      end
    end

    assign last_q[s]        = last_reg;
    assign frozen_tail_q[s] = tail_reg;
  end

  // ==========================================================================
  // Splice writes
  // ==========================================================================
  logic [SLOTS-1:0]   splice_wait_q;
  logic               splice_pick_valid_q;
  logic [SLOTS-1:0]   splice_pick_q;
  logic               splice_valid_q;
  link_t              splice_q;
  logic               splice_taken;
  logic [SLOTS-1:0]   splice_pick;
  logic               splice_pick_load;
  logic               splice_load;
  logic [CELL_W-1:0]  splice_addr;
  logic [CELL_W-1:0]  splice_first;
  logic [LINK_DATA_W-1:0] splice_code;

  assign splice_pick      = lowest_one(splice_wait_q);
  assign splice_pick_load = ~splice_pick_valid_q & (|splice_wait_q);
  assign splice_load      = splice_pick_valid_q & ~splice_valid_q;

  always_comb begin
    splice_addr  = '0;
    splice_first = '0;
    for (int s = 0; s < SLOTS; s++) begin
      splice_addr  = splice_addr  | ({CELL_W{splice_pick_q[s]}} & frozen_tail_q[s]);
      splice_first = splice_first | ({CELL_W{splice_pick_q[s]}} & slot_first[s]);
    end
  end

  secded_enc #(
    .DATA_W  (CELL_W),
    .CHECK_W (LINK_CHECK_W)
  ) u_enc_splice (
    .data (splice_first),
    .code (splice_code)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      splice_wait_q       <= '0;
      splice_pick_valid_q <= 1'b0;
      splice_pick_q       <= '0;
      splice_valid_q      <= 1'b0;
    end else begin
      splice_wait_q <= (splice_wait_q & ~({SLOTS{splice_pick_valid_q}} & splice_pick_q)) | splice_start;
      if (splice_pick_load) begin
        splice_pick_valid_q <= 1'b1;
        splice_pick_q       <= splice_pick;
      end else if (splice_load) begin
        splice_pick_valid_q <= 1'b0;
      end
      if (splice_load) begin
        splice_valid_q <= 1'b1;
      end else if (splice_taken) begin
        splice_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (splice_load) begin
      splice_q.addr <= splice_addr;
      splice_q.data <= splice_code;
      splice_q.slot <= slot_encode(splice_pick_q);
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================
  link_t [WRITE_DEPTH-1:0] write_q;
  logic [WRITE_W-1:0]      write_read_q;
  logic [WRITE_W-1:0]      write_write_q;
  logic [1:0]              write_pop;

  always_ff @(posedge clk) begin
    if (moved != '0) begin
      write_q[write_write_q] <= link_new[0];
    end
    if (moved == 2'd2) begin
      write_q[write_write_q + WRITE_W'(1)] <= link_new[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_read_q  <= '0;
      write_write_q <= '0;
      write_count_q <= '0;
    end else begin
      write_read_q  <= write_read_q + WRITE_W'(write_pop);
      write_write_q <= write_write_q + WRITE_W'(moved);
      write_count_q <= write_count_q + (WRITE_W+1)'(moved) - (WRITE_W+1)'(write_pop);
    end
  end

  // ==========================================================================
  // Link ports
  // ==========================================================================
  // The splice write goes ahead of the queued record writes. A port takes
  // the next write in the cycle that its current one is accepted.
  link_t                    next0;
  link_t                    next1;
  logic                     next0_valid;
  logic                     next1_valid;
  logic [LINK_PORTS-1:0]    port_free;
  link_t [LINK_PORTS-1:0]   port_q;
  logic [LINK_PORTS-1:0]    port_valid_q;
  logic [1:0]               used;
  logic [LINK_PORTS-1:0]    accepted_q;
  logic [LINK_PORTS-1:0][SLOT_W-1:0] accepted_slot_q;
  logic                     write_any;
  logic                     write_two;

  assign write_any = ~stopped_q & (write_count_q != '0);
  assign write_two = ~stopped_q & (write_count_q >= (WRITE_W+1)'(2));

  always_comb begin
    if (splice_valid_q & ~stopped_q) begin
      next0       = splice_q;
      next0_valid = 1'b1;
      next1       = write_q[write_read_q];
      next1_valid = write_any;
    end else begin
      next0       = write_q[write_read_q];
      next0_valid = write_any;
      next1       = write_q[write_read_q + WRITE_W'(1)];
      next1_valid = write_two;
    end
  end

  assign port_free = ~port_valid_q | lnk_ready;

  logic [LINK_PORTS-1:0] port_load;

  assign port_load[0] = port_free[0] & next0_valid;
  assign port_load[1] = port_free[1] & (port_free[0] ? next1_valid : next0_valid);
  assign used         = 2'(port_load[0]) + 2'(port_load[1]);

  assign splice_taken = splice_valid_q & ~stopped_q & (used != '0);
  assign write_pop    = used - 2'(splice_taken);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid_q <= '0;
    end else begin
      if (port_free[0]) begin
        port_valid_q[0] <= next0_valid;
      end
      if (port_free[1]) begin
        port_valid_q[1] <= port_free[0] ? next1_valid : next0_valid;
      end
    end
  end

  // the address and data pins change only with a new write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_q <= '0;
    end else begin
      if (port_load[0]) begin
        port_q[0] <= next0;
      end
      if (port_load[1]) begin
        port_q[1] <= port_free[0] ? next1 : next0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < LINK_PORTS; p++) begin
      lnk_valid[p] = port_valid_q[p];
      lnk_addr[p]  = port_q[p].addr;
      lnk_data[p]  = port_q[p].data;
    end
  end

  // ==========================================================================
  // Link counts
  // ==========================================================================
  // Each slot counts the link writes it still owes: journal records and its
  // splice write, less the writes accepted on the ports. A record lost to an
  // overflow is never counted. The change of each cycle is registered first
  // and added in the next, so a slot is idle only when both are 0.
  logic [SLOTS-1:0][LINK_COUNT_W-1:0] count_q;
  logic [SLOTS-1:0][2:0]               change_q;
  logic [LINK_PORTS-1:0]               accept_now;
  logic [LINK_PORTS-1:0][SLOTS-1:0]    paid_port;
  logic [SLOTS-1:0][LINK_COUNT_W-1:0] change_wide;
  logic [SLOTS-1:0][2:0]               owed;
  logic [SLOTS-1:0][2:0]               paid;

  assign accept_now = port_valid_q & lnk_ready;

  always_comb begin
    for (int p = 0; p < LINK_PORTS; p++) begin
      paid_port[p] = {SLOTS{accept_now[p]}} & slot_decode(port_q[p].slot);
    end
    for (int s = 0; s < SLOTS; s++) begin
      owed[s] = 3'(chain_records[s]) + 3'(splice_start[s]);
      paid[s] = 3'(paid_port[0][s]) + 3'(paid_port[1][s]);
    end
  end

  // the change is signed, -2 to +3
  for (genvar s = 0; s < SLOTS; s++) begin : g_change
    assign change_wide[s] = {{(LINK_COUNT_W-3){change_q[s][2]}}, change_q[s]};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_q  <= '0;
      change_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        change_q[s] <= owed[s] - paid[s];
        count_q[s]  <= count_q[s] + change_wide[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      link_idle[s] = (count_q[s] == '0) & (change_q[s] == '0);
    end
  end

  // accepted writes, two cycles on, name the slot for the release check
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      accepted_q      <= '0;
      link_done_valid <= '0;
    end else begin
      accepted_q      <= accept_now;
      link_done_valid <= accepted_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LINK_PORTS; p++) begin
      accepted_slot_q[p] <= port_q[p].slot;
      link_done_slot[p]  <= accepted_slot_q[p];
    end
  end

endmodule
