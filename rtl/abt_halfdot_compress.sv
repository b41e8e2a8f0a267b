// ============================================================================
// abt_halfdot_compress.sv
// Carry-save reduction by levels of 3:2 counters
// ============================================================================

module abt_halfdot_compress #(
  parameter int INPUTS = 32,
  parameter int LEVELS = 4,
  parameter int WIDTH  = 32,
  parameter int OUTPUTS = 7
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  terms_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] terms_out
);

  function automatic int count_at(int level);
    int count;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Sums are modulo 2^WIDTH, which is exact while the true total fits
  wire [INPUTS-1:0][WIDTH-1:0] level_terms [0:LEVELS];

  assign level_terms[0] = terms_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = count_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = COUNT - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      wire [WIDTH-1:0] a = level_terms[level][3 * group];
      wire [WIDTH-1:0] b = level_terms[level][3 * group + 1];
      wire [WIDTH-1:0] c = level_terms[level][3 * group + 2];

      assign level_terms[level + 1][2 * group]     = a ^ b ^ c;
      assign level_terms[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT - 3 * GROUPS; rest++) begin : g_pass
      assign level_terms[level + 1][2 * GROUPS + rest] = level_terms[level][3 * GROUPS + rest];
    end

    for (genvar unused = NEXT; unused < INPUTS; unused++) begin : g_unused
      assign level_terms[level + 1][unused] = '0;
    end
  end

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_out
    assign terms_out[output_index] = level_terms[LEVELS][output_index];
  end

endmodule
