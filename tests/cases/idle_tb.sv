// ------------------------------------------------------------------
// idle_tb.sv   the block idle after one short measurement
// ------------------------------------------------------------------

`timescale 1ns/1ps

module idle_tb;

  import tmu_pkg::*;

  localparam real PERIOD_NS      = 6.45;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS  = 13.701;

  // Short measurement
  localparam int CAP_BEATS    = 16;
  localparam int REF_BEATS    = 8;
  localparam int LAG_COUNT    = 8;
  localparam int SAMPLE_COUNT = 32;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        rx_valid;
  logic        rx_ready;
  logic [63:0] rx_data;
  logic [47:0] rx_ts;
  logic        ref_valid;
  logic        ref_ready;
  logic [63:0] ref_data;
  logic [47:0] ref_ts;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tmu dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    $error("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
    errors++;
  endfunction

  // ------------------------------------------------------------------
  // Ring replies
  // ------------------------------------------------------------------

  int         reply_count = 0;
  logic [7:0] reply [7];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (reply_count < 7)
        reply[reply_count] = ring_out_data;
      reply_count++;
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] frame [7];

    frame = '{8'd1, 8'd1, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    reply_count = 0;
    @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (RING_LATENCY + 4) @(negedge ring_clk);
    if (reply_count != 7)
      fail($sformatf("write of register %02h came back with %0d of 7 bytes", address, reply_count));
    else if (reply[1][7:6] != 2'b01)
      fail($sformatf("write of register %02h not done, control byte %02h", address, reply[1]));
  endtask

  // ------------------------------------------------------------------
  // Streams
  // ------------------------------------------------------------------

  // Beats change on the falling edge and stay until they are taken
  task automatic send_frames();
    int sent [2];

    sent = '{0, 0};
    while (sent[0] < CAP_BEATS || sent[1] < REF_BEATS) begin
      @(negedge clk);
      rx_valid  = sent[0] < CAP_BEATS;
      rx_data   = {4{16'(16'h1357 * (sent[0] + 1))}};
      ref_valid = sent[1] < REF_BEATS;
      ref_data  = {4{16'(16'h2468 * (sent[1] + 1))}};
      @(posedge clk);
      if (rx_valid && rx_ready === 1'b1)
        sent[0]++;
      if (ref_valid && ref_ready === 1'b1)
        sent[1]++;
      if (cycle > 200_000) begin
        fail("the frames were not taken");
        break;
      end
    end
    @(negedge clk);
    rx_valid  = 1'b0;
    rx_data   = 64'h0;
    ref_valid = 1'b0;
    ref_data  = 64'h0;
  endtask

  task automatic take_result();
    longint deadline;

    deadline = cycle + 2_000;
    while (res_valid !== 1'b1 && cycle < deadline)
      @(posedge clk);
    if (res_valid !== 1'b1) begin
      fail("no result within 2,000 cycles of the frames");
      return;
    end
    $display("result %016h at cycle %0d", res_data, cycle);
    @(negedge clk);
    res_ready = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  string   dump_file;
  longint  idle_cycles;
  longint  dump_from;
  realtime opened;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("idle_cycles=%d", idle_cycles))
      $fatal(1, "idle_tb: +dump_file and +idle_cycles are needed");

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    rx_valid      = 1'b0;
    rx_data       = 64'h0;
    rx_ts         = 48'h0;
    ref_valid     = 1'b0;
    ref_data      = 64'h0;
    ref_ts        = 48'h0;
    res_ready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    scan_en       = 1'b0;
    scan_in       = 16'h0;

    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    ring_write(REG_CAP_LEN, CAP_BEATS);
    ring_write(REG_REF_LEN, REF_BEATS);
    ring_write(REG_LAG_FIRST, 0);
    ring_write(REG_LAG_COUNT, LAG_COUNT);
    ring_write(REG_SAMPLE_COUNT, SAMPLE_COUNT);
    ring_write(REG_LAG_SHIFT, 0);
    ring_write(REG_GAIN, 32'h4000_0000);
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);

    rx_ts  = 48'h0000_1000_0000;
    ref_ts = 48'h0000_0FFF_FF00;
    send_frames();
    take_result();

    // The streams reopen within four cycles of the take; the dump starts
    // after them, a quarter period before an edge.
    repeat (16) @(posedge clk);
    #(PERIOD_NS * 0.75);
    dump_from = cycle;
    $dumpfile(dump_file);
    $dumpvars(1, idle_tb.dut);
    opened = $realtime;
    repeat (idle_cycles) begin
      @(posedge clk);
      #(PERIOD_NS * 0.75);
      if (res_valid !== 1'b0 || ring_out_valid !== 1'b0)
        fail($sformatf("not idle: res_valid %b ring_out_valid %b", res_valid, ring_out_valid));
    end
    $dumpoff;
    $display("dump window: idle, cycles %0d to %0d, %0d cycles, %0.3f ns to %0.3f ns", dump_from, cycle,
             cycle - dump_from, opened, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
