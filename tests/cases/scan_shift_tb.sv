// ------------------------------------------------------------------
// scan_shift_tb.sv   scan shift through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + 64;
  localparam real PERIOD    = 40.0;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        rx_ready;
  logic        ref_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift at 25 MHz in phase
  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk      = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // Chain lengths and polarity from the driver
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned seed;
  int unsigned cycles;

  // Shifted bits of each chain, one per rising edge
  bit          sent [CHAINS][MAX_CYCLES];
  int unsigned state [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned first_mismatch [CHAINS];

  function automatic int unsigned next_state(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    int unsigned longest;
    int unsigned value;
    int          passed;
    int          failed;
    logic        expected;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "scan_shift: no +length%0d given", chain);
      end
      if (value == 0 || value > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d length %0d outside 1 to %0d", chain, value, MAX_LENGTH);
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = next_state(seed * 32'h9e3779b9 + chain * 32'h85ebca6b + 1);
    end

    // Every chain is flushed once and then compared over its whole length
    cycles = 2 * longest + 16;

    // Hold shift from the start, resets inactive, inputs changing on the
    // falling edge
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][7];
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);

      // After rising edge number cycle + 1 the chain's last flop holds the
      // bit shifted in length - 1 edges earlier.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = sent[chain][cycle + 1 - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= length[chain]) begin
        passed++;
        $display("scan_shift: chain %0d length %0d: %0d bits compared, pass",
                 chain, length[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %0d length %0d: %0d of %0d bits differ, first at cycle %0d, FAIL",
                 chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    $display("scan_shift: %0d cycles at %0.1f ns", cycles, PERIOD);
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan_shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
