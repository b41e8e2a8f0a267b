// ============================================================================
// abt_tb_ring.sv
// Configuration ring driver, register model and monitor
// ============================================================================

`timescale 1ns/1ps

module abt_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  int          ring_low_edges,
  input  int          ring_high_edges,
  input  logic        ring_judging,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_C       = 8'h01;
  localparam logic [7:0]  ADDRESS_MODE    = 8'h02;
  localparam logic [7:0]  ADDRESS_SHAPE   = 8'h03;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h05;
  localparam logic [31:0] ID_VALUE        = 32'h4142_5401;

  logic [31:0] model_c = '0;
  logic [31:0] model_mode = '0;
  logic [31:0] model_shape = '0;

  // ==========================================================================
  // Driver queue and results
  // ==========================================================================

  logic [31:0] word_queue [$];
  int          gap_queue [$];
  int          gap_left = 0;
  bit          random_gaps = 1'b1;
  bit          send_in_reset = 1'b0;
  bit          scramble = 1'b0;
  bit          queued_word = 1'b0;

  longint      words_sampled = 0;
  longint      words_queued = 0;
  longint      starts_taken = 0;
  longint      responses = 0;
  logic [31:0] response_value = '0;
  longint      forwarded = 0;

  // Monitor state
  bit          have_header = 1'b0;
  logic [31:0] header = '0;
  bit          expect_valid = 1'b0;
  bit          expect_quiet = 1'b0;
  bit          expect_checked = 1'b0;
  bit          expect_capture = 1'b0;
  logic [31:0] expect_data = '0;
  int unsigned random_state = 32'h0badf00d;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [31:0] make_header(input bit read, input logic [7:0] hop, input logic [7:0] address);
    return {1'b0, read, 6'b0, hop, 8'b0, address};
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  task automatic send_words(input logic [31:0] first, input logic [31:0] second);
    int gap;
    gap = random_gaps ? next_random() % 3 : 0;
    word_queue.push_back(first);
    gap_queue.push_back(gap);
    gap = random_gaps ? next_random() % 3 : 0;
    word_queue.push_back(second);
    gap_queue.push_back(gap);
    words_queued += 2;
    wait (words_sampled == words_queued);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send_words(make_header(1'b0, 8'd0, address), value);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    longint earlier;
    earlier = responses;
    send_words(make_header(1'b1, 8'd0, address), next_random());
    wait (responses > earlier);
    value = response_value;
  endtask

  task automatic send_packet(input logic [31:0] first, input logic [31:0] second);
    send_words(first, second);
    @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Driver, at the falling edge
  // ==========================================================================

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    void'($value$plusargs("seed=%d", random_state));
    random_state = random_state * 32'hc2b2ae35 + 32'h00001234;
    if (random_state == 0)
      random_state = 1;
  end

  always @(negedge ring_clk) begin
    bit blocked;

    // Output of the last edge
    if (expect_checked) begin
      if (expect_quiet && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      if (!expect_quiet && ring_out_valid !== expect_valid)
        fail($sformatf("ring_out_valid is %0d where %0d was expected", ring_out_valid, expect_valid));
      if (!expect_quiet && expect_valid && !expect_capture && ring_out_data !== expect_data)
        fail($sformatf("ring_out_data is %08h where %08h was expected", ring_out_data, expect_data));
      if (!expect_quiet && expect_valid && expect_capture) begin
        response_value = ring_out_data;
        responses++;
      end
    end

    // Words wait for the first edge after a reset unless sent into it
    blocked = !send_in_reset && !(ring_rst_n && ring_high_edges >= 3);
    queued_word = 1'b0;
    if (scramble) begin
      ring_in_valid = next_random() % 2;
      ring_in_data = next_random();
    end else if (blocked) begin
      ring_in_valid = 1'b0;
      gap_left = 0;
      if (gap_queue.size() > 0)
        gap_queue[0] = 0;
    end else if (gap_left > 0) begin
      gap_left--;
      ring_in_valid = 1'b0;
    end else if (gap_queue.size() > 0 && gap_queue[0] > 0) begin
      gap_left = gap_queue[0] - 1;
      gap_queue[0] = 0;
      ring_in_valid = 1'b0;
    end else if (word_queue.size() > 0) begin
      void'(gap_queue.pop_front());
      ring_in_valid = 1'b1;
      ring_in_data = word_queue.pop_front();
      queued_word = 1'b1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = next_random();
    end
  end

  // ==========================================================================
  // Register model and expected output, at the rising edge
  // ==========================================================================

  always @(posedge ring_clk) begin
    bit processing;
    logic [7:0] hop;
    logic [7:0] address;

    // Counters are updated after this edge, so they count the edges before it
    processing = ring_judging && ring_rst_n && ring_high_edges >= 3;
    expect_checked = ring_judging;
    expect_quiet = 1'b0;
    expect_valid = 1'b0;
    expect_capture = 1'b0;

    if (!ring_rst_n) begin
      have_header = 1'b0;
      model_c = '0;
      model_mode = '0;
      model_shape = '0;
      expect_quiet = ring_low_edges >= 3;
      expect_checked = ring_judging && ring_low_edges >= 3;
    end else if (ring_judging && ring_high_edges < 3) begin
      expect_quiet = 1'b1;
    end

    if (ring_in_valid && queued_word)
      words_sampled++;

    if (processing && ring_in_valid) begin
      if (!have_header) begin
        header = ring_in_data;
        have_header = 1'b1;
        hop = header[23:16];
        if (header[31]) begin
          expect_valid = 1'b1;
          expect_data = header;
        end else if (hop != 0) begin
          expect_valid = 1'b1;
          expect_data = {header[31:24], hop - 8'd1, header[15:0]};
        end else if (header[30]) begin
          expect_valid = 1'b1;
          expect_data = header | 32'h8000_0000;
        end
      end else begin
        have_header = 1'b0;
        hop = header[23:16];
        address = header[7:0];
        if (header[31] || hop != 0) begin
          expect_valid = 1'b1;
          expect_data = ring_in_data;
          forwarded++;
        end else if (header[30]) begin
          expect_valid = 1'b1;
          case (address)
            ADDRESS_ID:      expect_data = ID_VALUE;
            ADDRESS_C:       expect_data = model_c;
            ADDRESS_MODE:    expect_data = model_mode;
            ADDRESS_SHAPE:   expect_data = model_shape;
            ADDRESS_CONTROL: expect_capture = 1'b1;
            ADDRESS_STATUS:  expect_capture = 1'b1;
            default:         expect_data = 32'h0;
          endcase
          if (!expect_capture) begin
            response_value = expect_data;
            responses++;
          end
        end else begin
          case (address)
            ADDRESS_C:       model_c = ring_in_data;
            ADDRESS_MODE:    model_mode = ring_in_data;
            ADDRESS_SHAPE:   model_shape = ring_in_data;
            ADDRESS_CONTROL: if (ring_in_data[0]) starts_taken++;
            default:         ;
          endcase
        end
      end
    end
  end

endmodule
