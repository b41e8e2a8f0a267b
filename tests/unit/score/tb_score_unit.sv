// ============================================================================
// tb_score_unit.sv
// Unit testbench for the score arithmetic units
// ============================================================================

module tb_score_unit;

  parameter string UNIT = "fp32_add";

  localparam int MAX_VECTORS = 1 << 20;
  localparam int REPORT_LIMIT = 10;

  // --------------------------------------------------------------------------
  // Clock and unit under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        reset;
  logic        hold;
  logic        valid_in;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_flag;
  logic        valid_out;
  logic [31:0] result;
  int          latency;

  always #0.5 clk = ~clk;

  if (UNIT == "fp32_add") begin : g_unit
    abt_fp32_add u_dut (
      .clk         (clk),
      .reset       (reset),
      .hold        (hold),
      .test_enable (1'b0),
      .valid_in    (valid_in),
      .a           (operand_a),
      .b           (operand_b),
      .subtract    (operand_flag),
      .valid_out   (valid_out),
      .result      (result)
    );
    assign latency = u_dut.LATENCY;
  end else if (UNIT == "scale_t") begin : g_unit
    abt_scale_t u_dut (
      .clk         (clk),
      .reset       (reset),
      .hold        (hold),
      .test_enable (1'b0),
      .valid_in    (valid_in),
      .c           (operand_a),
      .t_code      (operand_b[7:0]),
      .valid_out   (valid_out),
      .result      (result)
    );
    assign latency = u_dut.LATENCY;
  end else if (UNIT == "exp") begin : g_unit
    abt_exp u_dut (
      .clk         (clk),
      .reset       (reset),
      .hold        (hold),
      .test_enable (1'b0),
      .valid_in    (valid_in),
      .u           (operand_a),
      .valid_out   (valid_out),
      .result      (result[15:0])
    );
    assign result[31:16] = 16'd0;
    assign latency = u_dut.LATENCY;
  end else if (UNIT == "bf16_mul") begin : g_unit
    abt_bf16_mul u_dut (
      .clk         (clk),
      .reset       (reset),
      .hold        (hold),
      .test_enable (1'b0),
      .valid_in    (valid_in),
      .p           (operand_a[15:0]),
      .x           (operand_b),
      .valid_out   (valid_out),
      .result      (result[15:0])
    );
    assign result[31:16] = 16'd0;
    assign latency = u_dut.LATENCY;
  end else begin : g_unit
    abt_one_minus_t2 u_dut (
      .clk         (clk),
      .reset       (reset),
      .hold        (hold),
      .test_enable (1'b0),
      .valid_in    (valid_in),
      .t_code      (operand_a[7:0]),
      .valid_out   (valid_out),
      .result      (result[15:0])
    );
    assign result[31:16] = 16'd0;
    assign latency = u_dut.LATENCY;
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [31:0] vector_a        [MAX_VECTORS];
  logic [31:0] vector_b        [MAX_VECTORS];
  logic        vector_flag     [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];
  int          vector_count;

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] a_word;
    logic [31:0] b_word;
    logic [31:0] flag_word;
    logic [31:0] expected_word;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while (!$feof(file) && vector_count < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h\n", a_word, b_word, flag_word, expected_word);
      if (fields == 4) begin
        vector_a[vector_count]        = a_word;
        vector_b[vector_count]        = b_word;
        vector_flag[vector_count]     = flag_word[0];
        vector_expected[vector_count] = expected_word;
        vector_count++;
      end
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  int          passed;
  int          failed;
  int          issued;
  int          received;
  int          cycle;
  int          valid_percent;
  int          hold_percent;
  logic [15:0] expected_valid;
  logic        hold_now;
  logic        valid_now;
  logic        previous_valid_out;
  logic [31:0] previous_result;
  string       vector_path;
  int          seed;

  task automatic report_failure(input string what);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Traffic mode changes every 512 cycles: back to back, gaps, heavy hold
  task automatic pick_traffic_mode();
    case ($urandom_range(0, 3))
      0: begin
        valid_percent = 100;
        hold_percent  = 0;
      end
      1: begin
        valid_percent = 70;
        hold_percent  = 15;
      end
      2: begin
        valid_percent = 30;
        hold_percent  = 50;
      end
      default: begin
        valid_percent = 90;
        hold_percent  = 5;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "missing +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_vectors(vector_path);

    // Reset
    passed         = 0;
    failed         = 0;
    issued         = 0;
    received       = 0;
    cycle          = 0;
    expected_valid = '0;
    reset          = 1'b1;
    hold           = 1'b0;
    valid_in       = 1'b0;
    operand_a      = '0;
    operand_b      = '0;
    operand_flag   = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Stream every vector
    pick_traffic_mode();
    while (received < vector_count && cycle < 64 * vector_count + 1000) begin
      if (cycle % 512 == 0) begin
        pick_traffic_mode();
      end

      // Drive one cycle, random operands while idle
      hold_now  = ($urandom_range(0, 99) < hold_percent);
      valid_now = (issued < vector_count) && ($urandom_range(0, 99) < valid_percent);
      hold      = hold_now;
      valid_in  = valid_now;
      if (valid_now) begin
        operand_a    = vector_a[issued];
        operand_b    = vector_b[issued];
        operand_flag = vector_flag[issued];
      end else begin
        operand_a    = $urandom();
        operand_b    = $urandom();
        operand_flag = 1'($urandom());
      end
      previous_valid_out = valid_out;
      previous_result    = result;

      @(negedge clk);
      cycle++;

      // Reference valid pipeline
      if (!hold_now) begin
        expected_valid = {expected_valid[14:0], valid_now};
        if (valid_now) begin
          issued++;
        end
      end

      // Hold freezes the outputs
      if (hold_now && (valid_out !== previous_valid_out || result !== previous_result)) begin
        report_failure("outputs changed while hold was high");
      end

      // Latency
      if (valid_out !== expected_valid[latency-1]) begin
        report_failure($sformatf("valid_out %b, expected %b (LATENCY %0d)", valid_out, expected_valid[latency-1], latency));
      end

      // Result
      if (valid_out === 1'b1 && !hold_now) begin
        if (received >= vector_count) begin
          report_failure("result beyond the last vector");
        end else if (result === vector_expected[received]) begin
          passed++;
        end else begin
          report_failure($sformatf("vector %0d a %08h b %08h flag %0d: result %08h, expected %08h",
                                   received, vector_a[received], vector_b[received],
                                   vector_flag[received], result, vector_expected[received]));
        end
        received++;
      end
    end

    if (received != vector_count) begin
      report_failure($sformatf("%0d of %0d results received", received, vector_count));
    end

    $display("%s: %0d passed, %0d failed", UNIT, passed, failed);
    if (failed != 0) begin
      $fatal(1, "%s failed", UNIT);
    end
    $finish;
  end

endmodule
