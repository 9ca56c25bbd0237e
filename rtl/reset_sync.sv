// ============================================================================
// reset_sync.sv : core reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic core_rst_n
);

  // Released on the second clk edge after rst_n rises
  logic capture;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      stable  <= 1'b0;
    end else begin
      capture <= 1'b1;
      stable  <= capture;
    end
  end

  // The engine flops reset synchronously, so the assertion must reach them on
  // a clk edge as well. Without this stage a fall of rst_n close to an edge
  // would clear some bits of a port register and not others.
  logic engine_rst_n;

  always_ff @(posedge clk) begin
    engine_rst_n <= stable;
  end

  // Scan test drives the reset straight from the pin
  assign core_rst_n = scan_mode ? rst_n : engine_rst_n;

endmodule
