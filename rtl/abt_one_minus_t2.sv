// ============================================================================
// abt_one_minus_t2.sv
// One minus t squared, rounded to BF16
// ============================================================================

module abt_one_minus_t2
  import abt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic [7:0]  t_code,
  output logic        valid_out,
  output logic [15:0] result
);

  localparam int LATENCY = 1;

  // --------------------------------------------------------------------------
  // Valid and stage clock
  // --------------------------------------------------------------------------

  logic stage1_valid;
  logic stage1_clk;
  logic stage1_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (!hold) begin
      stage1_valid <= valid_in;
    end
  end

  assign stage1_enable = (valid_in & ~hold) | reset;

  abt_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  assign valid_out = stage1_valid;

  // --------------------------------------------------------------------------
  // Weight table
  // --------------------------------------------------------------------------

  // BF16 of (16384 - k * k) / 16384, rounded to nearest even
  function automatic logic [15:0] weight_of(input int code);
    int k;
    int difference;
    int position;
    int shift;
    int kept;
    int remainder;
    int half;

    k          = (code < 128) ? code : code - 256;
    difference = 16384 - k * k;
    if (difference == 0) begin
      return 16'h0000;
    end

    position = 0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (difference >= (1 << bit_index)) begin
        position = bit_index;
      end
    end

    shift     = position - 7;
    kept      = difference >> shift;
    remainder = difference - (kept << shift);
    half      = (shift > 0) ? (1 << (shift - 1)) : 0;
    if (shift > 0 && (remainder > half || (remainder == half && kept % 2 == 1))) begin
      kept = kept + 1;
    end
    if (kept == 256) begin
      kept     = 128;
      position = position + 1;
    end

    return {1'b0, 8'(position + 113), 7'(kept - 128)};
  endfunction

  // Entry k sits at bits 16k + 15 to 16k
  function automatic logic [4095:0] build_weight_table();
    logic [4095:0] table_entries;
    for (int code = 0; code < 256; code++) begin
      table_entries[16*code +: 16] = weight_of(code);
    end
    return table_entries;
  endfunction

  // The table is evaluated at elaboration, so the stage is a 256-entry
  // constant lookup instead of a squarer and a normalizer.
  localparam logic [4095:0] WEIGHT_TABLE = build_weight_table();

  logic [15:0] weight;

  assign weight = WEIGHT_TABLE[16*t_code +: 16];

  always_ff @(posedge stage1_clk) begin
    result <= weight;
  end

endmodule
