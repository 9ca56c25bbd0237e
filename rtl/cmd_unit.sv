// ============================================================================
// cmd_unit.sv : configuration stream, commands, packets and contexts
// ============================================================================

module cmd_unit
  import qme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,

  // Configuration stream
  input  logic                                 cfg_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // operand bits 47:25 name no field of any command
  input  logic [CFG_W-1:0]                     cfg_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 cfg_in_last,
  output logic                                 cfg_in_ready,
  output logic                                 cfg_out_valid,
  output logic [CFG_W-1:0]                     cfg_out_data,
  output logic                                 cfg_out_last,
  input  logic                                 cfg_out_ready,

  // Open
  input  logic [SLOTS-1:0]                     slot_busy,
  output logic                                 open_valid,
  output logic [SLOT_W-1:0]                    open_slot,
  output logic [QUEUE_W-1:0]                   open_queue,
  output logic [NODE_W-1:0]                    open_old_node,
  output logic [NODE_W-1:0]                    open_new_node,

  // Release
  input  logic                                 release_valid,
  input  logic [SLOT_W-1:0]                    release_slot,
  input  logic [QUEUE_W-1:0]                   release_queue,
  input  logic [NODE_W-1:0]                    release_old_node,
  input  logic [NODE_W-1:0]                    release_new_node,
  output logic                                 release_ready,
  output logic                                 release_done,
  output logic [SLOT_W-1:0]                    release_done_slot,
  input  logic                                 resume_sent,
  input  logic [SLOT_W-1:0]                    resume_slot,

  // Purge
  output logic                                 purge_request,
  input  logic                                 purged_seen,

  // Shared state
  output logic [CELL_W-1:0]                    marker_base,
  input  logic [3*SLOTS-1:0]                   slot_state,

  // Events
  input  logic [2:0]                           protocol_errors,
  input  logic                                 bist_lane_event,
  input  logic                                 journal_overflow,
  input  logic                                 journal_corrected,
  input  logic                                 journal_fatal,
  input  logic [7:0]                           journal_fatal_row,
  input  logic                                 journal_fatal_odd,
  input  logic [SLOTS-1:0]                     journal_fatal_slots,

  // BIST
  input  logic                                 bist_active,
  output logic                                 init_done,
  output logic                                 control_idle,
  input  logic [mbist_pkg::BIST_CMD_W-1:0]     bist_cmd,
  output logic [mbist_pkg::BIST_STAT_W-1:0]    bist_status,

  // Map unit
  output logic                                 map_op_valid,
  output logic [1:0]                           map_op_kind,
  output logic [QUEUE_W-1:0]                   map_op_queue,
  output logic [NODE_W-1:0]                    map_op_node,
  output logic [SLOT_W-1:0]                    map_op_slot,
  input  logic                                 map_op_ready,
  input  logic                                 map_result_valid,
  input  logic [7:0]                           map_result_status,
  input  logic [NODE_W-1:0]                    map_result_node,
  input  logic                                 map_result_migrating,
  input  logic [SLOT_W-1:0]                    map_result_slot,
  input  logic                                 map_open_valid,
  input  logic [SLOT_W-1:0]                    map_open_slot,
  input  logic [QUEUE_W-1:0]                   map_open_queue,
  input  logic [NODE_W-1:0]                    map_open_old_node,
  input  logic [NODE_W-1:0]                    map_open_new_node,
  output logic                                 map_release_valid,
  output logic [QUEUE_W-1:0]                   map_release_queue,
  output logic [NODE_W-1:0]                    map_release_new_node,
  input  logic                                 map_release_ready,
  input  logic                                 map_release_done,
  input  logic                                 map_lookup_corrected,
  input  logic                                 map_lookup_uncorrectable,
  input  logic [QUEUE_W-1:0]                   map_lookup_queue,
  input  logic                                 map_engine_corrected,
  input  logic                                 map_engine_uncorrectable,
  input  logic [QUEUE_W-1:0]                   map_engine_queue,
  input  logic                                 map_idle,
  input  logic                                 map_init_busy,

  // Node table
  output logic                                 node_command_valid,
  output logic                                 node_command_read,
  output logic [NODE_W-1:0]                    node_command_node,
  output logic                                 node_release_valid,
  output logic [NODE_W-1:0]                    node_release_node,
  output logic [SLOT_W-1:0]                    node_release_slot,
  input  logic [2:0]                           node_queue_count,
  input  logic                                 node_read_valid,
  input  logic [7:0]                           node_read_status,
  input  logic [6:0]                           node_read_open,
  input  logic [19:0]                          node_read_completed,
  input  logic                                 node_decrement_done,
  input  logic [SLOT_W-1:0]                    node_decrement_slot,
  input  logic                                 node_decrement_drained,
  input  logic                                 node_corrected,
  input  logic                                 node_uncorrectable,
  input  logic [NODE_W-1:0]                    node_error_node,
  input  logic                                 node_idle,
  input  logic                                 node_init_busy
);

  // Release acceptance to release_done in the map sequencer, a fixed schedule
  localparam int RELEASE_CYCLES = 3;

  // Response FIFO behind the output register
  localparam int FIFO_DEPTH = 4;
  localparam int CAPACITY   = FIFO_DEPTH + 1;

  localparam int CTX_DATA_W   = 57;
  localparam int CTX_FIELDS_W = 46;
  localparam int CTX_CHECK_W  = 7;
  localparam int CTX_CODE_W   = CTX_DATA_W + CTX_CHECK_W;

  localparam logic [1:0] MAP_READ    = 2'd0;
  localparam logic [1:0] MAP_MIGRATE = 2'd1;
  localparam logic [1:0] MAP_WRITE   = 2'd2;

  // Command kinds, one-hot
  localparam int K_MIGRATE   = 0;
  localparam int K_MAP_WRITE = 1;
  localparam int K_MAP_READ  = 2;
  localparam int K_NODE_READ = 3;
  localparam int K_SLOT_READ = 4;
  localparam int K_STATUS    = 5;
  localparam int K_SET_BASE  = 6;
  localparam int K_CLEAR     = 7;
  localparam int K_BAD       = 8;
  localparam int KINDS       = 9;

  function automatic logic [KINDS-1:0] decode_opcode(input logic [7:0] opcode);
    logic [KINDS-1:0] kind;
    kind = '0;
    case (opcode)
      CMD_MIGRATE:         kind[K_MIGRATE]   = 1'b1;
      CMD_MAP_WRITE:       kind[K_MAP_WRITE] = 1'b1;
      CMD_MAP_READ:        kind[K_MAP_READ]  = 1'b1;
      CMD_NODE_READ:       kind[K_NODE_READ] = 1'b1;
      CMD_SLOT_READ:       kind[K_SLOT_READ] = 1'b1;
      CMD_STATUS_READ:     kind[K_STATUS]    = 1'b1;
      CMD_SET_MARKER_BASE: kind[K_SET_BASE]  = 1'b1;
      CMD_CLEAR_ERRORS:    kind[K_CLEAR]     = 1'b1;
      default:             kind[K_BAD]       = 1'b1;
    endcase
    return kind;
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] position;
    position = '0;
    for (int p = 7; p >= 0; p--)
      if (bits[p])
        position = 3'(p);
    return position;
  endfunction

  // Lowest set bit of up to 64, as {found, index}. The position inside every group
  // is found alongside the group, so only a mux follows.
  function automatic logic [6:0] lowest_set(input logic [63:0] vector);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_position;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]      = |vector[8*g +: 8];
      group_position[g] = lowest8(vector[8*g +: 8]);
    end
    group = lowest8(group_any);
    return {|group_any, group, group_position[group]};
  endfunction

  function automatic logic [7:0] saturate_add(input logic [7:0] base, input logic [3:0] increment);
    logic [8:0] sum;
    sum = {1'b0, base} + {5'b0, increment};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // State read ahead of its own section
  logic                   purge_pending;
  logic                   slot_open;
  logic [2:0]             fifo_count;

  // ==========================================================================
  // Command port
  // ==========================================================================
  typedef enum logic [1:0] {
    CMD_IDLE = 2'd0,
    CMD_DROP = 2'd1,
    CMD_EXEC = 2'd2
  } command_state_t;

  command_state_t         state;
  command_state_t         state_next;
  logic                   beat_accept;
  logic                   beat_valid;
  logic                   beat_last;
  logic [7:0]             command_opcode;
  logic [7:0]             command_tag;
  logic [24:0]            command_operand;
  logic [KINDS-1:0]       command_decoded;
  logic [7:0]             bad_opcode;
  logic [KINDS-1:0]       exec_kind;
  logic [KINDS-1:0]       kind;
  logic                   exec_start;
  logic                   drop_start;
  logic                   drop_end;
  logic                   active;
  logic                   command_bist;

  logic [KINDS-1:0]       port_decoded;

  assign beat_accept  = cfg_in_valid && cfg_in_ready;
  assign port_decoded = decode_opcode(cfg_in_data[63:56]);

  always_ff @(posedge clk) begin
    if (cfg_in_ready) begin
      command_opcode  <= cfg_in_data[63:56];
      command_tag     <= cfg_in_data[55:48];
      command_operand <= cfg_in_data[24:0];
      command_decoded <= port_decoded;
      beat_last       <= cfg_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_accept;
  end

  assign exec_start = beat_valid && beat_last && state == CMD_IDLE;
  assign drop_start = beat_valid && !beat_last && state == CMD_IDLE;
  assign drop_end   = beat_valid && beat_last && state == CMD_DROP;
  assign active     = exec_start || drop_end || state == CMD_EXEC;

  always_comb begin
    if (exec_start)
      kind = command_decoded;
    else if (drop_end)
      kind = KINDS'(1) << K_BAD;
    else
      kind = exec_kind;
  end

  always_ff @(posedge clk) begin
    if (exec_start || drop_end)
      exec_kind <= kind;
    if (beat_valid && state == CMD_IDLE)
      bad_opcode <= command_opcode;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      command_bist <= 1'b0;
    else if (exec_start)
      command_bist <= bist_active;
    else if (bist_active)
      command_bist <= 1'b1;
  end

  // ==========================================================================
  // Slot choice
  // ==========================================================================
  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       done_pending;
  logic [SLOTS-1:0]       decrement_pending;
  logic [SLOT_W-1:0]      recent_slot;
  logic [2:0]             recent_timer;
  logic [SLOTS-1:0]       recent_mask;
  // A slot is not reused while its DONE still needs its context.
  logic [SLOTS-1:0]       held;
  logic [6:0]             free_choice;
  logic [SLOT_W-1:0]      free_slot;
  logic                   free_any;

  always_ff @(posedge clk) begin
    busy <= slot_busy;
  end

  // A slot just opened stays masked until slot_busy shows it, which the
  // freeze unit must do within four cycles of open_valid.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      recent_timer <= '0;
    end else if (map_open_valid) begin
      recent_timer <= 3'd5;
    end else if (recent_timer != '0) begin
      recent_timer <= recent_timer - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (map_open_valid)
      recent_slot <= map_open_slot;
  end

  assign recent_mask = (recent_timer != '0) ? (SLOTS'(1) << recent_slot) : '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      held <= '1;
    else
      held <= busy | done_pending | decrement_pending | recent_mask;
  end

  // Invert at the slot width, so that the upper bits of the 64-bit search
  // stay 0 when SLOTS is below 64
  logic [SLOTS-1:0]       free_vector;

  assign free_vector = ~held;
  assign free_choice = lowest_set(64'(free_vector));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_any  <= 1'b0;
      free_slot <= '0;
    end else begin
      free_any  <= free_choice[6];
      free_slot <= free_choice[5:0];
    end
  end

  // ==========================================================================
  // Map operations
  // ==========================================================================
  logic                   migrate_refused;
  logic                   map_want;
  logic                   map_abort;
  logic                   map_pending;
  logic                   map_grant;
  logic                   map_grant_wait;
  logic [SLOT_W-1:0]      granted_slot;

  // A map command is recognised at the port, so that the map sequencer can
  // start on it in the next cycle behind flops alone.
  logic                   map_first;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      map_first <= 1'b0;
    else
      map_first <= beat_accept && cfg_in_last && state == CMD_IDLE && !beat_valid
                && (port_decoded[K_MIGRATE] || port_decoded[K_MAP_WRITE] || port_decoded[K_MAP_READ]);
  end

  assign migrate_refused = exec_start && kind[K_MIGRATE] && (purge_pending || bist_active || !free_any);
  assign map_want        = (map_first && !(command_decoded[K_MIGRATE] && (purge_pending || bist_active || !free_any)))
                        || map_pending;
  assign map_abort       = map_want && bist_active;
  assign map_op_valid    = map_want && !bist_active && (!command_decoded[K_MIGRATE] || node_queue_count <= 3'd1);
  assign map_grant       = map_op_valid && map_op_ready;
  assign map_grant_wait  = map_want && !map_grant;

  // The decoded opcode holds while a command runs, because cfg_in_ready is low.
  always_comb begin
    if (command_decoded[K_MIGRATE])
      map_op_kind = MAP_MIGRATE;
    else if (command_decoded[K_MAP_WRITE])
      map_op_kind = MAP_WRITE;
    else
      map_op_kind = MAP_READ;
  end

  assign map_op_queue = command_operand[QUEUE_W-1:0];
  assign map_op_node  = command_operand[24:16];
  assign map_op_slot  = free_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      map_pending <= 1'b0;
    else
      map_pending <= map_want && !map_abort && !map_grant;
  end

  always_ff @(posedge clk) begin
    if (map_grant)
      granted_slot <= free_slot;
  end

  // Open cycles: MIGRATE acceptance to open_valid, without the cycles spent
  // waiting for the map sequencer to finish another operation
  logic [7:0]             open_cycles;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      open_cycles <= '0;
    else if (beat_accept)
      open_cycles <= 8'd1;
    else if (!map_grant_wait && open_cycles != '1)
      open_cycles <= open_cycles + 1'b1;
  end

  assign open_valid    = map_open_valid;
  assign open_slot     = map_open_slot;
  assign open_queue    = map_open_queue;
  assign open_old_node = map_open_old_node;
  assign open_new_node = map_open_new_node;

  // ==========================================================================
  // Release
  // ==========================================================================
  logic                   node_room;
  logic                   release_accept;

  assign node_room            = node_queue_count <= 3'd2;
  assign map_release_valid    = release_valid && node_room;
  assign map_release_queue    = release_queue;
  assign map_release_new_node = release_new_node;
  assign release_ready        = map_release_ready && node_room;
  assign release_accept       = release_valid && release_ready;
  assign release_done         = map_release_done;

  always_ff @(posedge clk) begin
    if (release_accept)
      release_done_slot <= release_slot;
  end

  // ==========================================================================
  // Node operations
  // ==========================================================================
  logic                   node_want;
  logic                   node_abort;
  logic                   node_push;
  logic                   node_pending;

  assign node_want  = active && kind[K_NODE_READ] && (exec_start || node_pending);
  assign node_abort = node_want && bist_active;
  assign node_push  = node_want && !bist_active && node_queue_count <= 3'd2;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      node_pending <= 1'b0;
    else
      node_pending <= node_want && !node_abort && !node_push;
  end

  // The increment at open cannot meet a NODE_READ, because commands run one at a time.
  assign node_command_valid = node_push || map_open_valid;
  assign node_command_read  = !map_open_valid;
  assign node_command_node  = map_open_valid ? map_open_old_node : command_operand[NODE_W-1:0];
  assign node_release_valid = release_accept;
  assign node_release_node  = release_old_node;
  assign node_release_slot  = release_slot;

  // ==========================================================================
  // Context memory
  // ==========================================================================
  // Codeword 0 holds the migration. Codewords 1 to 3 are written as the
  // codeword of zero and never read. The zero padding of codeword 0 is put
  // back after the register, because a register that only ever loads 0 keeps
  // a random start value in the hierarchical netlist but is folded to 0 when
  // the design is flattened.
  logic                    ctx_ce;
  logic                    ctx_we;
  logic [SLOT_W-1:0]       ctx_addr;
  logic [CTX_FIELDS_W-1:0] ctx_fields;
  logic [CTX_CHECK_W-1:0]  ctx_check;
  logic [CTX_CODE_W-1:0]   ctx_word;
  logic [CTX_CODE_W-1:0]   ctx_zero;
  /* verilator lint_off UNUSEDSIGNAL */
  // codewords 1 to 3 are only read by BIST
  logic [4*CTX_CODE_W-1:0] ctx_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CTX_DATA_W-1:0]   ctx_open_data;
  logic [CTX_CODE_W-1:0]   ctx_open_word;

  // The codeword of zero has only the two inverted check bits set. It is
  // written as a constant, so that synthesis ties it at each load. As an
  // encoder instance it stayed as gates in the shared encoder module and
  // drove the collar's inputs across the block at over 0.32 ns of slew.
  assign ctx_zero = {CTX_CHECK_W'(2'b11), CTX_DATA_W'(0)};

  assign ctx_open_data = {11'b0, open_cycles, command_tag, map_open_new_node, map_open_old_node, map_open_queue};

  secded_enc #(.DATA_W(CTX_DATA_W), .CHECK_W(CTX_CHECK_W)) u_ctx_enc (
    .data (ctx_open_data),
    .code (ctx_open_word)
  );

  assign ctx_word = {ctx_check, (CTX_DATA_W - CTX_FIELDS_W)'(0), ctx_fields};

  sram_sp #(.DEPTH(64), .WIDTH(4*CTX_CODE_W)) u_mem_context (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (ctx_ce),
    .we          (ctx_we),
    .addr        (ctx_addr),
    .wdata       ({ctx_zero, ctx_zero, ctx_zero, ctx_word}),
    .rdata       (ctx_rdata),
    .bist_cmd    (bist_cmd),
    .bist_status (bist_status)
  );

  typedef enum logic [1:0] {
    ENG_IDLE = 2'd0,
    ENG_READ = 2'd1,
    ENG_WAIT = 2'd2,
    ENG_PUSH = 2'd3
  } engine_state_t;

  engine_state_t          engine_state;
  logic                   slot_want;
  logic                   slot_pending;
  logic                   slot_grant;
  logic                   build_grant;
  logic [SLOT_W-1:0]      build_slot;
  logic [SLOT_W-1:0]      engine_slot;

  assign slot_want   = active && kind[K_SLOT_READ] && (exec_start || slot_pending);
  assign slot_grant  = slot_want && !map_open_valid;
  assign build_grant = engine_state == ENG_READ && !map_open_valid && !slot_want;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      slot_pending <= 1'b0;
    else
      slot_pending <= slot_want && !slot_grant;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
    end else begin
      ctx_ce <= map_open_valid || slot_grant || build_grant;
      ctx_we <= map_open_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (map_open_valid) begin
      ctx_addr   <= map_open_slot;
      ctx_fields <= ctx_open_word[CTX_FIELDS_W-1:0];
      ctx_check  <= ctx_open_word[CTX_DATA_W +: CTX_CHECK_W];
    end else if (slot_grant) begin
      ctx_addr <= command_operand[SLOT_W-1:0];
    end else if (build_grant) begin
      ctx_addr <= engine_slot;
    end
  end

  // Read pipeline: issued in k, decoded in k+3, result in k+4
  logic [3:1]             ctx_stage_valid;
  logic [3:1]             ctx_stage_build;
  logic [3:1][SLOT_W-1:0] ctx_stage_slot;
  logic [3:1]             ctx_stage_bist;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctx_stage_valid <= '0;
      ctx_stage_bist  <= '0;
    end else begin
      ctx_stage_valid <= {ctx_stage_valid[2:1], slot_grant || build_grant};
      ctx_stage_bist  <= {ctx_stage_bist[2:1] | {2{bist_active}}, bist_active};
    end
  end

  always_ff @(posedge clk) begin
    ctx_stage_build <= {ctx_stage_build[2:1], build_grant};
    ctx_stage_slot  <= {ctx_stage_slot[2:1], slot_grant ? command_operand[SLOT_W-1:0] : engine_slot};
  end

  logic [CTX_DATA_W-1:0]  ctx_decoded;
  logic                   ctx_decoded_fixed;
  logic                   ctx_decoded_bad;
  logic                   ctx_result_valid;
  logic                   ctx_result_build;
  logic [SLOT_W-1:0]      ctx_result_slot;
  logic                   ctx_result_bist;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 56:46 of codeword 0 are always 0. The old node in bits 20:12 is
  // kept for the record of the slot; no packet reads it.
  logic [CTX_DATA_W-1:0]  ctx_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   ctx_fixed;
  logic                   ctx_bad;

  secded_dec #(.DATA_W(CTX_DATA_W), .CHECK_W(CTX_CHECK_W)) u_ctx_dec (
    .code          (ctx_rdata[CTX_CODE_W-1:0]),
    .data          (ctx_decoded),
    .corrected     (ctx_decoded_fixed),
    .uncorrectable (ctx_decoded_bad)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctx_result_valid <= 1'b0;
    end else begin
      ctx_result_valid <= ctx_stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    ctx_data         <= ctx_decoded;
    ctx_fixed        <= ctx_decoded_fixed && !ctx_stage_bist[3] && !bist_active;
    ctx_bad          <= ctx_decoded_bad || ctx_stage_bist[3] || bist_active;
    ctx_result_bist  <= ctx_stage_bist[3] || bist_active;
    ctx_result_build <= ctx_stage_build[3];
    ctx_result_slot  <= ctx_stage_slot[3];
  end

  logic [QUEUE_W-1:0]     ctx_queue;
  logic [NODE_W-1:0]      ctx_new_node;
  logic [7:0]             ctx_tag;
  logic [7:0]             ctx_open_cycles;
  logic                   ctx_report_fixed;
  logic                   ctx_report_bad;

  assign ctx_queue        = ctx_data[11:0];
  assign ctx_new_node     = ctx_data[29:21];
  assign ctx_tag          = ctx_data[37:30];
  assign ctx_open_cycles  = ctx_data[45:38];
  // SLOT_READ of a free slot reads a row that may never have been written,
  // so its errors are not reported.
  assign ctx_report_fixed = ctx_result_valid && ctx_fixed && (ctx_result_build || slot_open);
  assign ctx_report_bad   = ctx_result_valid && ctx_bad && !ctx_result_bist && (ctx_result_build || slot_open);

  // ==========================================================================
  // Counters and flags
  // ==========================================================================
  logic [4:0]             event_fixed;
  logic [4:0]             event_bad;
  logic [2:0]             event_protocol;
  logic                   event_overflow;
  logic                   event_bist_lane;
  logic                   clear_errors;
  logic [7:0]             corrected_count;
  logic [7:0]             uncorrectable_count;
  logic [7:0]             protocol_count;
  logic                   flag_uncorrectable;
  logic                   flag_overflow;
  logic                   flag_fatal;
  logic                   flag_protocol;
  logic                   flag_bist_lane;
  logic [7:0]             flags;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_fixed     <= '0;
      event_bad       <= '0;
      event_protocol  <= '0;
      event_overflow  <= 1'b0;
      event_bist_lane <= 1'b0;
    end else begin
      event_fixed     <= {journal_corrected, node_corrected, map_engine_corrected, map_lookup_corrected, ctx_report_fixed};
      event_bad       <= {journal_fatal, node_uncorrectable, map_engine_uncorrectable, map_lookup_uncorrectable, ctx_report_bad};
      event_protocol  <= protocol_errors;
      event_overflow  <= journal_overflow;
      event_bist_lane <= bist_lane_event;
    end
  end

  logic [3:0]             fixed_sum;
  logic [3:0]             bad_sum;

  always_comb begin
    fixed_sum = '0;
    bad_sum   = '0;
    for (int i = 0; i < 5; i++) begin
      fixed_sum = fixed_sum + 4'(event_fixed[i]);
      bad_sum   = bad_sum + 4'(event_bad[i]);
    end
  end

  assign clear_errors = exec_start && kind[K_CLEAR];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      protocol_count      <= '0;
      flag_uncorrectable  <= 1'b0;
      flag_overflow       <= 1'b0;
      flag_protocol       <= 1'b0;
      flag_bist_lane      <= 1'b0;
    end else begin
      corrected_count     <= saturate_add(clear_errors ? 8'd0 : corrected_count, fixed_sum);
      uncorrectable_count <= saturate_add(clear_errors ? 8'd0 : uncorrectable_count, bad_sum);
      protocol_count      <= saturate_add(clear_errors ? 8'd0 : protocol_count, {1'b0, event_protocol});
      flag_uncorrectable  <= (flag_uncorrectable && !clear_errors) || event_bad != '0;
      flag_overflow       <= (flag_overflow && !clear_errors) || event_overflow;
      flag_protocol       <= (flag_protocol && !clear_errors) || event_protocol != '0;
      flag_bist_lane      <= (flag_bist_lane && !clear_errors) || event_bist_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flag_fatal    <= 1'b0;
      purge_pending <= 1'b1;
    end else begin
      flag_fatal    <= flag_fatal || journal_fatal;
      purge_pending <= purge_pending && !purged_seen;
    end
  end

  assign flags = {2'b00, purge_pending, flag_bist_lane, flag_protocol, flag_fatal, flag_overflow, flag_uncorrectable};

  // Open slots, counted over two stages
  // The count is ready three cycles after slot_busy, in time for a STATUS
  // executed right after the MIGRATE that opened the slot.
  logic [7:0][3:0]        count_byte;
  logic [7:0]             open_slots;
  logic                   slots_open;

  logic [7:0][3:0]        byte_sum;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      byte_sum[g] = '0;
      for (int i = 0; i < 8; i++)
        if (8*g+i < SLOTS)
          byte_sum[g] = byte_sum[g] + 4'(busy[(8*g+i) % SLOTS]);
    end
  end

  always_ff @(posedge clk) begin
    count_byte <= byte_sum;
  end

  always_ff @(posedge clk) begin
    open_slots <= 8'(count_byte[0]) + 8'(count_byte[1]) + 8'(count_byte[2]) + 8'(count_byte[3])
                + 8'(count_byte[4]) + 8'(count_byte[5]) + 8'(count_byte[6]) + 8'(count_byte[7]);
    slots_open <= busy != '0;
  end

  // ==========================================================================
  // Marker base and purge
  // ==========================================================================
  logic [7:0]             base_status;
  logic                   purge_due;

  always_comb begin
    if (slots_open)
      base_status = ST_SLOTS_OPEN;
    else if (command_operand[15:0] > NULL_CELL - CELL_W'(SLOTS))
      base_status = ST_BAD_VALUE;
    else
      base_status = ST_OK;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      marker_base <= MARKER_BASE_RESET;
    else if (exec_start && kind[K_SET_BASE] && base_status == ST_OK)
      marker_base <= command_operand[15:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done     <= 1'b0;
      purge_due     <= 1'b1;
      purge_request <= 1'b0;
    end else begin
      init_done     <= !map_init_busy && !node_init_busy;
      purge_request <= purge_due && !init_done && !map_init_busy && !node_init_busy;
      if (!init_done && !map_init_busy && !node_init_busy)
        purge_due <= 1'b0;
    end
  end

  // ==========================================================================
  // Command responses
  // ==========================================================================
  logic                   response_load;
  logic [CFG_W-1:0]       response_word;
  logic                   response_valid;
  logic [CFG_W-1:0]       response_data;
  logic [7:0]             migrate_status;
  logic [SLOT_W-1:0]      migrate_slot;
  logic [NODE_W-1:0]      migrate_node;
  logic                   map_fields;
  logic [2:0]             slot_condition;
  logic                   slot_fields;

  // A slot number beyond SLOTS reads as a free slot
  localparam int SLOT_INDEX_W = $clog2(SLOTS);

  logic                    slot_in_range;
  logic [SLOT_INDEX_W-1:0] slot_index;

  assign slot_in_range = (command_operand[SLOT_W-1:0] < SLOT_W'(SLOTS));
  assign slot_index    = command_operand[SLOT_INDEX_W-1:0];

  always_ff @(posedge clk) begin
    slot_open      <= slot_in_range & (slot_state[3*slot_index +: 3] != 3'd0);
    slot_condition <= slot_in_range ? slot_state[3*slot_index +: 3] : 3'd0;
  end

  always_comb begin
    if (migrate_refused)
      migrate_status = (purge_pending || bist_active) ? ST_NOT_READY : ST_NO_SLOT;
    else if (map_abort)
      migrate_status = ST_NOT_READY;
    else
      migrate_status = map_result_status;
  end

  assign map_fields   = map_result_valid && map_result_status == ST_OK;
  assign migrate_slot = (map_result_valid && map_result_status == ST_OK)        ? granted_slot :
                        (map_result_valid && map_result_status == ST_MIGRATING) ? map_result_slot : '0;
  assign migrate_node = (map_result_valid && (map_result_status == ST_OK ||
                                              map_result_status == ST_MIGRATING ||
                                              map_result_status == ST_SAME_NODE)) ? map_result_node : '0;
  assign slot_fields  = slot_open && !ctx_bad && !command_bist;

  always_comb begin
    response_load = 1'b0;
    response_word = '0;
    if (active) begin
      if (kind[K_MIGRATE]) begin
        response_load = migrate_refused || map_abort || map_result_valid;
        response_word = {PKT_MIGRATE_ACK, command_tag, migrate_status, 2'b00, migrate_slot,
                         7'b0, migrate_node, 4'b0, command_operand[QUEUE_W-1:0]};
      end else if (kind[K_MAP_WRITE]) begin
        response_load = map_abort || map_result_valid;
        response_word = {PKT_MAP_WRITE_ACK, command_tag, map_abort ? ST_NOT_READY : map_result_status,
                         28'b0, command_operand[QUEUE_W-1:0]};
      end else if (kind[K_MAP_READ]) begin
        response_load = map_abort || map_result_valid;
        response_word = {PKT_MAP_DATA, command_tag, map_abort ? ST_NOT_READY : map_result_status,
                         8'b0, map_fields ? map_result_slot : 6'b0, map_fields && map_result_migrating,
                         map_fields ? map_result_node : 9'b0, 4'b0, command_operand[QUEUE_W-1:0]};
      end else if (kind[K_NODE_READ]) begin
        response_load = node_abort || node_read_valid;
        response_word = {PKT_NODE_DATA, command_tag, node_abort ? ST_NOT_READY : node_read_status,
                         1'b0, node_read_open, node_read_completed, 3'b0, command_operand[NODE_W-1:0]};
      end else if (kind[K_SLOT_READ]) begin
        response_load = ctx_result_valid && !ctx_result_build;
        response_word = {PKT_SLOT_DATA, command_tag, slot_open, 4'b0, slot_condition, 2'b00,
                         command_operand[SLOT_W-1:0], 7'b0, slot_fields ? ctx_new_node : 9'b0,
                         4'b0, slot_fields ? ctx_queue : 12'b0};
      end else if (kind[K_STATUS]) begin
        response_load = 1'b1;
        response_word = {PKT_STATUS, command_tag, open_slots, corrected_count, uncorrectable_count,
                         protocol_count, 8'b0, flags};
      end else if (kind[K_SET_BASE]) begin
        response_load = 1'b1;
        response_word = {PKT_MARKER_BASE_ACK, command_tag, base_status, 24'b0,
                         (base_status == ST_OK) ? command_operand[15:0] : marker_base};
      end else if (kind[K_CLEAR]) begin
        response_load = 1'b1;
        response_word = {PKT_CLEAR_ACK, command_tag, ST_OK, 40'b0};
      end else begin
        response_load = 1'b1;
        response_word = {PKT_BAD_COMMAND, (state == CMD_IDLE) ? command_opcode : bad_opcode, 48'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= response_load;
  end

  always_ff @(posedge clk) begin
    if (response_load)
      response_data <= response_word;
  end

  // ==========================================================================
  // Command state and cfg_in_ready
  // ==========================================================================
  always_comb begin
    state_next = state;
    if (response_load)
      state_next = CMD_IDLE;
    else if (exec_start || drop_end)
      state_next = CMD_EXEC;
    else if (drop_start)
      state_next = CMD_DROP;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      state <= CMD_IDLE;
    else
      state <= state_next;
  end

  // ==========================================================================
  // Engine packets
  // ==========================================================================
  // One engine packet is prepared at a time, and the queue entries it needs
  // are reserved when it is claimed. The engine never reserves the last
  // free entry, so a command can always be accepted, and after each command
  // response a waiting engine packet goes first.
  logic                   fatal_pending;
  logic [7:0]             fatal_row;
  logic [3:0]             fatal_memory;
  logic [SLOTS-1:0]       fatal_slots;
  logic                   overflow_pending;
  logic                   error_valid;
  logic [3:0]             error_memory;
  logic [15:0]            error_address;
  logic [6:0]             done_choice;
  logic                   build_any;
  logic [2:0]             occupancy;
  logic [1:0]             engine_reserved;
  logic [1:0]             engine_need;
  logic                   engine_waiting;
  logic                   claim_fatal;
  logic                   claim_build;
  logic                   claim_overflow;
  logic                   claim_error;
  logic                   claim;
  logic                   turn_engine;
  logic [CFG_W-1:0]       engine_word;
  logic                   engine_last;
  logic                   engine_second;
  logic                   push_command;
  logic                   push_engine;

  always_ff @(posedge clk) begin
    if (journal_fatal && !flag_fatal) begin
      fatal_row    <= journal_fatal_row;
      fatal_memory <= journal_fatal_odd ? MEM_JOURNAL1 : MEM_JOURNAL0;
      fatal_slots  <= journal_fatal_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fatal_pending    <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      fatal_pending    <= (fatal_pending && !claim_fatal) || (journal_fatal && !flag_fatal);
      overflow_pending <= (overflow_pending && !claim_overflow) || journal_overflow;
    end
  end

  // Uncorrectable errors wait in one register. Errors that find it full are
  // counted and flagged but send no packet.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_valid <= 1'b0;
    end else if (!error_valid || claim_error) begin
      error_valid <= map_engine_uncorrectable || node_uncorrectable || ctx_report_bad || map_lookup_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!error_valid || claim_error) begin
      if (map_engine_uncorrectable) begin
        error_memory  <= MEM_MAP0 + 4'(map_engine_queue[1:0]);
        error_address <= 16'(map_engine_queue);
      end else if (node_uncorrectable) begin
        error_memory  <= MEM_MARKER0 + 4'(node_error_node[0]);
        error_address <= 16'(node_error_node);
      end else if (ctx_report_bad) begin
        error_memory  <= MEM_CONTEXT;
        error_address <= 16'(ctx_result_slot);
      end else begin
        error_memory  <= MEM_MAP0 + 4'(map_lookup_queue[1:0]);
        error_address <= 16'(map_lookup_queue);
      end
    end
  end

  // NODE_DRAINED packets wait as node numbers, so that they need no context
  // read and hold no slot. node_error_node carries the node of every update,
  // the decrement's too. Each entry follows a release, and the queue is
  // emptied ahead of DONE packets, so SLOTS entries never fill.
  localparam int DRAINED_W = $clog2(SLOTS);

  logic [SLOTS-1:0][NODE_W-1:0] drained_node;
  logic [DRAINED_W-1:0]   drained_read;
  logic [DRAINED_W-1:0]   drained_write;
  logic [DRAINED_W:0]     drained_count;
  logic                   drained_push;
  logic                   drained_any;
  logic                   claim_drained;

  assign drained_push = node_decrement_done && node_decrement_drained;
  assign drained_any  = drained_count != '0;

  always_ff @(posedge clk) begin
    if (drained_push)
      drained_node[drained_write] <= node_error_node;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drained_read  <= '0;
      drained_write <= '0;
      drained_count <= '0;
    end else begin
      drained_read  <= drained_read + DRAINED_W'(claim_drained);
      drained_write <= drained_write + DRAINED_W'(drained_push);
      drained_count <= drained_count + (DRAINED_W+1)'(drained_push) - (DRAINED_W+1)'(claim_drained);
    end
  end

  // Pending DONE packets, one bit per slot
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_pending      <= '0;
      decrement_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (resume_sent && resume_slot == SLOT_W'(s))
          done_pending[s] <= 1'b1;
        else if (claim_build && build_slot == SLOT_W'(s))
          done_pending[s] <= 1'b0;
        if (release_accept && release_slot == SLOT_W'(s))
          decrement_pending[s] <= 1'b1;
        else if (node_decrement_done && node_decrement_slot == SLOT_W'(s))
          decrement_pending[s] <= 1'b0;
      end
    end
  end

  assign done_choice = lowest_set(64'(done_pending));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      build_any  <= 1'b0;
      build_slot <= '0;
    end else begin
      build_any  <= done_choice[6];
      build_slot <= done_choice[5:0];
    end
  end

  assign occupancy       = 3'(fifo_count) + 3'(cfg_out_valid);
  assign engine_reserved = (engine_state == ENG_IDLE) ? 2'd0 : (engine_second ? 2'd2 : 2'd1);
  assign engine_waiting  = fatal_pending || drained_any || build_any || overflow_pending || error_valid;

  always_comb begin
    claim_fatal    = 1'b0;
    claim_drained  = 1'b0;
    claim_build    = 1'b0;
    claim_overflow = 1'b0;
    claim_error    = 1'b0;
    if (engine_state == ENG_IDLE) begin
      if (fatal_pending)
        claim_fatal = occupancy <= 3'(CAPACITY - 3);
      else if (drained_any)
        claim_drained = occupancy <= 3'(CAPACITY - 2);
      else if (build_any)
        claim_build = occupancy <= 3'(CAPACITY - 2);
      else if (overflow_pending)
        claim_overflow = occupancy <= 3'(CAPACITY - 2);
      else if (error_valid)
        claim_error = occupancy <= 3'(CAPACITY - 2);
    end
  end

  assign claim       = claim_fatal || claim_drained || claim_build || claim_overflow || claim_error;
  assign engine_need = claim_fatal ? 2'd2 : 2'(claim);

  // DONE fields from the context, NODE_DRAINED from the old node
  logic [9:0]             done_cycles_sum;
  logic [7:0]             done_cycles;
  logic [CFG_W-1:0]       done_word;
  logic [CFG_W-1:0]       drained_word;

  assign done_cycles_sum = 10'(ctx_open_cycles) + 10'(RELEASE_CYCLES) + 10'(ENGINE_FIXED_CYCLES);
  assign done_cycles     = (done_cycles_sum > 10'd255) ? 8'hFF : done_cycles_sum[7:0];
  assign done_word       = ctx_bad ? {PKT_DONE, 8'b0, 8'b0, 2'b00, engine_slot, 32'b0}
                                   : {PKT_DONE, ctx_tag, done_cycles, 2'b00, engine_slot,
                                      7'b0, ctx_new_node, 4'b0, ctx_queue};
  assign drained_word    = {PKT_NODE_DRAINED, 8'b0, 39'b0, drained_node[drained_read]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine_state  <= ENG_IDLE;
      engine_second <= 1'b0;
      engine_last   <= 1'b1;
    end else begin
      case (engine_state)
        ENG_IDLE: begin
          if (claim_fatal) begin
            engine_state  <= ENG_PUSH;
            engine_second <= 1'b1;
            engine_last   <= 1'b0;
          end else if (claim_build) begin
            engine_state  <= ENG_READ;
            engine_last   <= 1'b1;
          end else if (claim_drained || claim_overflow || claim_error) begin
            engine_state  <= ENG_PUSH;
            engine_last   <= 1'b1;
          end
        end
        ENG_READ: begin
          if (build_grant)
            engine_state <= ENG_WAIT;
        end
        ENG_WAIT: begin
          if (ctx_result_valid && ctx_result_build)
            engine_state <= ENG_PUSH;
        end
        ENG_PUSH: begin
          if (push_engine) begin
            if (engine_second) begin
              engine_second <= 1'b0;
              engine_last   <= 1'b1;
            end else begin
              engine_state  <= ENG_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (claim_build) begin
      engine_slot        <= build_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_fatal)
      engine_word <= {PKT_ERROR, 8'b0, fatal_memory, ERR_JOURNAL_FATAL, 24'b0, 8'b0, fatal_row};
    else if (claim_drained)
      engine_word <= drained_word;
    else if (claim_overflow)
      engine_word <= {PKT_ERROR, 8'b0, MEM_JOURNAL0, ERR_JOURNAL_OVERFLOW, 40'b0};
    else if (claim_error)
      engine_word <= {PKT_ERROR, 8'b0, error_memory, ERR_UNCORRECTABLE, 24'b0, error_address};
    else if (engine_state == ENG_WAIT && ctx_result_valid && ctx_result_build)
      engine_word <= done_word;
    else if (engine_state == ENG_PUSH && push_engine && engine_second)
      engine_word <= 64'(fatal_slots);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      turn_engine <= 1'b0;
    else if (claim)
      turn_engine <= 1'b0;
    else if (push_command)
      turn_engine <= 1'b1;
  end

  // ==========================================================================
  // Response queue
  // ==========================================================================
  logic [FIFO_DEPTH-1:0][CFG_W:0] fifo_entry;
  logic [1:0]             fifo_read;
  logic [1:0]             fifo_write;
  logic                   push;
  logic [CFG_W:0]         push_entry;
  logic                   out_free;
  logic                   fifo_pop;

  assign push_command = response_valid;
  assign push_engine  = engine_state == ENG_PUSH && !response_valid;
  assign push         = push_command || push_engine;
  assign push_entry   = push_command ? {1'b1, response_data} : {engine_last, engine_word};
  assign out_free     = !cfg_out_valid || cfg_out_ready;
  assign fifo_pop     = out_free && fifo_count != '0;

  always_ff @(posedge clk) begin
    if (push)
      fifo_entry[fifo_write] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      fifo_read  <= fifo_read + 2'(fifo_pop);
      fifo_write <= fifo_write + 2'(push);
      fifo_count <= fifo_count + 3'(push) - 3'(fifo_pop);
    end
  end

  // Every packet passes through the FIFO, so cfg_out_ready, which arrives
  // late, only moves the read side: the output register and the read pointer.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_last  <= 1'b0;
      cfg_out_data  <= '0;
    end else begin
      if (out_free)
        cfg_out_valid <= fifo_count != '0;
      if (fifo_pop)
        {cfg_out_last, cfg_out_data} <= fifo_entry[fifo_read];
    end
  end

  // ==========================================================================
  // cfg_in_ready
  // ==========================================================================
  // A command is accepted only with room for its response after every
  // reservation of this cycle. The next command is taken from the cycle
  // that pushes the response of the last one.
  logic                   command_room;
  logic                   ready_next;

  logic                   command_held;
  logic                   engine_first;

  assign command_held = response_valid;
  assign command_room = 4'(occupancy) + 4'(engine_reserved) + 4'(engine_need) + 4'(command_held) + 4'd1 <= 4'(CAPACITY);
  assign engine_first = (turn_engine || command_held) && engine_waiting && !claim;

  always_comb begin
    if (beat_accept)
      ready_next = !cfg_in_last && !bist_active;
    else if ((state == CMD_DROP && !drop_end) || drop_start)
      ready_next = !bist_active;
    else if (state == CMD_IDLE && !beat_valid)
      ready_next = init_done && !bist_active && command_room && !engine_first;
    else
      ready_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      cfg_in_ready <= 1'b0;
    else
      cfg_in_ready <= ready_next;
  end

  // ==========================================================================
  // Idle for BIST
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      control_idle <= 1'b0;
    else
      control_idle <= init_done && state == CMD_IDLE && !beat_valid && !response_valid
                   && engine_state == ENG_IDLE && !build_any && !drained_any && decrement_pending == '0
                   && map_idle && node_idle;
  end

endmodule
