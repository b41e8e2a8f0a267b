// ============================================================================
// abt_halfdot_leading_one.sv
// Index of the highest set bit
// ============================================================================

module abt_halfdot_leading_one #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]  node_found [0:LEVELS];
  logic [LEVELS-1:0] node_index [0:LEVELS][0:WIDTH-1];

  // Binary tree, so the depth grows with the log of the width
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      node_found[level] = '0;
      for (int node = 0; node < WIDTH; node++) begin
        node_index[level][node] = '0;
      end
    end

    node_found[0] = bits;

    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
        node_found[level + 1][node] = node_found[level][2 * node + 1] | node_found[level][2 * node];
        if (node_found[level][2 * node + 1]) begin
          node_index[level + 1][node] = node_index[level][2 * node + 1];
        end else begin
          node_index[level + 1][node] = node_index[level][2 * node];
        end
        node_index[level + 1][node][level] = node_found[level][2 * node + 1];
      end
    end
  end

  assign found = node_found[LEVELS][0];
  assign index = node_index[LEVELS][0];

endmodule
