// ============================================================================
// mbist_ctrl.sv : March C- sequencer for all macros
// ============================================================================

module mbist_ctrl
  import mbist_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          run,
  input  logic [MACROS-1:0]             mask,
  input  logic                          engine_idle,
  output logic [BIST_CMD_W-1:0]         bist_cmd,
  input  logic [MACROS*BIST_STAT_W-1:0] bist_status_all,
  output logic                          bist_active,
  output logic                          bist_init_request,
  output logic                          done,
  output logic                          refused,
  output logic [MACROS*BIST_STAT_W-1:0] result
);

  // Cycles before the collars take the macros, so that accesses in flight end
  localparam logic [2:0] LEAD_LAST  = 3'd3;
  // Cycles after the last command until the last compare has been recorded
  localparam logic [2:0] DRAIN_LAST = 3'd5;
  // Cycles for the collars to hand the macros back
  localparam logic [2:0] TAIL_LAST  = 3'd1;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    DRAIN,
    TAIL
  } state_t;

  // --------------------------------------------------------------------------
  // Start and stop
  // --------------------------------------------------------------------------
  // The synchronizer reads 0 for two cycles after the core reset, so run is
  // taken as high until then. A run bit left high through the reset will not
  // start BIST.
  logic [1:0] settle;
  logic       run_last;
  logic       start;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle   <= 2'b00;
      run_last <= 1'b1;
    end else begin
      settle   <= {settle[0], 1'b1};
      run_last <= run | ~settle[1];
    end
  end

  assign start = settle[1] & run & ~run_last;

  // --------------------------------------------------------------------------
  // March step
  // --------------------------------------------------------------------------
  state_t           state;
  logic [2:0]       count;
  logic [2:0]       element;
  logic [ROW_W-1:0] row;
  logic             second;
  logic             descending;
  logic             single_op;
  logic             last_op;
  logic             last_row;
  logic             read_one;
  logic             op_write;
  logic             op_data;

  // Element table: address order, one or two operations, value read first
  always_comb begin
    case (element)
      ELEMENT_W0_UP:   {descending, single_op, read_one} = 3'b010;
      ELEMENT_R0W1_UP: {descending, single_op, read_one} = 3'b000;
      ELEMENT_R1W0_UP: {descending, single_op, read_one} = 3'b001;
      ELEMENT_R0W1_DN: {descending, single_op, read_one} = 3'b100;
      ELEMENT_R1W0_DN: {descending, single_op, read_one} = 3'b101;
      ELEMENT_R0_DN:   {descending, single_op, read_one} = 3'b110;
      default:         {descending, single_op, read_one} = 3'b110;
    endcase
  end

  assign last_op  = single_op | second;
  assign last_row = descending ? row == '0 : row == '1;
  assign op_write = element == ELEMENT_W0_UP || second;
  assign op_data  = element != ELEMENT_W0_UP && (second ^ read_one);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  bist_cmd_t command;
  logic      aborted;
  logic      stop;

  // A falling run bit stops the run before the macros are handed back
  assign stop = ~run & (state == LEAD || state == MARCH || state == DRAIN);

  // refused is kept through a core reset, like the collars' results
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state             <= IDLE;
      count             <= '0;
      element           <= ELEMENT_W0_UP;
      row               <= '0;
      second            <= 1'b0;
      command           <= '0;
      aborted           <= 1'b0;
      bist_active       <= 1'b0;
      bist_init_request <= 1'b0;
      done              <= 1'b0;
    end else if (stop) begin
      state             <= TAIL;
      count             <= '0;
      command           <= '0;
      aborted           <= 1'b1;
      bist_init_request <= 1'b0;
    end else begin
      bist_init_request <= 1'b0;
      count             <= count + 3'd1;
      case (state)
        IDLE: begin
          if (start && !engine_idle) begin
            done    <= 1'b1;
            refused <= 1'b1;
          end else if (start) begin
            state       <= LEAD;
            count       <= '0;
            aborted     <= 1'b0;
            done        <= 1'b0;
            refused     <= 1'b0;
            bist_active <= 1'b1;
          end
        end

        LEAD: begin
          if (count == LEAD_LAST) begin
            state   <= MARCH;
            element <= ELEMENT_W0_UP;
            row     <= '0;
            second  <= 1'b0;
          end
        end

        MARCH: begin
          command.active <= 1'b1;
          command.ce     <= 1'b1;
          command.we     <= op_write;
          command.data   <= op_data;
          command.row    <= row;
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_row) begin
              row <= descending ? row - 1'b1 : row + 1'b1;
            end else if (element == ELEMENT_R0_DN) begin
              state <= DRAIN;
              count <= '0;
            end else begin
              element <= element + 3'd1;
              row     <= element >= ELEMENT_R1W0_UP ? '1 : '0;
            end
          end
        end

        DRAIN: begin
          command.ce <= 1'b0;
          if (count == DRAIN_LAST) begin
            state   <= TAIL;
            count   <= '0;
            command <= '0;
          end
        end

        TAIL: begin
          if (count == TAIL_LAST) begin
            state             <= IDLE;
            bist_active       <= 1'b0;
            bist_init_request <= 1'b1;
            done              <= ~aborted;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_cmd = command;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // A macro outside the mask reads as passed. Every macro still runs the
  // March, because the command is one broadcast.
  for (genvar i = 0; i < MACROS; i++) begin : g_result
    assign result[i*BIST_STAT_W +: BIST_STAT_W] =
      bist_status_all[i*BIST_STAT_W +: BIST_STAT_W] & {BIST_STAT_W{mask[i]}};
  end

endmodule
