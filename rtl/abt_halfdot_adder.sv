// ============================================================================
// abt_halfdot_adder.sv
// Kogge-Stone carry-propagate adder
// ============================================================================

module abt_halfdot_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  wire [WIDTH-1:0] generate_bits [0:LEVELS];
  wire [WIDTH-1:0] propagate_bits [0:LEVELS];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position < SPAN) begin : g_keep
        assign generate_bits[level + 1][position]  = generate_bits[level][position];
        assign propagate_bits[level + 1][position] = propagate_bits[level][position];
      end else begin : g_combine
        assign generate_bits[level + 1][position]  = generate_bits[level][position]
                                                   | (propagate_bits[level][position] & generate_bits[level][position - SPAN]);
        assign propagate_bits[level + 1][position] = propagate_bits[level][position] & propagate_bits[level][position - SPAN];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
