// ============================================================================
// abt_capture_buffer.sv
// Capture register for SRAM read data
// ============================================================================

module abt_capture_buffer #(
  parameter int WIDTH   = 256,
  parameter int SOURCES = 4
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,
  input  logic                                 load,
  input  logic [$clog2(SOURCES)-1:0]           select,
  input  logic [SOURCES-1:0][WIDTH-1:0]        read_data,
  output logic [WIDTH-1:0]                     captured
);

  logic gated_clk;

  // The load comes from the cycle after a read, which is never a hold_late
  // cycle, so the entry is written only at edges where the datapath also
  // takes the previous one.
  abt_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    captured <= read_data[select];
  end

endmodule
