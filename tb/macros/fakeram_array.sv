// ============================================================================
// fakeram_array.sv : storage and planted fault shared by the macro models
// ============================================================================

module fakeram_array #(
  parameter int BITS   = 64,
  parameter int DEPTH  = 256,
  parameter int ADDR_W = 8
) (
  output logic [BITS-1:0]   rd_out,
  input  logic [ADDR_W-1:0] addr_in,
  input  logic              we_in,
  input  logic [BITS-1:0]   wd_in,
  input  logic              clk,
  input  logic              ce_in
);

  logic [BITS-1:0] mem [DEPTH];

  // --------------------------------------------------------------------------
  // Planted fault
  // --------------------------------------------------------------------------
  // +fault_mem names the wrapper instance without its u_mem_ prefix, and the
  // fault lands in the macro whose path holds that wrapper. A flat netlist
  // joins the hierarchy into one name with slashes.
  logic            fault_on;
  int              fault_row;
  logic [BITS-1:0] fault_mask;
  int              fault_kind;

  function automatic logic contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string name;
    string path;
    fault_on   = 1'b0;
    fault_row  = 0;
    fault_mask = '0;
    fault_kind = 0;
    path       = $sformatf("%m");
    if ($value$plusargs("fault_mem=%s", name)) begin
      fault_on = contains(path, {"u_mem_", name, "."}) || contains(path, {"u_mem_", name, "/"});
    end
    if (fault_on) begin
      void'($value$plusargs("fault_addr=%d", fault_row));
      void'($value$plusargs("fault_mask=%h", fault_mask));
      void'($value$plusargs("fault_kind=%d", fault_kind));
      $display("%m: fault kind %0d at row %0d, mask %h", fault_kind, fault_row, fault_mask);
    end
  end

  function automatic logic [BITS-1:0] faulty(logic [BITS-1:0] word, logic [ADDR_W-1:0] row, logic reading);
    if (!fault_on || int'(row) != fault_row) begin
      return word;
    end
    case (fault_kind)
      0:       return reading ? word ^ fault_mask : word;
      1:       return word & ~fault_mask;
      2:       return word | fault_mask;
      default: return word;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= faulty(wd_in, addr_in, 1'b0);
      end else begin
        rd_out <= faulty(mem[addr_in], addr_in, 1'b1);
      end
    end
  end

endmodule
