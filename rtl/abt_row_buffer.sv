// ============================================================================
// abt_row_buffer.sv
// Double-buffered dO row with its L and D
// ============================================================================

module abt_row_buffer
  import abt_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic         test_enable,
  input  logic         write,
  input  logic [1:0]   write_select,
  input  logic         write_buffer,
  input  logic [255:0] write_data,
  input  logic         do_buffer,
  input  logic         do_half,
  output logic [255:0] do_data,
  input  logic         l_buffer,
  output logic [31:0]  l_value,
  input  logic         d_buffer,
  output logic [31:0]  d_value
);

  // --------------------------------------------------------------------------
  // Part clocks
  // --------------------------------------------------------------------------

  logic [1:0] half0_enable;
  logic [1:0] half1_enable;
  logic [1:0] statistics_enable;
  logic [1:0] half0_clk;
  logic [1:0] half1_clk;
  logic [1:0] statistics_clk;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_gate
    logic buffer_write;

    assign buffer_write              = write & ~hold & (write_buffer == 1'(buffer));
    assign half0_enable[buffer]      = (buffer_write & (write_select == ROW_DO_HALF0)) | reset;
    assign half1_enable[buffer]      = (buffer_write & (write_select == ROW_DO_HALF1)) | reset;
    assign statistics_enable[buffer] = (buffer_write & (write_select == ROW_LD)) | reset;

    abt_clock_gate u_half0_gate (
      .clk         (clk),
      .enable      (half0_enable[buffer]),
      .test_enable (test_enable),
      .gated_clk   (half0_clk[buffer])
    );

    abt_clock_gate u_half1_gate (
      .clk         (clk),
      .enable      (half1_enable[buffer]),
      .test_enable (test_enable),
      .gated_clk   (half1_clk[buffer])
    );

    abt_clock_gate u_statistics_gate (
      .clk         (clk),
      .enable      (statistics_enable[buffer]),
      .test_enable (test_enable),
      .gated_clk   (statistics_clk[buffer])
    );
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [1:0][255:0] half0;
  logic [1:0][255:0] half1;
  logic [1:0][31:0]  row_l;
  logic [1:0][31:0]  row_d;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [255:0] half0_data;
    logic [255:0] half1_data;
    logic [31:0]  l_data;
    logic [31:0]  d_data;

    always_ff @(posedge half0_clk[buffer]) begin
      half0_data <= write_data;
    end

    always_ff @(posedge half1_clk[buffer]) begin
      half1_data <= write_data;
    end

    always_ff @(posedge statistics_clk[buffer]) begin
      l_data <= write_data[63:32];
      d_data <= write_data[31:0];
    end

    assign half0[buffer] = half0_data;
    assign half1[buffer] = half1_data;
    assign row_l[buffer] = l_data;
    assign row_d[buffer] = d_data;
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  assign do_data = do_half ? half1[do_buffer] : half0[do_buffer];
  assign l_value = row_l[l_buffer];
  assign d_value = row_d[d_buffer];

endmodule
