// ============================================================================
// abt_fp32_add.sv
// FP32 add and subtract
// ============================================================================

module abt_fp32_add
  import abt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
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
  // Stage 1: unpack, order by exponent, align
  // --------------------------------------------------------------------------

  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_max_exponent;
  logic        b_max_exponent;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_sign         = a[31];
  assign b_sign         = b[31] ^ subtract;
  assign a_exponent     = a[30:23];
  assign b_exponent     = b[30:23];
  assign a_zero         = (a_exponent == 8'd0);
  assign b_zero         = (b_exponent == 8'd0);
  assign a_max_exponent = (a_exponent == 8'hFF);
  assign b_max_exponent = (b_exponent == 8'hFF);
  assign a_nan          = a_max_exponent & (a[22:0] != 23'd0);
  assign b_nan          = b_max_exponent & (b[22:0] != 23'd0);
  assign a_inf          = a_max_exponent & (a[22:0] == 23'd0);
  assign b_inf          = b_max_exponent & (b[22:0] == 23'd0);

  // Subnormal operands read as zero
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Special cases
  logic s1_nan;
  logic s1_inf;
  logic s1_inf_sign;

  assign s1_nan      = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
  assign s1_inf      = a_inf | b_inf;
  assign s1_inf_sign = a_inf ? a_sign : b_sign;

  // Order by exponent only. With equal exponents b may still be the larger
  // operand, and stage 2 then subtracts in the other order.
  logic        swap;
  logic        reverse;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  exponent_difference;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic        big_sign;

  assign a_minus_b           = a_exponent - b_exponent;
  assign b_minus_a           = b_exponent - a_exponent;
  assign swap                = (b_exponent > a_exponent);
  assign reverse             = (b_exponent == a_exponent) & (b_significand > a_significand);
  assign exponent_difference = swap ? b_minus_a : a_minus_b;
  assign big_exponent        = swap ? b_exponent : a_exponent;
  assign big_significand     = swap ? b_significand : a_significand;
  assign small_significand   = swap ? a_significand : b_significand;
  assign big_sign            = (swap | reverse) ? b_sign : a_sign;

  // Alignment with guard, round and sticky
  logic [4:0]  shift_amount;
  logic [53:0] small_shifted;
  logic        small_sticky;
  logic [26:0] small_aligned;

  assign shift_amount  = (exponent_difference > 8'd27) ? 5'd27 : exponent_difference[4:0];
  assign small_shifted = {small_significand, 30'd0} >> shift_amount;
  assign small_sticky  = (small_shifted[26:0] != 27'd0);
  assign small_aligned = {small_shifted[53:28], small_shifted[27] | small_sticky};

  // Stage 1 registers
  logic [26:0] s2_big;
  logic [26:0] s2_small;
  logic        s2_subtract;
  logic        s2_reverse;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  // An exact zero sum is +0 unless both operands are negative zeros, and
  // a_sign & b_sign can only be set for a zero sum when both are zero.
  always_ff @(posedge stage_clk[1]) begin
    s2_big       <= {big_significand, 3'd0};
    s2_small     <= small_aligned;
    s2_subtract  <= a_sign ^ b_sign;
    s2_reverse   <= reverse;
    s2_exponent  <= big_exponent;
    s2_sign      <= big_sign;
    s2_zero_sign <= a_sign & b_sign;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
  end

  // --------------------------------------------------------------------------
  // Stage 2: significand sum and leading zeros
  // --------------------------------------------------------------------------

  logic [27:0] minuend;
  logic [27:0] subtrahend;
  logic [27:0] sum;

  assign minuend    = s2_reverse ? {1'b0, s2_small} : {1'b0, s2_big};
  assign subtrahend = s2_reverse ? {1'b0, s2_big} : {1'b0, s2_small};
  assign sum        = s2_subtract ? minuend - subtrahend : minuend + subtrahend;

  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  // Stage 2 registers
  logic [27:0] s3_sum;
  logic [4:0]  s3_leading_zeros;
  logic [7:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge stage_clk[2]) begin
    s3_sum           <= sum;
    s3_leading_zeros <= leading_zeros;
    s3_exponent      <= s2_exponent;
    s3_sign          <= s2_sign;
    s3_zero_sign     <= s2_zero_sign;
    s3_nan           <= s2_nan;
    s3_inf           <= s2_inf;
    s3_inf_sign      <= s2_inf_sign;
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize, round, pack
  // --------------------------------------------------------------------------

  // Only sums with up to two leading zeros carry bits below the significand.
  // A larger count comes from an exact difference, so the three rounding
  // cases are done in parallel with a plain shift for the exact case.
  logic [2:0][23:0] candidate;
  logic [2:0]       candidate_round_up;
  logic [2:0][24:0] candidate_rounded;

  assign candidate[0] = s3_sum[27:4];
  assign candidate[1] = s3_sum[26:3];
  assign candidate[2] = s3_sum[25:2];

  assign candidate_round_up[0] = s3_sum[3] & ((s3_sum[2:0] != 3'd0) | s3_sum[4]);
  assign candidate_round_up[1] = s3_sum[2] & ((s3_sum[1:0] != 2'd0) | s3_sum[3]);
  assign candidate_round_up[2] = s3_sum[1] & (s3_sum[0] | s3_sum[2]);

  for (genvar position = 0; position < 3; position++) begin : g_round
    assign candidate_rounded[position] = {1'b0, candidate[position]} + 25'(candidate_round_up[position]);
  end

  logic [27:0] exact_shifted;
  logic [24:0] rounded;

  assign exact_shifted = s3_sum << s3_leading_zeros;

  always_comb begin
    case (s3_leading_zeros)
      5'd0:    rounded = candidate_rounded[0];
      5'd1:    rounded = candidate_rounded[1];
      5'd2:    rounded = candidate_rounded[2];
      default: rounded = {1'b0, exact_shifted[27:4]};
    endcase
  end

  // Exponent after normalization and rounding
  logic signed [9:0] exponent;

  assign exponent = $signed({2'b00, s3_exponent}) + 10'sd1 - $signed({5'd0, s3_leading_zeros}) + $signed({9'd0, rounded[24]});

  // Pack
  logic [31:0] s3_result;

  always_comb begin
    if (s3_nan) begin
      s3_result = FP32_CANONICAL_NAN;
    end else if (s3_inf) begin
      s3_result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_leading_zeros == 5'd28) begin
      s3_result = {s3_zero_sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      s3_result = {s3_sign, 8'hFF, 23'd0};
    end else if (exponent <= 10'sd0) begin
      s3_result = {s3_sign, 31'd0};
    end else begin
      s3_result = {s3_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    result <= s3_result;
  end

endmodule
