// ------------------------------------------------------------------
// tmu.sv   correlator and peak interpolator top level
// ------------------------------------------------------------------

module tmu
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic [47:0] rx_ts,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [63:0] ref_data,
  input  logic [47:0] ref_ts,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  logic rst_pin_q;
  logic core_rst_n;

  // The pin register has no reset of its own; the second stage is the
  // reset of every core register.
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    core_rst_n <= rst_pin_q;
  end

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------

  // working configuration
  logic [10:0] cfg_cap_len;
  logic [9:0]  cfg_ref_len;
  logic [11:0] cfg_lag_first;
  logic [9:0]  cfg_lag_count;
  logic [11:0] cfg_sample_count;
  logic [4:0]  cfg_lag_shift;
  logic [53:0] cfg_cable_delay;
  logic [31:0] cfg_gain;
  logic        cfg_cal_shot;
  logic [39:0] cfg_cal_target;

  // commit and status
  logic commit_pending;
  logic commit_apply;
  logic configured;
  logic busy;
  logic cfg_error;
  logic result_waiting;
  logic snapshot;
  logic clear_sums;

  // register bus
  logic        bus_read;
  logic [7:0]  bus_addr;
  logic [31:0] calib_rdata;
  logic [31:0] result_rdata;

  // ring access, ring side
  logic        ring_rst_q_n;
  logic        r_req;
  logic        r_write;
  logic [7:0]  r_addr;
  logic [31:0] r_wdata;
  logic        r_ack;
  logic        r_refused;
  logic [31:0] r_rdata;
  logic        r_core_down;

  // ring access, core side
  logic        c_valid;
  logic        c_write;
  logic [7:0]  c_addr;
  logic [31:0] c_wdata;
  logic        c_done;
  logic        c_refused;
  logic [31:0] c_rdata;

  // streams
  logic        meas_start;
  logic        rx_open;
  logic        ref_open;
  logic        rx_accepted;
  logic        ref_accepted;
  logic        rx_done;
  logic        ref_done;
  logic        rx_restarted;
  logic        ref_restarted;
  logic [47:0] rx_frame_ts;
  logic [47:0] ref_frame_ts;

  // bank writes from the streams
  logic [3:0]  cap_wr_en;
  logic [7:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;
  logic [1:0]  ref_wr_en;
  logic [7:0]  ref_wr_addr;
  logic [63:0] ref_wr_data;

  // bank reads for the search
  logic         rd_en;
  logic [3:0]   cap_rd_en;
  logic [31:0]  cap_rd_addr;
  logic [7:0]   ref_rd_addr;
  logic [255:0] cap_rdata;
  logic [127:0] ref_rdata;

  // issue and window
  logic       issue_valid;
  logic       issue_first;
  logic [9:0] issue_group;
  logic [3:0] issue_shift;
  logic       win_valid;
  logic       win_first;
  logic [9:0] win_group;
  logic [LANES*128-1:0] lane_rx;
  logic [127:0]         win_ref;

  // lane results
  logic [LANES-1:0]    lane_pass_valid;
  logic [LANES*10-1:0] lane_pass_group;
  logic [LANES*32-1:0] pass_i;
  logic [LANES*32-1:0] pass_q;

  // lag banks
  logic [1:0]  lag_wr_en;
  logic [7:0]  lag_wr_addr;
  logic [95:0] lag_wr_data;
  logic [1:0]  lag_rd_en;
  logic [15:0] lag_rd_addr;
  logic [95:0] lag_rd_data;
  logic        lags_done;
  logic        lag_sat;

  // post-processing
  logic        peak_valid;
  logic [8:0]  peak_index;
  logic        interp_valid;
  logic [6:0]  interp_k;
  logic [15:0] level;
  logic        level_sat;
  logic        edge_flag;
  logic        calib_valid;
  logic [39:0] delay;
  logic        delay_sat;
  logic        cal_added;
  logic        cal_full;
  logic        error_result;
  logic        result_taken;

  // ------------------------------------------------------------------
  // Ring node and crossing
  // ------------------------------------------------------------------

  tmu_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_rst_q_n   (ring_rst_q_n),
    .req            (r_req),
    .write          (r_write),
    .addr           (r_addr),
    .wdata          (r_wdata),
    .ack            (r_ack),
    .refused        (r_refused),
    .rdata          (r_rdata),
    .core_down      (r_core_down)
  );

  tmu_cdc u_cdc (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_q_n),
    .r_req       (r_req),
    .r_write     (r_write),
    .r_addr      (r_addr),
    .r_wdata     (r_wdata),
    .r_ack       (r_ack),
    .r_refused   (r_refused),
    .r_rdata     (r_rdata),
    .r_core_down (r_core_down),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .c_valid     (c_valid),
    .c_write     (c_write),
    .c_addr      (c_addr),
    .c_wdata     (c_wdata),
    .c_done      (c_done),
    .c_refused   (c_refused),
    .c_rdata     (c_rdata)
  );

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  tmu_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .acc_valid        (c_valid),
    .acc_write        (c_write),
    .acc_addr         (c_addr),
    .acc_wdata        (c_wdata),
    .acc_done         (c_done),
    .acc_refused      (c_refused),
    .acc_rdata        (c_rdata),
    .cfg_cap_len      (cfg_cap_len),
    .cfg_ref_len      (cfg_ref_len),
    .cfg_lag_first    (cfg_lag_first),
    .cfg_lag_count    (cfg_lag_count),
    .cfg_sample_count (cfg_sample_count),
    .cfg_lag_shift    (cfg_lag_shift),
    .cfg_cable_delay  (cfg_cable_delay),
    .cfg_gain         (cfg_gain),
    .cfg_cal_shot     (cfg_cal_shot),
    .cfg_cal_target   (cfg_cal_target),
    .commit_pending   (commit_pending),
    .commit_apply     (commit_apply),
    .configured       (configured),
    .busy             (busy),
    .cfg_error        (cfg_error),
    .result_waiting   (result_waiting),
    .snapshot         (snapshot),
    .clear_sums       (clear_sums),
    .bus_read         (bus_read),
    .bus_addr         (bus_addr),
    .calib_rdata      (calib_rdata),
    .result_rdata     (result_rdata)
  );

  // ------------------------------------------------------------------
  // Measurement sequencer
  // ------------------------------------------------------------------

  tmu_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_cap_len      (cfg_cap_len),
    .cfg_ref_len      (cfg_ref_len),
    .cfg_lag_first    (cfg_lag_first),
    .cfg_lag_count    (cfg_lag_count),
    .cfg_sample_count (cfg_sample_count),
    .commit_pending   (commit_pending),
    .commit_apply     (commit_apply),
    .configured       (configured),
    .busy             (busy),
    .cfg_error        (cfg_error),
    .meas_start       (meas_start),
    .rx_open          (rx_open),
    .ref_open         (ref_open),
    .rx_accepted      (rx_accepted),
    .ref_accepted     (ref_accepted),
    .rx_done          (rx_done),
    .ref_done         (ref_done),
    .rd_en            (rd_en),
    .cap_rd_en        (cap_rd_en),
    .cap_addr         (cap_rd_addr),
    .ref_addr         (ref_rd_addr),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_group      (issue_group),
    .issue_shift      (issue_shift),
    .error_result     (error_result),
    .result_taken     (result_taken)
  );

  // ------------------------------------------------------------------
  // Stream ingress
  // ------------------------------------------------------------------

  tmu_ingress #(
    .BANKS (4),
    .LEN_W (11)
  ) u_rx_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .s_valid     (rx_valid),
    .s_ready     (rx_ready),
    .s_data      (rx_data),
    .s_ts        (rx_ts),
    .open        (rx_open),
    .frame_len   (cfg_cap_len),
    .meas_start  (meas_start),
    .accepted    (rx_accepted),
    .frame_done  (rx_done),
    .restarted   (rx_restarted),
    .frame_ts    (rx_frame_ts),
    .wr_en       (cap_wr_en),
    .wr_addr     (cap_wr_addr),
    .wr_data     (cap_wr_data)
  );

  tmu_ingress #(
    .BANKS (2),
    .LEN_W (10)
  ) u_ref_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .s_valid     (ref_valid),
    .s_ready     (ref_ready),
    .s_data      (ref_data),
    .s_ts        (ref_ts),
    .open        (ref_open),
    .frame_len   (cfg_ref_len),
    .meas_start  (meas_start),
    .accepted    (ref_accepted),
    .frame_done  (ref_done),
    .restarted   (ref_restarted),
    .frame_ts    (ref_frame_ts),
    .wr_en       (ref_wr_en),
    .wr_addr     (ref_wr_addr),
    .wr_data     (ref_wr_data)
  );

  // ------------------------------------------------------------------
  // Capture and reference banks
  // ------------------------------------------------------------------

  tmu_sram_256x64 u_cap_bank0 (
    .clk     (clk),
    .wr_en   (cap_wr_en[0]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_en   (cap_rd_en[0]),
    .rd_addr (cap_rd_addr[7:0]),
    .rd_data (cap_rdata[63:0])
  );

  tmu_sram_256x64 u_cap_bank1 (
    .clk     (clk),
    .wr_en   (cap_wr_en[1]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_en   (cap_rd_en[1]),
    .rd_addr (cap_rd_addr[15:8]),
    .rd_data (cap_rdata[127:64])
  );

  tmu_sram_256x64 u_cap_bank2 (
    .clk     (clk),
    .wr_en   (cap_wr_en[2]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_en   (cap_rd_en[2]),
    .rd_addr (cap_rd_addr[23:16]),
    .rd_data (cap_rdata[191:128])
  );

  tmu_sram_256x64 u_cap_bank3 (
    .clk     (clk),
    .wr_en   (cap_wr_en[3]),
    .wr_addr (cap_wr_addr),
    .wr_data (cap_wr_data),
    .rd_en   (cap_rd_en[3]),
    .rd_addr (cap_rd_addr[31:24]),
    .rd_data (cap_rdata[255:192])
  );

  tmu_sram_256x64 u_ref_bank0 (
    .clk     (clk),
    .wr_en   (ref_wr_en[0]),
    .wr_addr (ref_wr_addr),
    .wr_data (ref_wr_data),
    .rd_en   (rd_en),
    .rd_addr (ref_rd_addr),
    .rd_data (ref_rdata[63:0])
  );

  tmu_sram_256x64 u_ref_bank1 (
    .clk     (clk),
    .wr_en   (ref_wr_en[1]),
    .wr_addr (ref_wr_addr),
    .wr_data (ref_wr_data),
    .rd_en   (rd_en),
    .rd_addr (ref_rd_addr),
    .rd_data (ref_rdata[127:64])
  );

  // ------------------------------------------------------------------
  // Alignment network and lanes
  // ------------------------------------------------------------------

  tmu_align u_align (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cap_rdata   (cap_rdata),
    .ref_rdata   (ref_rdata),
    .cap_read    (cap_rd_en),
    .issue_valid (issue_valid),
    .issue_first (issue_first),
    .issue_group (issue_group),
    .issue_shift (issue_shift),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_group   (win_group),
    .lane_rx     (lane_rx),
    .win_ref     (win_ref)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tmu_lane u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .win_valid  (win_valid),
      .win_first  (win_first),
      .win_group  (win_group),
      .rx         (lane_rx[lane*128 +: 128]),
      .ref_data   (win_ref),
      .pass_valid (lane_pass_valid[lane]),
      .pass_group (lane_pass_group[lane*10 +: 10]),
      .pass_i     (pass_i[lane*32 +: 32]),
      .pass_q     (pass_q[lane*32 +: 32])
    );
  end

  // ------------------------------------------------------------------
  // Lag storage and peak search
  // ------------------------------------------------------------------

  tmu_lag_writer u_lag_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_lag_count (cfg_lag_count),
    .cfg_lag_shift (cfg_lag_shift),
    .meas_start    (meas_start),
    .pass_valid    (lane_pass_valid[0]),
    .pass_group    (lane_pass_group[9:0]),
    .pass_i        (pass_i),
    .pass_q        (pass_q),
    .wr_en         (lag_wr_en),
    .wr_addr       (lag_wr_addr),
    .wr_data       (lag_wr_data),
    .lags_done     (lags_done),
    .lag_sat       (lag_sat)
  );

  tmu_sram_256x48 u_lag_bank0 (
    .clk     (clk),
    .wr_en   (lag_wr_en[0]),
    .wr_addr (lag_wr_addr),
    .wr_data (lag_wr_data[47:0]),
    .rd_en   (lag_rd_en[0]),
    .rd_addr (lag_rd_addr[7:0]),
    .rd_data (lag_rd_data[47:0])
  );

  tmu_sram_256x48 u_lag_bank1 (
    .clk     (clk),
    .wr_en   (lag_wr_en[1]),
    .wr_addr (lag_wr_addr),
    .wr_data (lag_wr_data[95:48]),
    .rd_en   (lag_rd_en[1]),
    .rd_addr (lag_rd_addr[15:8]),
    .rd_data (lag_rd_data[95:48])
  );

  tmu_peak u_peak (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .meas_start  (meas_start),
    .lag_wr_en   (lag_wr_en),
    .lag_wr_addr (lag_wr_addr),
    .lag_wr_data (lag_wr_data),
    .lags_done   (lags_done),
    .peak_valid  (peak_valid),
    .peak_index  (peak_index)
  );

  // ------------------------------------------------------------------
  // Interpolation, calibration and result
  // ------------------------------------------------------------------

  tmu_interp u_interp (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_lag_count (cfg_lag_count),
    .peak_valid    (peak_valid),
    .peak_index    (peak_index),
    .rd_en         (lag_rd_en),
    .rd_addr       (lag_rd_addr),
    .rd_data       (lag_rd_data),
    .interp_valid  (interp_valid),
    .interp_k      (interp_k),
    .level         (level),
    .level_sat     (level_sat),
    .edge_flag     (edge_flag)
  );

  tmu_calib u_calib (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_lag_first  (cfg_lag_first),
    .cfg_cable_delay(cfg_cable_delay),
    .cfg_gain       (cfg_gain),
    .cfg_cal_shot   (cfg_cal_shot),
    .cfg_cal_target (cfg_cal_target),
    .rx_ts          (rx_frame_ts),
    .ref_ts         (ref_frame_ts),
    .peak_index     (peak_index),
    .interp_valid   (interp_valid),
    .interp_k       (interp_k),
    .calib_valid    (calib_valid),
    .delay          (delay),
    .delay_sat      (delay_sat),
    .cal_added      (cal_added),
    .cal_full       (cal_full),
    .clear_sums     (clear_sums),
    .snapshot       (snapshot),
    .bus_read       (bus_read),
    .bus_addr       (bus_addr),
    .bus_rdata      (calib_rdata)
  );

  tmu_result u_result (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .calib_valid    (calib_valid),
    .delay          (delay),
    .delay_sat      (delay_sat),
    .cal_added      (cal_added),
    .cal_full       (cal_full),
    .level          (level),
    .level_sat      (level_sat),
    .edge_flag      (edge_flag),
    .lag_sat        (lag_sat),
    .rx_restarted   (rx_restarted),
    .ref_restarted  (ref_restarted),
    .error_result   (error_result),
    .result_taken   (result_taken),
    .result_waiting (result_waiting),
    .snapshot       (snapshot),
    .bus_read       (bus_read),
    .bus_addr       (bus_addr),
    .bus_rdata      (result_rdata)
  );

endmodule
