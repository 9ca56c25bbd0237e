// ============================================================================
// mbist_collar.sv : BIST input mux and read comparator
// ============================================================================

module mbist_collar
  import mbist_pkg::*;
#(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic                     macro_ce,
  output logic                     macro_we,
  output logic [$clog2(DEPTH)-1:0] macro_addr,
  output logic [WIDTH-1:0]         macro_wdata,
  input  logic [WIDTH-1:0]         rdata,
  input  logic [BIST_CMD_W-1:0]    bist_cmd,
  output logic [BIST_STAT_W-1:0]   bist_status
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int GROUP  = 16;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------
  // The broadcast gets a whole cycle to cross the die and is taken here next
  // to the macro. Rows beyond a 64-row macro are dropped, so it sees March C-
  // over its own rows in the same order.
  bist_cmd_t        cmd;
  logic             in_range;
  logic             active;
  logic             cmd_ce;
  logic             cmd_we;
  logic             cmd_data;
  logic [ROW_W-1:0] cmd_row;

  assign cmd = bist_cmd_t'(bist_cmd);

  if (ADDR_W < ROW_W) begin : g_short
    assign in_range = cmd.row[ROW_W-1:ADDR_W] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      cmd_ce <= 1'b0;
    end else begin
      active <= cmd.active;
      cmd_ce <= cmd.active & cmd.ce & in_range;
    end
  end

  always_ff @(posedge clk) begin
    cmd_we   <= cmd.we;
    cmd_data <= cmd.data;
    cmd_row  <= cmd.row;
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------
  assign macro_ce    = active ? cmd_ce : ce;
  assign macro_we    = active ? cmd_we : we;
  assign macro_addr  = active ? cmd_row[ADDR_W-1:0] : addr;
  assign macro_wdata = active ? {WIDTH{cmd_data}} : wdata;

  // --------------------------------------------------------------------------
  // Expected data pipeline
  // --------------------------------------------------------------------------
  // A read issued from the command register is on rdata two cycles later.
  logic             read_issued;
  logic             read_value;
  logic [ROW_W-1:0] read_row;
  logic             data_ready;
  logic             data_value;
  logic [ROW_W-1:0] data_row;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
      data_ready  <= 1'b0;
    end else begin
      read_issued <= active & cmd_ce & ~cmd_we;
      data_ready  <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_value <= cmd_data;
    read_row   <= cmd_row;
    data_value <= read_value;
    data_row   <= read_row;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // The word is compared in groups of 16 bits and the group results are
  // registered, because a full-width compare does not fit in one cycle.
  logic [GROUPS-1:0] group_error;
  logic [GROUPS-1:0] mismatch;
  logic              compare;
  logic [ROW_W-1:0]  compare_row;

  always_comb begin
    group_error = '0;
    for (int b = 0; b < WIDTH; b++) begin
      group_error[b / GROUP] = group_error[b / GROUP] | (rdata[b] ^ data_value);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= data_ready;
    end
  end

  always_ff @(posedge clk) begin
    mismatch    <= group_error;
    compare_row <= data_row;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  logic             start;
  logic             fail;
  logic [ROW_W-1:0] fail_row;

  assign start = cmd.active & ~active;

  // A core reset keeps the results, because the tck domain may still be
  // capturing them behind a done flag that has not yet fallen there.
  always_ff @(posedge clk) begin
    if (start) begin
      fail     <= 1'b0;
      fail_row <= '0;
    end else if (compare && |mismatch && !fail) begin
      fail     <= 1'b1;
      fail_row <= compare_row;
    end
  end

  assign bist_status = {fail_row, fail};

endmodule
