// ============================================================================
// abt_tile_delay.sv
// Clock-gated delay line with a valid per stage
// ============================================================================

module abt_tile_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        hold,
  input  logic                        test_enable,
  input  logic                        valid_in,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH:1]              valid,
  output logic [DEPTH:1][WIDTH-1:0]   data
);

  // Valid chain
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (!hold) begin
      valid <= {valid[DEPTH-1:1], valid_in};
    end
  end

  // Stage clocks
  logic [DEPTH:1] stage_enable;
  logic [DEPTH:1] stage_clk;

  assign stage_enable = ({valid[DEPTH-1:1], valid_in} & {DEPTH{~hold}}) | {DEPTH{reset}};

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
    abt_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );

    logic [WIDTH-1:0] stage_data;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        stage_data <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        stage_data <= data[stage - 1];
      end
    end

    assign data[stage] = stage_data;
  end

endmodule
