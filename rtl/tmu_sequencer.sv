// ------------------------------------------------------------------
// tmu_sequencer.sv   measurement control and search read schedule
// ------------------------------------------------------------------

module tmu_sequencer
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [10:0] cfg_cap_len,
  input  logic [9:0]  cfg_ref_len,
  input  logic [11:0] cfg_lag_first,
  input  logic [9:0]  cfg_lag_count,
  input  logic [11:0] cfg_sample_count,

  input  logic        commit_pending,
  output logic        commit_apply,
  output logic        configured,
  output logic        busy,
  output logic        cfg_error,

  output logic        meas_start,
  output logic        rx_open,
  output logic        ref_open,
  input  logic        rx_accepted,
  input  logic        ref_accepted,
  input  logic        rx_done,
  input  logic        ref_done,

  output logic        rd_en,
  output logic [3:0]  cap_rd_en,
  output logic [31:0] cap_addr,
  output logic [7:0]  ref_addr,
  output logic        issue_valid,
  output logic        issue_first,
  output logic [9:0]  issue_group,
  output logic [3:0]  issue_shift,

  output logic        error_result,
  input  logic        result_taken
);

  // ------------------------------------------------------------------
  // Measurement state
  // ------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    APPLY,
    CHECK,
    ERROR,
    START,
    OPEN,
    SEARCH,
    FLUSH,
    WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        drain_last;
  logic        beat_seen;
  logic        settings_ok;
  logic        last_cycle;
  logic        last_group;

  assign beat_seen = rx_accepted | ref_accepted;

  // A closed stream can still take a beat at each of the next two edges
  // (the open level and the ingress ready register), so a commit that
  // finds no beat accepted waits two cycles for a late beat before the
  // copy is made. A late beat reopens the streams and the commit waits
  // for the result.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (commit_pending) begin
          state_next = APPLY;
        end else if (configured) begin
          state_next = START;
        end
      end
      DRAIN: begin
        if (drain_last) begin
          state_next = (busy | beat_seen) ? OPEN : APPLY;
        end
      end
      APPLY: begin
        state_next = CHECK;
      end
      CHECK: begin
        state_next = settings_ok ? START : ERROR;
      end
      ERROR: begin
        if (result_taken) begin
          state_next = IDLE;
        end
      end
      START: begin
        state_next = OPEN;
      end
      OPEN: begin
        if (rx_done & ref_done) begin
          state_next = SEARCH;
        end else if (commit_pending & ~busy & ~beat_seen) begin
          state_next = DRAIN;
        end
      end
      SEARCH: begin
        if (last_cycle & last_group) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (result_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      drain_last   <= 1'b0;
      commit_apply <= 1'b0;
      meas_start   <= 1'b0;
      rx_open      <= 1'b0;
      ref_open     <= 1'b0;
      error_result <= 1'b0;
    end else begin
      state        <= state_next;
      drain_last   <= (state == DRAIN) & ~drain_last;
      commit_apply <= (state_next == APPLY);
      meas_start   <= (state_next == START);
      rx_open      <= (state_next == OPEN);
      ref_open     <= (state_next == OPEN);
      error_result <= (state == CHECK) & ~settings_ok;
    end
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  // a measurement is in flight from its first beat until its result is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      configured <= 1'b0;
      cfg_error  <= 1'b0;
    end else begin
      if (state == WAIT & result_taken) begin
        busy <= 1'b0;
      end else if ((state == OPEN | state == DRAIN) & beat_seen) begin
        busy <= 1'b1;
      end
      if (state == CHECK) begin
        configured <= settings_ok;
        cfg_error  <= ~settings_ok;
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks of the applied settings
  // ------------------------------------------------------------------

  logic        cap_len_ok;
  logic        ref_len_ok;
  logic        lag_count_ok;
  logic        sample_count_ok;
  logic        reference_ok;
  logic        capture_ok;
  logic [13:0] last_sample_end;
  logic [13:0] capture_end;

  // lag_first + lag_count - 1 + sample_count <= 4 x cap_len
  assign last_sample_end = 14'(cfg_lag_first) + 14'(cfg_lag_count) + 14'(cfg_sample_count);
  assign capture_end     = {1'b0, cfg_cap_len, 2'b00} + 14'd1;

  assign cap_len_ok      = (cfg_cap_len != '0) & (cfg_cap_len <= 11'd1024);
  assign ref_len_ok      = (cfg_ref_len != '0) & (cfg_ref_len <= 10'd512);
  assign lag_count_ok    = (cfg_lag_count != '0) & (cfg_lag_count <= 10'd512);
  assign sample_count_ok = (cfg_sample_count[2:0] == 3'd0) & (cfg_sample_count >= 12'd32)
                         & (cfg_sample_count <= 12'd2048);
  assign reference_ok    = (cfg_sample_count <= {cfg_ref_len, 2'b00});
  assign capture_ok      = (last_sample_end <= capture_end);
  assign settings_ok     = cap_len_ok & ref_len_ok & lag_count_ok & sample_count_ok & reference_ok & capture_ok;

  // ------------------------------------------------------------------
  // Schedule clock gate
  // ------------------------------------------------------------------

  // The schedule loads from the working set in START, counts in SEARCH and
  // FLUSH, and the issue registers take the last plan one cycle later.
  // Outside these it holds, since nothing reads it. The working set cannot
  // change between START and SEARCH, and OPEN is left out because the
  // block waits there for its frames.
  logic plan_valid;
  logic plan_first;
  logic schedule_enable;
  logic schedule_clk;

  assign schedule_enable = ~rst_n | (state == START) | (state == SEARCH) | (state == FLUSH) | plan_valid | plan_first;

  tmu_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_enable),
    .test_enable (scan_en),
    .gclk        (schedule_clk)
  );

  // ------------------------------------------------------------------
  // Search schedule
  // ------------------------------------------------------------------

  // Group g gives lane l the lag g x LANES + l. Cycle t of the group reads
  // from sample s = lag_first + g x LANES + 8t, which is kept as a running
  // sum: the group base steps by LANES and s by 8.
  localparam logic [11:0] LANE_STEP = 12'(LANES);
  localparam logic [9:0]  LAG_STEP  = 10'(LANES);

  logic [11:0] group_base;
  logic [11:0] sample_start;
  logic [7:0]  cycle;
  logic [7:0]  cycle_last;
  logic [9:0]  group;
  logic [9:0]  lags_left;

  assign last_cycle = cycle == cycle_last;
  assign last_group = lags_left <= LAG_STEP;

  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      group_base   <= '0;
      sample_start <= '0;
      cycle        <= '0;
      cycle_last   <= '0;
      group        <= '0;
      lags_left    <= '0;
    end else if (state != SEARCH) begin
      group_base   <= cfg_lag_first;
      sample_start <= cfg_lag_first;
      cycle        <= '0;
      cycle_last   <= 8'(cfg_sample_count[11:3] - 9'd1);
      if (state != FLUSH) begin
        group     <= '0;
        lags_left <= cfg_lag_count;
      end
    end else if (last_cycle) begin
      group_base   <= group_base + LANE_STEP;
      sample_start <= group_base + LANE_STEP;
      cycle        <= '0;
      group        <= group + 10'd1;
      lags_left    <= lags_left - LAG_STEP;
    end else begin
      sample_start <= sample_start + 12'd8;
      cycle        <= cycle + 8'd1;
    end
  end

  // next read, one cycle ahead of the issue registers
  logic [9:0]  plan_group;
  logic [11:0] plan_sample;
  logic [7:0]  plan_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_first <= 1'b0;
    end else begin
      plan_valid <= (state == SEARCH);
      plan_first <= ((state == SEARCH) & (cycle == '0)) | (state == FLUSH);
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      plan_group  <= '0;
      plan_sample <= '0;
      plan_cycle  <= '0;
    end else begin
      plan_group  <= group;
      plan_sample <= sample_start;
      plan_cycle  <= cycle;
    end
  end

  // ------------------------------------------------------------------
  // Edge 0: read addresses and issue
  // ------------------------------------------------------------------

  // Bank b holds capture words w with w mod 4 = b at address w / 4. The
  // window words s/4 to s/4 + 3 put bank b at s/16, or at s/16 + 1 for the
  // banks below (s/4) mod 4.
  logic [7:0] word_row;
  logic [7:0] word_row_next;
  logic [1:0] word_bank;
  logic [3:0] bank_read;

  assign word_row      = plan_sample[11:4];
  assign word_row_next = plan_sample[11:4] + 8'd1;
  assign word_bank     = plan_sample[3:2];

  // The window moves by two words a cycle, so after the first cycle of a
  // group the banks word_bank and word_bank + 1 still hold their word in
  // the bank read registers. Only the other two read, and a bank that does
  // not read keeps its address.
  for (genvar b = 0; b < 4; b++) begin : g_bank_read
    logic [1:0] distance;

    assign distance     = 2'(b) - word_bank;
    assign bank_read[b] = plan_valid & (plan_first | distance[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en       <= 1'b0;
      cap_rd_en   <= '0;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
    end else begin
      rd_en       <= plan_valid;
      cap_rd_en   <= bank_read;
      issue_valid <= plan_valid;
      issue_first <= plan_first;
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      cap_addr    <= '0;
      ref_addr    <= '0;
      issue_group <= '0;
      issue_shift <= '0;
    end else begin
      ref_addr    <= plan_cycle;
      issue_group <= plan_group;
      issue_shift <= plan_sample[3:0];
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          cap_addr[8*b +: 8] <= (2'(b) < word_bank) ? word_row_next : word_row;
        end
      end
    end
  end

endmodule
