// ============================================================================
// fakeram7_128x64.sv
// Simulation model of the fakeram7_128x64 macro
// ============================================================================

module fakeram7_128x64 (
  output logic [63:0]   rd_out,
  input  logic [6:0]    addr_in,
  input  logic          we_in,
  input  logic [63:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [63:0] memory [128];

  // Read data is unknown after a write and after an idle edge, so that a
  // design which samples rd_out outside the cycle after a read fails.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      memory[addr_in] <= 'x;
      rd_out          <= 'x;
    end
  end

endmodule
