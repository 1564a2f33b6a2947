// ------------------------------------------------------------------
// tmu_ingress.sv   sample stream intake and bank writes
// ------------------------------------------------------------------

module tmu_ingress #(
  parameter int BANKS = 4,
  parameter int LEN_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [63:0]      s_data,
  input  logic [47:0]      s_ts,

  input  logic             open,
  input  logic [LEN_W-1:0] frame_len,
  input  logic             meas_start,

  output logic             accepted,
  output logic             frame_done,
  output logic             restarted,
  output logic [47:0]      frame_ts,

  output logic [BANKS-1:0] wr_en,
  output logic [7:0]       wr_addr,
  output logic [63:0]      wr_data
);

  localparam int BANK_BITS = (BANKS == 4) ? 2 : 1;

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  // The ready register is the port register. It follows open one cycle
  // later, and the registered reset gates it at the port so that no beat
  // is taken at an edge at which this unit is reset.
  logic ready;
  logic transfer;

  assign s_ready  = ready & rst_n;
  assign transfer = s_valid & s_ready;

  // ------------------------------------------------------------------
  // Beat count
  // ------------------------------------------------------------------

  // A beat after the first whose timestamp differs from the frame's starts
  // the frame again as its beat 0. The timestamp compare only selects
  // between results formed from registers, so the input paths stay short.
  logic [LEN_W-1:0] beat_count;
  logic [LEN_W-1:0] count_plus_one;
  logic             count_at_last;
  logic             length_one;
  logic             ts_changed;
  logic [LEN_W-1:0] beat_index;
  logic [LEN_W-1:0] beat_count_next;
  logic             done_next;

  assign count_plus_one  = beat_count + 1'b1;
  assign count_at_last   = (count_plus_one == frame_len);
  assign length_one      = (frame_len == LEN_W'(1));
  assign ts_changed      = (beat_count != '0) & (s_ts != frame_ts);
  assign beat_index      = ts_changed ? '0 : beat_count;
  assign beat_count_next = ts_changed ? LEN_W'(1) : count_plus_one;
  assign done_next       = transfer ? (ts_changed ? length_one : count_at_last) : frame_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      beat_count <= '0;
      frame_done <= 1'b0;
      restarted  <= 1'b0;
      accepted   <= 1'b0;
    end else if (meas_start) begin
      ready      <= 1'b0;
      beat_count <= '0;
      frame_done <= 1'b0;
      restarted  <= 1'b0;
      accepted   <= 1'b0;
    end else begin
      ready    <= open & ~done_next;
      accepted <= transfer;
      if (transfer) begin
        beat_count <= beat_count_next;
        frame_done <= done_next;
      end
      if (transfer & ts_changed) begin
        restarted <= 1'b1;
      end
    end
  end

  // The timestamp loads only at a transfer. Ready alone would keep the gate
  // open while an open stream waits for its frame. Every transfer loads it:
  // a beat that does not restart the frame carries the frame's own
  // timestamp, so the load changes nothing, and the input path skips the
  // 48-bit compare.
  logic frame_enable;
  logic frame_clk;

  assign frame_enable = transfer | ~rst_n;

  tmu_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_ts <= '0;
    end else if (~meas_start) begin
      frame_ts <= s_ts;
    end
  end

  // ------------------------------------------------------------------
  // Bank writes
  // ------------------------------------------------------------------

  // beat w goes to bank w mod BANKS at address w / BANKS
  logic [BANK_BITS-1:0] bank;
  logic [7:0]           bank_addr;

  assign bank      = beat_index[BANK_BITS-1:0];
  assign bank_addr = beat_index[BANK_BITS +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_en[b] <= transfer & (bank == BANK_BITS'(b));
      end
    end
  end

  // beat registers on their own gated clock
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = transfer | ~rst_n;

  tmu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_addr <= bank_addr;
      wr_data <= s_data;
    end
  end

endmodule
