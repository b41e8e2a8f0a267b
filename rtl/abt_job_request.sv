// ============================================================================
// abt_job_request.sv
// Ring side of the job start handshake
// ============================================================================

module abt_job_request (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] config_c,
  input  logic [1:0]  config_mode,
  input  logic [15:0] config_shape,
  input  logic        acknowledge_synced,
  input  logic        core_reset_synced,
  output logic        job_request,
  output logic [49:0] job_config,
  output logic        pending,
  output logic        start_lost_event,
  output logic        aborted_event
);

  // --------------------------------------------------------------------------
  // Start decisions
  // --------------------------------------------------------------------------

  logic start_accept;
  logic request_done;

  // A start that meets the synchronized core reset is cancelled like a
  // pending one, so a core that leaves reset never finds a stale request.
  assign start_accept     = start & ~pending & ~core_reset_synced;
  assign start_lost_event = start & pending & ~core_reset_synced;
  assign aborted_event    = core_reset_synced & (pending | start);
  assign request_done     = job_request & acknowledge_synced;

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  logic holding_clk;

  // Reset is left out of this enable on purpose. The holding register keeps
  // its value through a ring reset because the core may be taking it then.
  abt_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    job_config <= {config_c, config_shape, config_mode};
  end

  // --------------------------------------------------------------------------
  // Pending and request
  // --------------------------------------------------------------------------

  logic handshake_clk;

  abt_clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (start | pending | reset),
    .test_enable (test_enable),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (reset || core_reset_synced) begin
      pending     <= 1'b0;
      job_request <= 1'b0;
    end else if (request_done) begin
      pending     <= 1'b0;
      job_request <= 1'b0;
    end else begin
      pending     <= pending | start_accept;
      job_request <= pending & ~acknowledge_synced;
    end
  end

endmodule
