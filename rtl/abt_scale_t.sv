// ============================================================================
// abt_scale_t.sv
// Softcap times t code, rounded to FP32
// ============================================================================

module abt_scale_t
  import abt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic [31:0] c,
  input  logic [7:0]  t_code,
  output logic        valid_out,
  output logic [31:0] result
);

  localparam int LATENCY = 3;

  // --------------------------------------------------------------------------
  // Valid pipeline and stage clocks
  // --------------------------------------------------------------------------

  logic [LATENCY:1] stage_valid;
  logic [LATENCY:1] stage_enable;
  logic [LATENCY:1] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (!hold) begin
      stage_valid <= {stage_valid[LATENCY-1:1], valid_in};
    end
  end

  assign stage_enable = ({stage_valid[LATENCY-1:1], valid_in} & {LATENCY{~hold}}) | {LATENCY{reset}};

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage_gate
    abt_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign valid_out = stage_valid[LATENCY];

  // --------------------------------------------------------------------------
  // Stage 1: unpack and normalize the code
  // --------------------------------------------------------------------------

  logic [7:0]  c_exponent;
  logic        c_zero;
  logic        c_max_exponent;
  logic        t_zero;
  logic [7:0]  t_magnitude;

  assign c_exponent     = c[30:23];
  assign c_zero         = (c_exponent == 8'd0);
  assign c_max_exponent = (c_exponent == 8'hFF);
  assign t_zero         = (t_code == 8'd0);
  assign t_magnitude    = t_code[7] ? 8'(-t_code) : t_code;

  // Special cases
  logic s1_nan;
  logic s1_inf;
  logic s1_zero;

  assign s1_nan  = c_max_exponent & ((c[22:0] != 23'd0) | t_zero);
  assign s1_inf  = c_max_exponent;
  assign s1_zero = c_zero | t_zero;

  // |k| is shifted up to bit 7, so the product below always has its leading
  // one at bit 30 or 31.
  logic [2:0] t_leading_zeros;

  always_comb begin
    t_leading_zeros = 3'd7;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (t_magnitude[bit_index]) begin
        t_leading_zeros = 3'(7 - bit_index);
      end
    end
  end

  logic [22:0]       s2_fraction;
  logic [7:0]        s2_t_normalized;
  logic signed [9:0] s2_exponent;
  logic              s2_sign;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_zero;

  always_ff @(posedge stage_clk[1]) begin
    s2_fraction     <= c[22:0];
    s2_t_normalized <= t_magnitude << t_leading_zeros;
    s2_exponent     <= $signed({2'b00, c_exponent}) - $signed({7'd0, t_leading_zeros});
    s2_sign         <= c[31] ^ t_code[7];
    s2_nan          <= s1_nan;
    s2_inf          <= s1_inf;
    s2_zero         <= s1_zero;
  end

  // --------------------------------------------------------------------------
  // Stage 2: product
  // --------------------------------------------------------------------------

  // Full adders across a row, three rows in, sum and carry out
  function automatic logic [1:0][31:0] compress(input logic [31:0] x,
                                                input logic [31:0] y,
                                                input logic [31:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [23:0] c_significand;
  logic [31:0] product_rows [8];

  assign c_significand = {1'b1, s2_fraction};

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      product_rows[row] = s2_t_normalized[row] ? (32'(c_significand) << row) : '0;
    end
  end

  // Carry-save tree, 8 rows to 2
  logic [5:0][31:0] level1;
  logic [3:0][31:0] level2;
  logic [2:0][31:0] level3;
  logic [1:0][31:0] level4;

  assign level1[1:0] = compress(product_rows[0], product_rows[1], product_rows[2]);
  assign level1[3:2] = compress(product_rows[3], product_rows[4], product_rows[5]);
  assign level1[5:4] = {product_rows[7], product_rows[6]};

  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);

  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[2]   = level2[3];

  assign level4 = compress(level3[0], level3[1], level3[2]);

  // Rounding decisions for both leading-one positions
  logic [31:0]       product;
  logic              product_high;
  logic [1:0]        round_up;
  logic signed [9:0] exponent_unrounded;

  assign product            = level4[0] + level4[1];
  assign product_high       = product[31];
  assign round_up[0]        = product[6] & ((product[5:0] != 6'd0) | product[7]);
  assign round_up[1]        = product[7] & ((product[6:0] != 7'd0) | product[8]);
  assign exponent_unrounded = s2_exponent + $signed({9'd0, product_high});

  logic [23:0]       s3_significand;
  logic              s3_round_up;
  logic [7:0]        s3_exponent;
  logic [1:0]        s3_underflow;
  logic              s3_sign;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_zero;

  always_ff @(posedge stage_clk[2]) begin
    s3_significand  <= product_high ? product[31:8] : product[30:7];
    s3_round_up     <= round_up[product_high];
    s3_exponent     <= exponent_unrounded[7:0];
    s3_underflow[0] <= (exponent_unrounded <= 10'sd0);
    s3_underflow[1] <= (exponent_unrounded <= -10'sd1);
    s3_sign     <= s2_sign;
    s3_nan      <= s2_nan;
    s3_inf      <= s2_inf;
    s3_zero     <= s2_zero;
  end

  // --------------------------------------------------------------------------
  // Stage 3: round and pack
  // --------------------------------------------------------------------------

  logic [24:0] rounded;

  assign rounded = {1'b0, s3_significand} + 25'(s3_round_up);

  // The magnitude of k / 128 is at most 1, so the result cannot overflow
  // and only the flush to zero is checked.
  logic [7:0] exponent;

  assign exponent = s3_exponent + 8'(rounded[24]);

  logic [31:0] s3_result;

  always_comb begin
    if (s3_nan) begin
      s3_result = FP32_CANONICAL_NAN;
    end else if (s3_inf) begin
      s3_result = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zero || s3_underflow[rounded[24]]) begin
      s3_result = {s3_sign, 31'd0};
    end else begin
      s3_result = {s3_sign, exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    result <= s3_result;
  end

endmodule
