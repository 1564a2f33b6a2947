// ------------------------------------------------------------------
// tmu_lag_writer.sv   lag rounding, saturation and bank writes
// ------------------------------------------------------------------

module tmu_lag_writer
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [9:0]             cfg_lag_count,
  input  logic [4:0]             cfg_lag_shift,
  input  logic                   meas_start,

  input  logic                   pass_valid,
  input  logic [9:0]             pass_group,
  input  logic [LANES*32-1:0]    pass_i,
  input  logic [LANES*32-1:0]    pass_q,

  output logic [1:0]             wr_en,
  output logic [7:0]             wr_addr,
  output logic [95:0]            wr_data,
  output logic                   lags_done,
  output logic                   lag_sat
);

  localparam int STEPS = (LANES + 1) / 2;

  // ------------------------------------------------------------------
  // Pass buffer
  // ------------------------------------------------------------------

  logic [LANES*32-1:0] hold_i;
  logic [LANES*32-1:0] hold_q;
  logic [9:0]          hold_group;
  logic                step_active;
  logic [1:0]          step;

  // clock gates
  logic hold_enable;
  logic hold_clk;
  logic shift_enable;
  logic shift_clk;
  logic write_enable;
  logic write_clk;

  assign hold_enable = pass_valid | ~rst_n;

  tmu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // The lanes go on accumulating the next group, so a pass is held here
  // until its lags have left (at most three steps, a pass every four cycles).
  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
      hold_group <= '0;
    end
    else begin
      hold_i <= pass_i;
      hold_q <= pass_q;
      hold_group <= pass_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      step_active <= 1'b0;
      step <= '0;
    end
    else if (pass_valid) begin
      step_active <= pass_group != 10'd0;
      step <= '0;
    end
    else if (step_active) begin
      step_active <= 32'(step) != STEPS - 1;
      step <= step + 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Lag pair of this step
  // ------------------------------------------------------------------

  // Group g carries lags (g-1)*LANES + l. Each step writes the pair at one
  // bank address, so an odd first lag is written alone (even lane -1).
  logic [11:0] base_lag;
  logic        base_odd;
  logic [10:0] pair_addr;
  logic [11:0] even_lag;
  logic [11:0] odd_lag;
  logic [3:0]  even_lane;
  logic [3:0]  odd_lane;
  logic        even_take;
  logic        odd_take;
  logic        pair_last;

  assign base_lag = 12'((12'(hold_group) - 12'd1) * 12'(LANES));
  assign base_odd = base_lag[0];
  assign pair_addr = base_lag[11:1] + 11'(step);
  assign even_lag = {pair_addr, 1'b0};
  assign odd_lag = {pair_addr, 1'b1};
  assign even_lane = {1'b0, step, 1'b0} - 4'(base_odd);
  assign odd_lane = {1'b0, step, 1'b1} - 4'(base_odd);

  assign even_take = step_active && 32'(even_lane) < LANES && even_lag < 12'(cfg_lag_count);
  assign odd_take = step_active && 32'(odd_lane) < LANES && odd_lag < 12'(cfg_lag_count);
  assign pair_last = (even_take && even_lag == 12'(cfg_lag_count) - 12'd1) || (odd_take && odd_lag == 12'(cfg_lag_count) - 12'd1);

  // lane select
  logic signed [31:0] even_i;
  logic signed [31:0] even_q;
  logic signed [31:0] odd_i;
  logic signed [31:0] odd_q;

  always_comb begin
    even_i = '0;
    even_q = '0;
    odd_i = '0;
    odd_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (32'(even_lane) == lane) begin
        even_i = hold_i[32*lane +: 32];
        even_q = hold_q[32*lane +: 32];
      end
      if (32'(odd_lane) == lane) begin
        odd_i = hold_i[32*lane +: 32];
        odd_q = hold_q[32*lane +: 32];
      end
    end
  end

  // ------------------------------------------------------------------
  // Shift stage
  // ------------------------------------------------------------------

  // A zero below the accumulator makes bit 0 of the shifted word the
  // rounding bit (the last bit shifted out), and zero for no shift.
  logic signed [32:0] shift_even_i;
  logic signed [32:0] shift_even_q;
  logic signed [32:0] shift_odd_i;
  logic signed [32:0] shift_odd_q;
  logic               shift_even_take;
  logic               shift_odd_take;
  logic               shift_last;
  logic [7:0]         shift_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      shift_even_take <= 1'b0;
      shift_odd_take <= 1'b0;
      shift_last <= 1'b0;
    end
    else begin
      shift_even_take <= even_take;
      shift_odd_take <= odd_take;
      shift_last <= pair_last;
    end
  end

  // the data is read only behind the take flags
  assign shift_enable = step_active | meas_start | ~rst_n;

  tmu_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n || meas_start) begin
      shift_addr <= '0;
      shift_even_i <= '0;
      shift_even_q <= '0;
      shift_odd_i <= '0;
      shift_odd_q <= '0;
    end
    else begin
      shift_addr <= pair_addr[7:0];
      shift_even_i <= $signed({even_i, 1'b0}) >>> cfg_lag_shift;
      shift_even_q <= $signed({even_q, 1'b0}) >>> cfg_lag_shift;
      shift_odd_i <= $signed({odd_i, 1'b0}) >>> cfg_lag_shift;
      shift_odd_q <= $signed({odd_q, 1'b0}) >>> cfg_lag_shift;
    end
  end

  // ------------------------------------------------------------------
  // Round half up and saturate
  // ------------------------------------------------------------------

  logic signed [31:0] round_even_i;
  logic signed [31:0] round_even_q;
  logic signed [31:0] round_odd_i;
  logic signed [31:0] round_odd_q;
  logic [23:0]        lag_even_i;
  logic [23:0]        lag_even_q;
  logic [23:0]        lag_odd_i;
  logic [23:0]        lag_odd_q;
  logic [3:0]         clipped;

  // no overflow: with a shift the shifted word is below 2^30
  assign round_even_i = shift_even_i[32:1] + 32'(shift_even_i[0]);
  assign round_even_q = shift_even_q[32:1] + 32'(shift_even_q[0]);
  assign round_odd_i = shift_odd_i[32:1] + 32'(shift_odd_i[0]);
  assign round_odd_q = shift_odd_q[32:1] + 32'(shift_odd_q[0]);

  always_comb begin
    lag_even_i = round_even_i[23:0];
    lag_even_q = round_even_q[23:0];
    lag_odd_i = round_odd_i[23:0];
    lag_odd_q = round_odd_q[23:0];
    clipped = '0;
    if (round_even_i[31:23] != {9{round_even_i[31]}}) begin
      lag_even_i = {round_even_i[31], {23{!round_even_i[31]}}};
      clipped[0] = 1'b1;
    end
    if (round_even_q[31:23] != {9{round_even_q[31]}}) begin
      lag_even_q = {round_even_q[31], {23{!round_even_q[31]}}};
      clipped[1] = 1'b1;
    end
    if (round_odd_i[31:23] != {9{round_odd_i[31]}}) begin
      lag_odd_i = {round_odd_i[31], {23{!round_odd_i[31]}}};
      clipped[2] = 1'b1;
    end
    if (round_odd_q[31:23] != {9{round_odd_q[31]}}) begin
      lag_odd_q = {round_odd_q[31], {23{!round_odd_q[31]}}};
      clipped[3] = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Bank write registers
  // ------------------------------------------------------------------

  logic write_last;

  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      wr_en <= '0;
      write_last <= 1'b0;
      lags_done <= 1'b0;
      lag_sat <= 1'b0;
    end
    else begin
      wr_en <= {shift_odd_take, shift_even_take};
      write_last <= shift_last;
      lags_done <= write_last;
      if ((shift_even_take && |clipped[1:0]) || (shift_odd_take && |clipped[3:2]))
        lag_sat <= 1'b1;
    end
  end

  // The address and data change only at a write, so the lag banks' pins
  // and the peak unit's snoop registers hold between writes.
  assign write_enable = shift_even_take | shift_odd_take | meas_start | ~rst_n;

  tmu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n || meas_start) begin
      wr_addr <= '0;
      wr_data <= '0;
    end
    else begin
      wr_addr <= shift_addr;
      wr_data <= {lag_odd_i, lag_odd_q, lag_even_i, lag_even_q};
    end
  end

endmodule
