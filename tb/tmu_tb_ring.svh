// ------------------------------------------------------------------
// tmu_tb_ring.svh   ring host, monitor and frame checker
// ------------------------------------------------------------------

  localparam int RING_HISTORY = 256;

  logic       ring_in_valid_h     [RING_HISTORY];
  logic [7:0] ring_in_data_h      [RING_HISTORY];
  logic       ring_out_valid_h    [RING_HISTORY];
  logic [7:0] ring_out_data_h     [RING_HISTORY];
  logic       ring_rst_h          [RING_HISTORY];
  bit         ring_expect_valid   [RING_HISTORY];
  logic [7:0] ring_expect_data    [RING_HISTORY];
  logic [7:0] ring_expect_mask    [RING_HISTORY];
  bit         ring_expect_control [RING_HISTORY];
  bit         ring_checks_on;
  bit         ring_quiet;
  int         ring_run;
  longint     ring_run_start;
  int         ring_frames_seen;

  function automatic void ring_init();
    for (int i = 0; i < RING_HISTORY; i++) begin
      ring_in_valid_h[i]     = 1'b0;
      ring_in_data_h[i]      = 8'h0;
      ring_out_valid_h[i]    = 1'b0;
      ring_out_data_h[i]     = 8'h0;
      ring_rst_h[i]          = 1'b0;
      ring_expect_valid[i]   = 1'b0;
      ring_expect_data[i]    = 8'h0;
      ring_expect_mask[i]    = 8'h0;
      ring_expect_control[i] = 1'b0;
    end
    ring_checks_on   = 1'b0;
    ring_quiet       = 1'b0;
    ring_run         = 0;
    ring_run_start   = 0;
    ring_frames_seen = 0;
    ring_in_valid    = 1'b0;
    ring_in_data     = 8'h0;
  endfunction

  function automatic int ring_index(input longint edge_number);
    return int'(edge_number % RING_HISTORY);
  endfunction

  // Expected output of a 7-byte frame that started at edge start. The
  // executing node (hop count 1) sets done or refused and, on a read,
  // may replace the data; the access tasks check those.
  function automatic void ring_schedule(input longint start);
    logic [7:0] frame [7];
    int         index;

    for (int i = 0; i < 7; i++)
      frame[i] = ring_in_data_h[ring_index(start + i)];
    for (int i = 0; i < 7; i++) begin
      index = ring_index(start + RING_LATENCY + i);
      ring_expect_valid[index]   = 1'b1;
      ring_expect_data[index]    = frame[i];
      ring_expect_mask[index]    = 8'hFF;
      ring_expect_control[index] = 1'b0;
    end
    index = ring_index(start + RING_LATENCY);
    ring_expect_data[index] = frame[0] == 8'd0 ? 8'd0 : frame[0] - 8'd1;
    if (frame[0] == 8'd1) begin
      index = ring_index(start + RING_LATENCY + 1);
      ring_expect_mask[index]    = 8'h3F;
      ring_expect_control[index] = 1'b1;
      if (!frame[1][0]) begin
        for (int i = 3; i < 7; i++)
          ring_expect_mask[ring_index(start + RING_LATENCY + i)] = 8'h00;
      end
    end
  endfunction

  function automatic void ring_check(input int index);
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_expect_valid[index]) begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring byte %02h missing at its edge", ring_expect_data[index]));
      else if (((ring_out_data ^ ring_expect_data[index]) & ring_expect_mask[index]) != 8'h0)
        fail($sformatf("ring byte %02h, expected %02h under mask %02h", ring_out_data, ring_expect_data[index],
                       ring_expect_mask[index]));
      else if (ring_expect_control[index] && ring_out_data[7:6] != 2'b01 && ring_out_data[7:6] != 2'b10)
        fail($sformatf("executed frame's control byte %02h has not exactly one of done and refused",
                       ring_out_data));
      ring_expect_valid[index] = 1'b0;
    end
    else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring byte %02h sent where no frame was due", ring_out_data));
    end

    if (ring_in_valid === 1'b1) begin
      if (ring_run == 0)
        ring_run_start = ring_edge;
      ring_run++;
    end
    else begin
      if (ring_run == RING_FRAME_BYTES) begin
        ring_schedule(ring_run_start);
        ring_frames_seen++;
      end
      ring_run = 0;
    end
  endfunction

  always @(posedge ring_clk) begin
    int index;

    ring_edge = ring_edge + 1;
    index     = ring_index(ring_edge);
    ring_in_valid_h[index]  = ring_in_valid;
    ring_in_data_h[index]   = ring_in_data;
    ring_out_valid_h[index] = ring_out_valid;
    ring_out_data_h[index]  = ring_out_data;
    ring_rst_h[index]       = ring_rst_n;
    if (ring_quiet && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid high (byte %02h) where the node must stay quiet", ring_out_data));
    if (trace && (ring_rst_n !== 1'b1 || ring_in_valid === 1'b1 || ring_out_valid === 1'b1))
      $display("ring edge %0d: rst_n %b in %b %02h out %b %02h", ring_edge, ring_rst_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    if (ring_checks_on)
      ring_check(index);
  end

  // Only while the input is idle and no frame is due: starts the
  // checker again after a ring reset.
  task automatic ring_checker_restart();
    @(negedge ring_clk);
    for (int i = 0; i < RING_HISTORY; i++)
      ring_expect_valid[i] = 1'b0;
    ring_run       = 0;
    ring_checks_on = 1'b1;
  endtask

  // Drives count bytes at successive edges; start is the edge of byte 0.
  // With now set the caller is already between a falling and a rising edge.
  task automatic ring_send(input logic [7:0] bytes [24], input int count, output longint start,
                           input bit now = 1'b0);
    if (!now)
      @(negedge ring_clk);
    start = ring_edge + 1;
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'(next_random(rng_ring));
  endtask

  // Bytes seen on the output at the frame's edges plus the latency.
  task automatic ring_collect(input longint start, output logic [7:0] response [7], output int valid_count);
    while (ring_edge < start + RING_LATENCY + 6)
      @(negedge ring_clk);
    valid_count = 0;
    for (int i = 0; i < 7; i++) begin
      response[i] = ring_out_data_h[ring_index(start + RING_LATENCY + i)];
      if (ring_out_valid_h[ring_index(start + RING_LATENCY + i)] === 1'b1)
        valid_count++;
    end
  endtask

  // no output at all in the edges of a frame's window
  task automatic ring_expect_nothing(input longint start, input int count);
    while (ring_edge < start + RING_LATENCY + count + 2)
      @(negedge ring_clk);
    for (longint e = start; e <= start + RING_LATENCY + count + 2; e++)
      if (ring_out_valid_h[ring_index(e)] !== 1'b0)
        fail($sformatf("ring output at edge %0d for a frame that must be dropped", e));
  endtask

  function automatic outcome_t ring_outcome(input logic [7:0] control);
    case (control[7:6])
      2'b01:   return OUTCOME_DONE;
      2'b10:   return OUTCOME_REFUSED;
      default: return OUTCOME_ANY;
    endcase
  endfunction

  function automatic void ring_frame_bytes(input logic [7:0] hop, input logic [7:0] control,
                                           input logic [7:0] address, input logic [31:0] data,
                                           output logic [7:0] bytes [24]);
    for (int i = 0; i < 24; i++)
      bytes[i] = 8'(next_random(rng_ring));
    bytes[0] = hop;
    bytes[1] = control;
    bytes[2] = address;
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
  endfunction

  // One access to the node; extra carries control bits 5..1.
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             input logic [7:0] extra, output outcome_t outcome, output logic [31:0] rdata);
    logic [7:0] bytes [24];
    logic [7:0] response [7];
    longint     start;
    int         valid_count;

    ring_frame_bytes(8'd1, (extra & 8'h3E) | {7'd0, write}, address, wdata, bytes);
    ring_send(bytes, 7, start);
    ring_collect(start, response, valid_count);
    rdata = {response[6], response[5], response[4], response[3]};
    if (valid_count != 7) begin
      fail($sformatf("access to register %02h came back with %0d of 7 bytes", address, valid_count));
      outcome = OUTCOME_DROPPED;
      return;
    end
    outcome = ring_outcome(response[1]);
    if (trace)
      $display("%0.1f ns: %s %02h data %08h: %s, %08h", $realtime, write ? "write" : "read", address, wdata,
               outcome.name(), rdata);
    if (outcome == OUTCOME_REFUSED && rdata !== wdata)
      fail($sformatf("refused access to register %02h changed its data bytes to %08h", address, rdata));
  endtask
