// ============================================================================
// abt_bf16_mul.sv
// BF16 times FP32, rounded to BF16
// ============================================================================

module abt_bf16_mul
  import abt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic [15:0] p,
  input  logic [31:0] x,
  output logic        valid_out,
  output logic [15:0] result
);

  localparam int LATENCY = 2;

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
  // Stage 1: unpack and carry-save product
  // --------------------------------------------------------------------------

  logic [7:0]  p_exponent;
  logic [7:0]  x_exponent;
  logic        p_zero;
  logic        x_zero;
  logic        p_max_exponent;
  logic        x_max_exponent;
  logic        p_nan;
  logic        x_nan;
  logic [7:0]  p_significand;
  logic [23:0] x_significand;

  assign p_exponent     = p[14:7];
  assign x_exponent     = x[30:23];
  assign p_zero         = (p_exponent == 8'd0);
  assign x_zero         = (x_exponent == 8'd0);
  assign p_max_exponent = (p_exponent == 8'hFF);
  assign x_max_exponent = (x_exponent == 8'hFF);
  assign p_nan          = p_max_exponent & (p[6:0] != 7'd0);
  assign x_nan          = x_max_exponent & (x[22:0] != 23'd0);
  assign p_significand  = {1'b1, p[6:0]};
  assign x_significand  = {1'b1, x[22:0]};

  // Special cases
  logic s1_nan;
  logic s1_inf;
  logic s1_zero;

  assign s1_nan  = p_nan | x_nan | (p_max_exponent & x_zero) | (x_max_exponent & p_zero);
  assign s1_inf  = p_max_exponent | x_max_exponent;
  assign s1_zero = p_zero | x_zero;

  // Full adders across a row, three rows in, sum and carry out
  function automatic logic [1:0][31:0] compress(input logic [31:0] a,
                                                input logic [31:0] b,
                                                input logic [31:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [31:0] product_rows [8];

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      product_rows[row] = p_significand[row] ? (32'(x_significand) << row) : '0;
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

  // Only the carry into bit 22 is resolved here. The low product bits are
  // zero exactly when the operands' trailing zeros add up to their count,
  // so the sticky bits come from the operands and skip the adder.
  logic [22:0] dropped_sum;
  logic [4:0]  p_trailing_zeros;
  logic [4:0]  x_trailing_zeros;
  logic [5:0]  trailing_zeros;

  assign dropped_sum = {1'b0, level4[0][21:0]} + {1'b0, level4[1][21:0]};

  always_comb begin
    p_trailing_zeros = 5'd7;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      if (p_significand[bit_index]) begin
        p_trailing_zeros = 5'(bit_index);
      end
    end
    x_trailing_zeros = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (x_significand[bit_index]) begin
        x_trailing_zeros = 5'(bit_index);
      end
    end
  end

  assign trailing_zeros = {1'b0, p_trailing_zeros} + {1'b0, x_trailing_zeros};

  // The exponent and its range are formed for each increment that the
  // product's top bit and the rounding carry can add, off the product path.
  logic signed [9:0] exponent_base;

  assign exponent_base = $signed({2'b00, p_exponent}) + $signed({2'b00, x_exponent}) - 10'sd127;

  logic [9:0] s2_top_sum;
  logic [9:0] s2_top_carry;
  logic       s2_carry_in;
  logic [1:0] s2_sticky;
  logic [7:0] s2_exponent;
  logic [2:0] s2_overflow;
  logic [2:0] s2_underflow;
  logic       s2_sign;
  logic       s2_nan;
  logic       s2_inf;
  logic       s2_zero;

  always_ff @(posedge stage_clk[1]) begin
    s2_top_sum      <= level4[0][31:22];
    s2_top_carry    <= level4[1][31:22];
    s2_carry_in     <= dropped_sum[22];
    s2_sticky[0]    <= (trailing_zeros < 6'd22);
    s2_sticky[1]    <= (trailing_zeros < 6'd23);
    s2_exponent     <= exponent_base[7:0];
    s2_overflow[0]  <= (exponent_base >= 10'sd255);
    s2_overflow[1]  <= (exponent_base >= 10'sd254);
    s2_overflow[2]  <= (exponent_base >= 10'sd253);
    s2_underflow[0] <= (exponent_base <= 10'sd0);
    s2_underflow[1] <= (exponent_base <= -10'sd1);
    s2_underflow[2] <= (exponent_base <= -10'sd2);
    s2_sign         <= p[15] ^ x[31];
    s2_nan          <= s1_nan;
    s2_inf          <= s1_inf;
    s2_zero         <= s1_zero;
  end

  // --------------------------------------------------------------------------
  // Stage 2: product top, round and pack
  // --------------------------------------------------------------------------

  // The product of two significands lies in [1, 4)
  logic [9:0] product_top;
  logic [1:0] round_up;

  assign product_top = s2_top_sum + s2_top_carry + 10'(s2_carry_in);
  assign round_up[0] = product_top[0] & (s2_sticky[0] | product_top[1]);
  assign round_up[1] = product_top[1] & (s2_sticky[1] | product_top[2]);

  logic        product_high;
  logic [7:0]  significand;
  logic [8:0]  rounded;
  logic [1:0]  increment;
  logic [7:0]  exponent;
  logic [15:0] s2_result;

  assign product_high = product_top[9];
  assign significand  = product_high ? product_top[9:2] : product_top[8:1];
  assign rounded      = {1'b0, significand} + 9'(round_up[product_high]);
  assign increment    = {1'b0, product_high} + {1'b0, rounded[8]};
  assign exponent     = s2_exponent + 8'(increment);

  always_comb begin
    if (s2_nan) begin
      s2_result = BF16_CANONICAL_NAN;
    end else if (s2_inf || s2_overflow[increment]) begin
      s2_result = {s2_sign, 8'hFF, 7'd0};
    end else if (s2_zero || s2_underflow[increment]) begin
      s2_result = {s2_sign, 15'd0};
    end else begin
      s2_result = {s2_sign, exponent, rounded[6:0]};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    result <= s2_result;
  end

endmodule
