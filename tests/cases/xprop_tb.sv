// ------------------------------------------------------------------
// xprop_tb.sv   unknown outputs after reset, inputs idle
// ------------------------------------------------------------------

`timescale 1ns/10ps

module xprop_tb;

  localparam real CORE_PERIOD  = 6.45;
  localparam real RING_PERIOD  = 40.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  ACTED_CYCLES = 4;
  localparam int  IDLE_CYCLES  = 1500;
  localparam int  OUTPUTS      = 8;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;

  logic        rx_ready;
  logic        ref_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  tmu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (1'b0),
    .rx_ready       (rx_ready),
    .rx_data        (64'd0),
    .rx_ts          (48'd0),
    .ref_valid      (1'b0),
    .ref_ready      (ref_ready),
    .ref_data       (64'd0),
    .ref_ts         (48'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Asynchronous clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // Outputs under check
  // ------------------------------------------------------------------

  string       names [OUTPUTS] = '{"rx_ready", "ref_ready", "res_valid", "res_data",
                                   "ring_out_valid", "ring_out_data", "scan_out[14:0]",
                                   "scan_out[15]"};
  int unsigned samples [OUTPUTS];
  int unsigned unknown [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  bit          core_acted;
  bit          ring_acted;

  function automatic void sample(int index, logic [63:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  // Each output is sampled at the falling edge of its own clock once its
  // domain's reset has been asserted long enough to reach it.
  always @(negedge clk) begin
    if (core_acted) begin
      sample(0, 64'(rx_ready));
      sample(1, 64'(ref_ready));
      sample(2, 64'(res_valid));
      sample(3, res_data);
      sample(6, 64'(scan_out[14:0]));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_acted) begin
      sample(4, 64'(ring_out_valid));
      sample(5, 64'(ring_out_data));
      sample(7, 64'(scan_out[15]));
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int passed;
    int failed;

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    core_acted = 1'b0;
    ring_acted = 1'b0;

    // Both resets together, held for the slower clock
    fork
      begin
        repeat (ACTED_CYCLES) @(posedge clk);
        core_acted = 1'b1;
      end
      begin
        repeat (ACTED_CYCLES) @(posedge ring_clk);
        ring_acted = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge ring_clk);
    @(posedge clk);

    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] != 0 && unknown[index] == 0) begin
        passed++;
        $display("xprop: %s: %0d samples, known", names[index], samples[index]);
      end else if (samples[index] == 0) begin
        failed++;
        $display("xprop: %s: never sampled, FAIL", names[index]);
      end else begin
        failed++;
        $display("xprop: %s: %0d of %0d samples unknown, first at %0.2f ns, FAIL",
                 names[index], unknown[index], samples[index], first_unknown[index]);
      end
    end
    $display("xprop: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("xprop: %0d outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
