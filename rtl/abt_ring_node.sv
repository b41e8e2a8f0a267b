// ============================================================================
// abt_ring_node.sv
// Registered configuration ring node
// ============================================================================

module abt_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    PACKET_PASS  = 2'd0,
    PACKET_WRITE = 2'd1,
    PACKET_READ  = 2'd2
  } packet_kind_t;

  // --------------------------------------------------------------------------
  // Node clock
  // --------------------------------------------------------------------------

  logic node_enable;
  logic node_clk;

  assign node_enable = ring_in_valid | ring_out_valid | reset;

  abt_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_enable),
    .test_enable (test_enable),
    .gated_clk   (node_clk)
  );

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  logic         data_next;
  packet_kind_t packet_kind;
  logic [7:0]   packet_address;

  logic         header_valid;
  logic         data_valid;
  logic         header_response;
  logic         header_read;
  logic [7:0]   header_hop;
  logic         header_here;
  packet_kind_t header_kind;

  assign header_valid    = ring_in_valid & ~data_next;
  assign data_valid      = ring_in_valid & data_next;
  assign header_response = ring_in_data[31];
  assign header_read     = ring_in_data[30];
  assign header_hop      = ring_in_data[23:16];
  assign header_here     = ~header_response & (header_hop == 8'd0);

  always_comb begin
    if (!header_here) begin
      header_kind = PACKET_PASS;
    end else if (header_read) begin
      header_kind = PACKET_READ;
    end else begin
      header_kind = PACKET_WRITE;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  assign write_enable  = data_valid & (packet_kind == PACKET_WRITE) & ~reset;
  assign write_address = packet_address;
  assign write_data    = ring_in_data;
  assign read_address  = packet_address;

  // --------------------------------------------------------------------------
  // Outgoing word
  // --------------------------------------------------------------------------

  logic        out_valid_next;
  logic [31:0] out_data_next;

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next  = ring_in_data;
    if (header_valid) begin
      out_valid_next = (header_kind != PACKET_WRITE);
      if (header_kind == PACKET_READ) begin
        out_data_next[31] = 1'b1;
      end else if (!header_response) begin
        out_data_next[23:16] = header_hop - 8'd1;
      end
    end else if (data_valid) begin
      out_valid_next = (packet_kind != PACKET_WRITE);
      if (packet_kind == PACKET_READ) begin
        out_data_next = read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge node_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      data_next      <= 1'b0;
      packet_kind    <= PACKET_PASS;
    end else begin
      ring_out_valid <= out_valid_next;
      if (ring_in_valid) begin
        data_next <= ~data_next;
      end
      if (header_valid) begin
        packet_kind <= header_kind;
      end
    end
  end

  always_ff @(posedge node_clk) begin
    ring_out_data <= out_data_next;
    if (header_valid) begin
      packet_address <= ring_in_data[7:0];
    end
  end

endmodule
