// ============================================================================
// abt_merge.sv
// Merge of 16 tile results into two output beats
// ============================================================================

module abt_merge
  import abt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 hold_late,

  // Slot token and tile results
  input  logic                 result_valid,
  input  logic                 result_skip,
  input  logic                 result_tile_last,
  input  logic [15:0][31:0]    tile_result,

  // Output FIFO
  output logic                 push,
  output logic [255:0]         push_data,
  output logic                 push_last
);

  logic [15:0][31:0] merged;
  logic              merge_clk;
  logic              low_valid;
  logic              low_skip;
  logic              low_tile_last;
  logic              high_valid;
  logic              high_skip;
  logic              high_tile_last;
  logic              beat_skip;
  logic [255:0]      beat_data;

  // --------------------------------------------------------------------------
  // Merge input register
  // --------------------------------------------------------------------------

  // A skipped slot leaves the register as it is and sends zero beats
  abt_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((result_valid && !result_skip && !hold_late) || reset),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged <= tile_result;
  end

  // --------------------------------------------------------------------------
  // Beats of tiles 0 to 7, then 8 to 15
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid      <= 1'b0;
      low_skip       <= 1'b0;
      low_tile_last  <= 1'b0;
      high_valid     <= 1'b0;
      high_skip      <= 1'b0;
      high_tile_last <= 1'b0;
    end else if (!hold_late) begin
      low_valid      <= result_valid;
      low_skip       <= result_skip;
      low_tile_last  <= result_tile_last;
      high_valid     <= low_valid;
      high_skip      <= low_skip;
      high_tile_last <= low_tile_last;
    end
  end

  assign beat_skip = low_valid ? low_skip : high_skip;
  assign beat_data = low_valid ? merged[7:0] : merged[15:8];

  assign push      = (low_valid || high_valid) && !hold_late;
  assign push_data = beat_skip ? '0 : beat_data;
  assign push_last = high_valid && high_tile_last;

endmodule
