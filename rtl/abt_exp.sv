// ============================================================================
// abt_exp.sv
// Exponential of FP32 to BF16 by exp2 table
// ============================================================================

module abt_exp
  import abt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic [31:0] u,
  output logic        valid_out,
  output logic [15:0] result
);

  localparam int LATENCY = 7;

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
  // Stage 1: U = trunc(u * 2^16), saturated
  // --------------------------------------------------------------------------

  logic [7:0]  u_exponent;
  logic        u_nan;
  logic        saturate;
  logic        in_range;
  logic [4:0]  shift_amount;
  logic [23:0] magnitude;

  // Infinities take the saturation path, which already gives +inf and +0.
  assign u_exponent   = u[30:23];
  assign u_nan        = (u_exponent == 8'hFF) & (u[22:0] != 23'd0);
  assign saturate     = (u_exponent >= 8'd135);
  assign in_range     = (u_exponent >= 8'd111);
  assign shift_amount = 5'(8'd134 - u_exponent);

  always_comb begin
    if (saturate) begin
      magnitude = 24'hFF_FFFF;
    end else if (in_range) begin
      magnitude = {1'b1, u[22:0]} >> shift_amount;
    end else begin
      magnitude = 24'd0;
    end
  end

  // A negative U is held as its ones' complement, and the missing one is
  // added as a constant row in stage 2.
  logic [24:0] s2_fixed_inverted;
  logic        s2_negative;
  logic        s2_nan;

  always_ff @(posedge stage_clk[1]) begin
    s2_fixed_inverted <= {u[31], magnitude ^ {24{u[31]}}};
    s2_negative       <= u[31];
    s2_nan            <= u_nan;
  end

  // --------------------------------------------------------------------------
  // Stage 2: U * 94548 in carry-save form
  // --------------------------------------------------------------------------

  // 94548 is log2(e) rounded to 16 fraction bits. Its eight set bits give
  // eight shifted rows of U, summed modulo 2^42 in two's complement.
  localparam int PRODUCT_WIDTH = 42;
  localparam logic [16:0] LOG2E_Q16 = 17'd94548;

  typedef logic [PRODUCT_WIDTH-1:0] product_row_t;

  // Full adders across a row, three rows in, sum and carry out
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] compress(input product_row_t x,
                                                             input product_row_t y,
                                                             input product_row_t z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Carry-save tree, 12 rows to 2
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] reduce_twelve(input logic [11:0][PRODUCT_WIDTH-1:0] rows_in);
    logic [7:0][PRODUCT_WIDTH-1:0] level1;
    logic [5:0][PRODUCT_WIDTH-1:0] level2;
    logic [3:0][PRODUCT_WIDTH-1:0] level3;
    logic [2:0][PRODUCT_WIDTH-1:0] level4;

    level1[1:0] = compress(rows_in[0], rows_in[1], rows_in[2]);
    level1[3:2] = compress(rows_in[3], rows_in[4], rows_in[5]);
    level1[5:4] = compress(rows_in[6], rows_in[7], rows_in[8]);
    level1[7:6] = compress(rows_in[9], rows_in[10], rows_in[11]);

    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[5:4] = level1[7:6];

    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[3:2] = compress(level2[3], level2[4], level2[5]);

    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2]   = level3[3];

    return compress(level4[0], level4[1], level4[2]);
  endfunction

  product_row_t fixed_extended;
  product_row_t product_rows [9];

  assign fixed_extended = {{(PRODUCT_WIDTH - 25){s2_fixed_inverted[24]}}, s2_fixed_inverted};

  assign product_rows[0] = fixed_extended << 2;
  assign product_rows[1] = fixed_extended << 4;
  assign product_rows[2] = fixed_extended << 6;
  assign product_rows[3] = fixed_extended << 8;
  assign product_rows[4] = fixed_extended << 12;
  assign product_rows[5] = fixed_extended << 13;
  assign product_rows[6] = fixed_extended << 14;
  assign product_rows[7] = fixed_extended << 16;
  assign product_rows[8] = s2_negative ? PRODUCT_WIDTH'(LOG2E_Q16) : '0;

  // Carry-save tree, 9 rows to 2
  logic [5:0][PRODUCT_WIDTH-1:0] product_level1;
  logic [3:0][PRODUCT_WIDTH-1:0] product_level2;
  logic [2:0][PRODUCT_WIDTH-1:0] product_level3;
  logic [1:0][PRODUCT_WIDTH-1:0] product_level4;

  assign product_level1[1:0] = compress(product_rows[0], product_rows[1], product_rows[2]);
  assign product_level1[3:2] = compress(product_rows[3], product_rows[4], product_rows[5]);
  assign product_level1[5:4] = compress(product_rows[6], product_rows[7], product_rows[8]);

  assign product_level2[1:0] = compress(product_level1[0], product_level1[1], product_level1[2]);
  assign product_level2[3:2] = compress(product_level1[3], product_level1[4], product_level1[5]);

  assign product_level3[1:0] = compress(product_level2[0], product_level2[1], product_level2[2]);
  assign product_level3[2]   = product_level2[3];

  assign product_level4 = compress(product_level3[0], product_level3[1], product_level3[2]);

  logic [PRODUCT_WIDTH-1:0] s3_product_sum;
  logic [PRODUCT_WIDTH-1:0] s3_product_carry;
  logic                     s3_nan;

  always_ff @(posedge stage_clk[2]) begin
    s3_product_sum   <= product_level4[0];
    s3_product_carry <= product_level4[1];
    s3_nan           <= s2_nan;
  end

  // --------------------------------------------------------------------------
  // Stage 3: Y = floor(U * 94548 / 2^16), split into n, i and r
  // --------------------------------------------------------------------------

  logic [PRODUCT_WIDTH-1:0] scaled;

  assign scaled = s3_product_sum + s3_product_carry;

  logic signed [9:0] s4_integer;
  logic [3:0]        s4_index;
  logic [11:0]       s4_offset;
  logic              s4_nan;

  always_ff @(posedge stage_clk[3]) begin
    s4_integer <= $signed(scaled[41:32]);
    s4_index   <= scaled[31:28];
    s4_offset  <= scaled[27:16];
    s4_nan     <= s3_nan;
  end

  // --------------------------------------------------------------------------
  // Stage 4: A1 * r and r * r in carry-save form
  // --------------------------------------------------------------------------

  // Exp2 table, linear coefficients
  logic [18:0] coefficient_a1;

  always_comb begin
    case (s4_index)
      4'd0:    coefficient_a1 = 19'd181675;
      4'd1:    coefficient_a1 = 19'd189719;
      4'd2:    coefficient_a1 = 19'd198119;
      4'd3:    coefficient_a1 = 19'd206890;
      4'd4:    coefficient_a1 = 19'd216050;
      4'd5:    coefficient_a1 = 19'd225615;
      4'd6:    coefficient_a1 = 19'd235604;
      4'd7:    coefficient_a1 = 19'd246035;
      4'd8:    coefficient_a1 = 19'd256928;
      4'd9:    coefficient_a1 = 19'd268303;
      4'd10:   coefficient_a1 = 19'd280182;
      4'd11:   coefficient_a1 = 19'd292587;
      4'd12:   coefficient_a1 = 19'd305541;
      4'd13:   coefficient_a1 = 19'd319068;
      4'd14:   coefficient_a1 = 19'd333194;
      default: coefficient_a1 = 19'd347946;
    endcase
  end

  logic [11:0][PRODUCT_WIDTH-1:0] linear_rows;
  logic [11:0][PRODUCT_WIDTH-1:0] square_rows;

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      linear_rows[row] = s4_offset[row] ? (PRODUCT_WIDTH'(coefficient_a1) << row) : '0;
      square_rows[row] = s4_offset[row] ? (PRODUCT_WIDTH'(s4_offset) << row) : '0;
    end
  end

  logic [1:0][PRODUCT_WIDTH-1:0] linear_pair;
  logic [1:0][PRODUCT_WIDTH-1:0] square_pair;

  assign linear_pair = reduce_twelve(linear_rows);
  assign square_pair = reduce_twelve(square_rows);

  logic signed [9:0] s5_integer;
  logic [3:0]        s5_index;
  logic [1:0][30:0]  s5_linear;
  logic [1:0][23:0]  s5_square;
  logic              s5_nan;

  always_ff @(posedge stage_clk[4]) begin
    s5_integer   <= s4_integer;
    s5_index     <= s4_index;
    s5_linear[0] <= linear_pair[0][30:0];
    s5_linear[1] <= linear_pair[1][30:0];
    s5_square[0] <= square_pair[0][23:0];
    s5_square[1] <= square_pair[1][23:0];
    s5_nan       <= s4_nan;
  end

  // --------------------------------------------------------------------------
  // Stage 5: linear term and offset square
  // --------------------------------------------------------------------------

  logic [30:0] linear_product;
  logic [23:0] offset_square;

  assign linear_product = s5_linear[0] + s5_linear[1];
  assign offset_square  = s5_square[0] + s5_square[1];

  logic signed [9:0] s6_integer;
  logic [3:0]        s6_index;
  logic [18:0]       s6_linear;
  logic [11:0]       s6_square;
  logic              s6_nan;

  always_ff @(posedge stage_clk[5]) begin
    s6_integer <= s5_integer;
    s6_index   <= s5_index;
    s6_linear  <= linear_product[30:12];
    s6_square  <= offset_square[23:12];
    s6_nan     <= s5_nan;
  end

  // --------------------------------------------------------------------------
  // Stage 6: significand in carry-save form
  // --------------------------------------------------------------------------

  // Exp2 table, constant and quadratic coefficients
  logic [22:0] coefficient_a0;
  logic [12:0] coefficient_a2;

  always_comb begin
    case (s6_index)
      4'd0:    coefficient_a0 = 23'd4194304;
      4'd1:    coefficient_a0 = 23'd4380002;
      4'd2:    coefficient_a0 = 23'd4573921;
      4'd3:    coefficient_a0 = 23'd4776426;
      4'd4:    coefficient_a0 = 23'd4987896;
      4'd5:    coefficient_a0 = 23'd5208729;
      4'd6:    coefficient_a0 = 23'd5439339;
      4'd7:    coefficient_a0 = 23'd5680159;
      4'd8:    coefficient_a0 = 23'd5931642;
      4'd9:    coefficient_a0 = 23'd6194258;
      4'd10:   coefficient_a0 = 23'd6468501;
      4'd11:   coefficient_a0 = 23'd6754886;
      4'd12:   coefficient_a0 = 23'd7053950;
      4'd13:   coefficient_a0 = 23'd7366255;
      4'd14:   coefficient_a0 = 23'd7692387;
      default: coefficient_a0 = 23'd8032959;
    endcase
  end

  always_comb begin
    case (s6_index)
      4'd0:    coefficient_a2 = 13'd4022;
      4'd1:    coefficient_a2 = 13'd4200;
      4'd2:    coefficient_a2 = 13'd4386;
      4'd3:    coefficient_a2 = 13'd4580;
      4'd4:    coefficient_a2 = 13'd4783;
      4'd5:    coefficient_a2 = 13'd4995;
      4'd6:    coefficient_a2 = 13'd5216;
      4'd7:    coefficient_a2 = 13'd5447;
      4'd8:    coefficient_a2 = 13'd5688;
      4'd9:    coefficient_a2 = 13'd5940;
      4'd10:   coefficient_a2 = 13'd6203;
      4'd11:   coefficient_a2 = 13'd6478;
      4'd12:   coefficient_a2 = 13'd6765;
      4'd13:   coefficient_a2 = 13'd7064;
      4'd14:   coefficient_a2 = 13'd7377;
      default: coefficient_a2 = 13'd7703;
    endcase
  end

  // A0 and the linear term are integers, so they join the quadratic product
  // scaled by 2^12 and a single floor of the total gives the significand.
  logic [13:0][PRODUCT_WIDTH-1:0] significand_rows;

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      significand_rows[row] = s6_square[row] ? (PRODUCT_WIDTH'(coefficient_a2) << row) : '0;
    end
    significand_rows[12] = PRODUCT_WIDTH'(coefficient_a0) << 12;
    significand_rows[13] = PRODUCT_WIDTH'(s6_linear) << 12;
  end

  // Carry-save tree, 14 rows to 2
  logic [1:0][PRODUCT_WIDTH-1:0] quadratic_pair;
  logic [1:0][PRODUCT_WIDTH-1:0] constant_pair;
  logic [1:0][PRODUCT_WIDTH-1:0] significand_pair;

  assign quadratic_pair   = reduce_twelve(significand_rows[11:0]);
  assign constant_pair    = compress(quadratic_pair[0], quadratic_pair[1], significand_rows[12]);
  assign significand_pair = compress(constant_pair[0], constant_pair[1], significand_rows[13]);

  // Carry out of the twelve bits that the floor drops
  logic [12:0] dropped_sum;

  assign dropped_sum = {1'b0, significand_pair[0][11:0]} + {1'b0, significand_pair[1][11:0]};

  // Biased exponent with and without the rounding carry, and its range
  logic signed [9:0] biased_exponent;

  assign biased_exponent = s6_integer + 10'sd127;

  logic [7:0]        s7_exponent;
  logic [1:0]        s7_overflow;
  logic [1:0]        s7_underflow;
  logic [22:0]       s7_sum;
  logic [22:0]       s7_carry;
  logic              s7_carry_in;
  logic              s7_nan;

  always_ff @(posedge stage_clk[6]) begin
    s7_exponent     <= biased_exponent[7:0];
    s7_overflow[0]  <= (biased_exponent >= 10'sd255);
    s7_overflow[1]  <= (biased_exponent >= 10'sd254);
    s7_underflow[0] <= (biased_exponent <= 10'sd0);
    s7_underflow[1] <= (biased_exponent <= -10'sd1);
    s7_sum      <= significand_pair[0][34:12];
    s7_carry    <= significand_pair[1][34:12];
    s7_carry_in <= dropped_sum[12];
    s7_nan      <= s6_nan;
  end

  // --------------------------------------------------------------------------
  // Stage 7: significand, round to BF16, pack
  // --------------------------------------------------------------------------

  // The low fifteen bits decide the rounding while the upper eight bits are
  // summed with 0, 1 and 2 added, and the right sum is selected.
  logic [15:0] low_sum;
  logic        low_carry;
  logic        lsb;
  logic        round_up;
  logic [9:0]  upper_sum [3];
  logic [9:0]  rounded;

  assign low_sum   = {1'b0, s7_sum[14:0]} + {1'b0, s7_carry[14:0]} + 16'(s7_carry_in);
  assign low_carry = low_sum[15];

  for (genvar increment = 0; increment < 3; increment++) begin : g_upper
    assign upper_sum[increment] = {2'b00, s7_sum[22:15]} + {2'b00, s7_carry[22:15]} + 10'(increment);
  end

  assign lsb      = s7_sum[15] ^ s7_carry[15] ^ low_carry;
  assign round_up = low_sum[14] & ((low_sum[13:0] != 14'd0) | lsb);

  always_comb begin
    case ({low_carry, round_up})
      2'b00:   rounded = upper_sum[0];
      2'b11:   rounded = upper_sum[2];
      default: rounded = upper_sum[1];
    endcase
  end

  logic [7:0]  exponent;
  logic [15:0] s7_result;

  assign exponent = s7_exponent + 8'(rounded[8]);

  always_comb begin
    if (s7_nan) begin
      s7_result = BF16_CANONICAL_NAN;
    end else if (s7_overflow[rounded[8]]) begin
      s7_result = 16'h7F80;
    end else if (s7_underflow[rounded[8]]) begin
      s7_result = 16'h0000;
    end else begin
      s7_result = {1'b0, exponent, rounded[6:0]};
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    result <= s7_result;
  end

endmodule
