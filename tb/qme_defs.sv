// ============================================================================
// qme_defs.sv : testbench constants from the interface
// ============================================================================
`timescale 1ns/1ps

package qme_defs;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int          SLOTS             = 32;
  localparam int          QUEUES            = 4096;
  localparam int          NODES             = 512;
  localparam int          CELLS             = 65536;
  localparam logic [15:0] NULL_CELL         = 16'hFFFF;
  localparam logic [15:0] MARKER_BASE_RESET = 16'hFF80;
  localparam int          VERDICT_LATENCY   = 4;
  localparam int          LOOKUP_LATENCY    = 4;
  localparam int          HANDOFF_LATENCY   = 4;
  localparam int          INIT_CYCLES       = 260;
  localparam int          INIT_ROW_CYCLES   = 256;      // one row of every bank a cycle
  localparam int          RESET_MIN_CYCLES  = 8;
  localparam int          RESET_FIRST_EVENT = 3;      // rst_n rising in cycle c, first event in c+3
  localparam int          RESET_QUIET_EDGES = 2;      // clk edges from the fall of rst_n to idle ports
  localparam int          LINK_STALL_BUDGET = 960;
  localparam int          JOURNAL_RECORDS   = 1024;
  localparam int          ENGINE_CYCLES_MAX = 16;
  localparam int          ACK_MIN_CYCLES    = 9;

  // ==========================================================================
  // Lane event kinds
  // ==========================================================================
  localparam logic [3:0]  EV_ENQUEUE        = 4'h1;
  localparam logic [3:0]  EV_DEQUEUE        = 4'h2;
  localparam logic [3:0]  EV_MARKER         = 4'h3;
  localparam logic [3:0]  EV_FROZEN         = 4'h4;
  localparam logic [3:0]  EV_FROZEN_EMPTY   = 4'h5;
  localparam logic [3:0]  EV_PURGED         = 4'h6;

  // ==========================================================================
  // Notice kinds
  // ==========================================================================
  localparam logic [1:0]  NT_FREEZE         = 2'd0;
  localparam logic [1:0]  NT_HANDOFF        = 2'd1;
  localparam logic [1:0]  NT_RESUME         = 2'd2;
  localparam logic [1:0]  NT_PURGE          = 2'd3;

  // ==========================================================================
  // Command opcodes
  // ==========================================================================
  localparam logic [7:0]  OP_MIGRATE        = 8'h01;
  localparam logic [7:0]  OP_MAP_WRITE      = 8'h02;
  localparam logic [7:0]  OP_MAP_READ       = 8'h03;
  localparam logic [7:0]  OP_NODE_READ      = 8'h04;
  localparam logic [7:0]  OP_SLOT_READ      = 8'h05;
  localparam logic [7:0]  OP_STATUS_READ    = 8'h06;
  localparam logic [7:0]  OP_SET_MARKER     = 8'h07;
  localparam logic [7:0]  OP_CLEAR_ERRORS   = 8'h08;

  // ==========================================================================
  // Packet types
  // ==========================================================================
  localparam logic [7:0]  PK_DONE           = 8'h90;
  localparam logic [7:0]  PK_NODE_DRAINED   = 8'h91;
  localparam logic [7:0]  PK_ERROR          = 8'hE0;
  localparam logic [7:0]  PK_BAD_COMMAND    = 8'hEF;

  // ==========================================================================
  // Status codes
  // ==========================================================================
  localparam logic [7:0]  ST_OK             = 8'h00;
  localparam logic [7:0]  ST_NO_SLOT        = 8'h01;
  localparam logic [7:0]  ST_MIGRATING      = 8'h02;
  localparam logic [7:0]  ST_UNCORRECTABLE  = 8'h03;
  localparam logic [7:0]  ST_NOT_READY      = 8'h04;
  localparam logic [7:0]  ST_SAME_NODE      = 8'h05;
  localparam logic [7:0]  ST_SLOTS_OPEN     = 8'h06;
  localparam logic [7:0]  ST_BAD_VALUE      = 8'h07;

  // ==========================================================================
  // Sticky flags
  // ==========================================================================
  localparam int          FL_UNCORRECTABLE  = 0;
  localparam int          FL_OVERFLOW       = 1;
  localparam int          FL_FATAL          = 2;
  localparam int          FL_PROTOCOL       = 3;
  localparam int          FL_BIST_LANE      = 4;
  localparam int          FL_PURGE_PENDING  = 5;

  // ==========================================================================
  // Memories, in BIST mask order
  // ==========================================================================
  localparam int          MEMORIES          = 9;
  localparam int          MEM_JOURNAL       = 5;

  // ERROR packet kinds
  localparam logic [3:0]  ERR_UNCORRECTABLE = 4'd1;
  localparam logic [3:0]  ERR_OVERFLOW      = 4'd2;
  localparam logic [3:0]  ERR_FATAL         = 4'd3;

  function automatic string memory_name(int index);
    case (index)
      0: return "map0";
      1: return "map1";
      2: return "map2";
      3: return "map3";
      4: return "context";
      5: return "journal0";
      6: return "journal1";
      7: return "node0";
      8: return "node1";
      default: return "none";
    endcase
  endfunction

  function automatic int memory_rows(int index);
    return (index == 4) ? 64 : 256;
  endfunction

  function automatic int memory_width(int index);
    case (index)
      0, 1, 2, 3: return 128;
      4:          return 256;
      5, 6:       return 64;
      default:    return 34;
    endcase
  endfunction

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================
  // Data columns are the odd-weight vectors of weight 3 or more, by weight and
  // then by value. Check bits 0 and 1 are stored inverted.
  function automatic logic [6:0] hsiao_column(int index, int check_bits);
    int count;
    count = 0;
    for (int weight = 3; weight <= check_bits; weight += 2)
      for (int value = 0; value < (1 << check_bits); value++)
        if ($countones(value) == weight) begin
          if (count == index)
            return 7'(value);
          count++;
        end
    return '0;
  endfunction

  function automatic logic [6:0] hsiao_check(logic [56:0] data, int data_bits, int check_bits);
    logic [6:0] check;
    check = '0;
    for (int j = 0; j < data_bits; j++)
      if (data[j])
        check = check ^ hsiao_column(j, check_bits);
    return check ^ 7'b0000011;
  endfunction

  function automatic logic [63:0] hsiao_encode(logic [56:0] data, int data_bits, int check_bits);
    logic [63:0] word;
    logic [6:0]  check;
    word  = '0;
    check = hsiao_check(data, data_bits, check_bits);
    for (int j = 0; j < data_bits; j++)
      word[j] = data[j];
    for (int i = 0; i < check_bits; i++)
      word[data_bits + i] = check[i];
    return word;
  endfunction

  // 0: clean, 1: one bit corrected, 2: uncorrectable
  function automatic int hsiao_class(logic [63:0] word, int data_bits, int check_bits);
    logic [56:0] data;
    logic [6:0]  stored;
    logic [6:0]  syndrome;
    data   = '0;
    stored = '0;
    for (int j = 0; j < data_bits; j++)
      data[j] = word[j];
    for (int i = 0; i < check_bits; i++)
      stored[i] = word[data_bits + i];
    syndrome = hsiao_check(data, data_bits, check_bits) ^ stored;
    if (syndrome == '0)
      return 0;
    if ($countones(syndrome) == 1)
      return 1;
    for (int j = 0; j < data_bits; j++)
      if (hsiao_column(j, check_bits) == syndrome)
        return 1;
    return 2;
  endfunction

  // ==========================================================================
  // Command beat
  // ==========================================================================
  function automatic logic [63:0] beat(logic [7:0] opcode, logic [7:0] tag, logic [47:0] operands);
    return {opcode, tag, operands};
  endfunction

endpackage
