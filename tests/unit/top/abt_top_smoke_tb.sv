// ============================================================================
// abt_top_smoke_tb.sv
// Smoke bench of abt_top against the model's vectors
// ============================================================================

module abt_top_smoke_tb;

  localparam int CORE_PERIOD = 833;
  localparam int RING_PERIOD = 5000;
  localparam int MAX_JOBS    = 8;
  localparam int MAX_FILL    = 40000;
  localparam int MAX_OUTPUT  = 40000;
  localparam int SKEW        = 100;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [16:0]  scan_out;

  abt_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [31:0]  jobs   [4*MAX_JOBS];
  logic [256:0] fill   [MAX_FILL];
  logic [256:0] expected [MAX_OUTPUT];
  int           job_count;
  int           fill_count;
  int           expect_count;
  int           job_fill_end [MAX_JOBS];
  string        case_path;
  int           stall_percent;
  int           gap_percent;
  int           seed;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/small";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int n = 0; n < 4 * MAX_JOBS; n++) begin
      jobs[n] = '0;
    end
    $readmemh({case_path, "/jobs.hex"}, jobs);
    $readmemh({case_path, "/fill.hex"}, fill);
    $readmemh({case_path, "/expect.hex"}, expected);
    job_count  = 0;
    fill_count = 0;
    while (job_count < MAX_JOBS && jobs[4*job_count+3] != 0) begin
      fill_count              += 400 * jobs[4*job_count+3];
      job_fill_end[job_count]  = fill_count;
      job_count++;
    end
    expect_count = 512 * (fill_count / 400);
  end

  // --------------------------------------------------------------------------
  // Cycle counter and random numbers
  // --------------------------------------------------------------------------

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic int percent();
    return $urandom_range(99, 0);
  endfunction

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  task automatic ring_word(input logic [31:0] word);
    @(posedge ring_clk);
    ring_in_valid <= #SKEW 1'b1;
    ring_in_data  <= #SKEW word;
    @(posedge ring_clk);
    ring_in_valid <= #SKEW 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    ring_word({24'd0, address});
    ring_word(value);
  endtask

  task automatic start_job(input int job);
    ring_write(8'h01, jobs[4*job]);
    ring_write(8'h02, jobs[4*job+1]);
    ring_write(8'h03, jobs[4*job+2]);
    ring_write(8'h04, 32'd1);
  endtask

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  int fill_sent = 0;

  always @(posedge core_clk) begin
    if (fill_valid && fill_ready) begin
      fill_sent = fill_sent + 1;
    end
    if (fill_sent < fill_count && (percent() >= gap_percent || (fill_valid && !fill_ready))) begin
      fill_valid <= #SKEW 1'b1;
      fill_last  <= #SKEW fill[fill_sent][256];
      fill_data  <= #SKEW fill[fill_sent][255:0];
    end else begin
      fill_valid <= #SKEW 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  int     received = 0;
  int     passed = 0;
  int     failed = 0;
  longint last_cycle = -1;
  longint interval_min = 1 << 30;
  longint interval_max = 0;
  logic   held_valid = 1'b0;
  logic [256:0] held_beat;

  always @(posedge core_clk) begin
    out_ready <= #SKEW percent() >= stall_percent;
    if (held_valid && (!out_valid || {out_last, out_data} !== held_beat)) begin
      $display("beat %0d changed while out_ready was low", received);
      failed = failed + 1;
    end
    held_valid = out_valid && !out_ready;
    held_beat  = {out_last, out_data};
    if (out_valid && out_ready) begin
      if (received >= expect_count) begin
        $display("beat %0d beyond the expected %0d", received, expect_count);
        failed = failed + 1;
      end else if ({out_last, out_data} !== expected[received]) begin
        if (failed < 8) begin
          $display("beat %0d: got %x%064x expected %x%064x", received, out_last, out_data,
                   expected[received][256], expected[received][255:0]);
        end
        failed = failed + 1;
      end else begin
        passed = passed + 1;
      end
      if (out_last) begin
        if (last_cycle >= 0) begin
          interval_min = cycle - last_cycle < interval_min ? cycle - last_cycle : interval_min;
          interval_max = cycle - last_cycle > interval_max ? cycle - last_cycle : interval_max;
        end
        last_cycle = cycle;
      end
      received = received + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs known after reset
  // --------------------------------------------------------------------------

  logic reset_done = 1'b0;

  always @(posedge core_clk) begin
    if (reset_done && $isunknown({fill_ready, out_valid, out_last, ring_out_valid})) begin
      $display("control output unknown at cycle %0d", cycle);
      failed = failed + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Latency of the first key of every score tile
  // --------------------------------------------------------------------------

  longint read_cycles [$];
  longint latency_min = 1 << 30;
  longint latency_max = 0;
  int     tile_beat = 0;
  logic   first_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.v_read && !dut.v_read_half && dut.t_read_address == 8'd0) begin
      read_cycles.push_back(cycle);
    end
    if (out_valid && tile_beat == 1 && !first_seen && read_cycles.size() > 0) begin
      latency_min = cycle - read_cycles[0] < latency_min ? cycle - read_cycles[0] : latency_min;
      latency_max = cycle - read_cycles[0] > latency_max ? cycle - read_cycles[0] : latency_max;
      void'(read_cycles.pop_front());
      first_seen = 1'b1;
    end
    if (out_valid && out_ready) begin
      tile_beat  = out_last ? 0 : tile_beat + 1;
      first_seen = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($urandom(seed));
    repeat (40) @(posedge core_clk);
    core_rst_n <= #SKEW 1'b1;
    ring_rst_n <= #SKEW 1'b1;
    repeat (10) @(posedge ring_clk);
    reset_done = 1'b1;
    for (int job = 0; job < job_count; job++) begin
      start_job(job);
      wait (fill_sent >= job_fill_end[job]);
    end
  end

  initial begin
    longint limit;
    limit = 2000 + 3 * longint'(expect_count) * (100 + stall_percent) / (100 - stall_percent);
    limit = limit + 2 * longint'(fill_count) * (100 + gap_percent) / (100 - gap_percent + 1);
    wait (received >= expect_count && expect_count > 0 || cycle > limit);
    repeat (100) @(posedge core_clk);
    if (received != expect_count) begin
      $display("received %0d beats of %0d by cycle %0d", received, expect_count, cycle);
      failed = failed + 1;
    end
    if (stall_percent == 0) begin
      $display("latency %0d to %0d cycles, score tile interval %0d to %0d cycles",
               latency_min, latency_max, interval_min, interval_max);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke bench failed");
    end
    $finish;
  end

endmodule
