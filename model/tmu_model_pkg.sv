// ------------------------------------------------------------------
// tmu_model_pkg.sv   reference model of one measurement
// ------------------------------------------------------------------

package tmu_model_pkg;

  `include "tmu_interp_table.svh"

  // ------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------

  typedef logic [63:0] beat_t;
  typedef beat_t       capture_frame_t   [1024];
  typedef beat_t       reference_frame_t [512];

  typedef struct {
    logic [10:0]        cap_len;
    logic [9:0]         ref_len;
    logic [11:0]        lag_first;
    logic [9:0]         lag_count;
    logic [11:0]        sample_count;
    logic [4:0]         lag_shift;
    logic signed [53:0] cable_delay;
    logic signed [31:0] gain;
    logic               cal_shot;
    logic signed [39:0] cal_target;
  } model_config_t;

  typedef struct {
    logic signed [31:0] acc_i     [512];
    logic signed [31:0] acc_q     [512];
    logic signed [23:0] lag_i     [512];
    logic signed [23:0] lag_q     [512];
    logic [47:0]        magnitude [512];
    logic [51:0]        fine      [65];
    bit                 lag_sat;
    int                 peak;
    int                 k_best;
    logic [51:0]        fine_max;
    logic [15:0]        level;
    bit                 level_sat;
    bit                 at_edge;
    logic signed [47:0] tsdiff;
    logic signed [53:0] raw_delay;
    logic signed [39:0] delay;
    bit                 delay_sat;
  } model_search_t;

  localparam logic signed [39:0]  LAG_MAX   = 40'sd8388607;
  localparam logic signed [39:0]  LAG_MIN   = -40'sd8388608;
  localparam logic signed [127:0] DELAY_MAX = 128'sd549755813887;
  localparam logic signed [127:0] DELAY_MIN = -128'sd549755813888;

  // ------------------------------------------------------------------
  // Configuration checks
  // ------------------------------------------------------------------

  function automatic bit config_ok(input model_config_t cfg);
    int cap_len;
    int ref_len;
    int lag_count;
    int sample_count;
    int last_sample;

    cap_len      = int'(cfg.cap_len);
    ref_len      = int'(cfg.ref_len);
    lag_count    = int'(cfg.lag_count);
    sample_count = int'(cfg.sample_count);
    last_sample  = int'(cfg.lag_first) + lag_count - 1 + sample_count;

    return cap_len >= 1 && cap_len <= 1024
        && ref_len >= 1 && ref_len <= 512
        && lag_count >= 1 && lag_count <= 512
        && sample_count % 8 == 0 && sample_count >= 32 && sample_count <= 2048
        && sample_count <= 4 * ref_len
        && last_sample <= 4 * cap_len;
  endfunction

  // ------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------

  // sample k of a beat in bits 16k+15:16k, I in the low byte
  function automatic logic signed [7:0] sample_i(input beat_t beat, input int k);
    return beat[16*k +: 8];
  endfunction

  function automatic logic signed [7:0] sample_q(input beat_t beat, input int k);
    return beat[16*k+8 +: 8];
  endfunction

  // ------------------------------------------------------------------
  // Stored lag
  // ------------------------------------------------------------------

  function automatic logic signed [23:0] store_lag(input logic signed [31:0] acc,
                                                   input logic [4:0] shift,
                                                   inout bit saturated);
    logic signed [39:0] value;

    value = 40'(acc);
    if (shift != 5'd0)
      value = value + (40'sd1 <<< (shift - 5'd1));
    value = value >>> shift;

    if (value > LAG_MAX) begin
      saturated = 1'b1;
      return 24'(LAG_MAX);
    end
    if (value < LAG_MIN) begin
      saturated = 1'b1;
      return 24'(LAG_MIN);
    end
    return 24'(value);
  endfunction

  // ------------------------------------------------------------------
  // Search, peak, interpolation and delay
  // ------------------------------------------------------------------

  function automatic model_search_t search(input model_config_t    cfg,
                                           input capture_frame_t   capture,
                                           input reference_frame_t reference,
                                           input logic [47:0]      rx_ts,
                                           input logic [47:0]      ref_ts);
    model_search_t       result;
    int                  lag_first;
    int                  lag_count;
    int                  sample_count;
    int                  index;
    int                  centre;
    logic [4:0]          phase;
    logic signed [31:0]  a;
    logic signed [31:0]  b;
    logic signed [31:0]  c;
    logic signed [31:0]  d;
    logic signed [31:0]  acc_i;
    logic signed [31:0]  acc_q;
    logic signed [63:0]  wide_i;
    logic signed [63:0]  wide_q;
    logic signed [63:0]  coeff;
    logic signed [63:0]  tap_sum_i;
    logic signed [63:0]  tap_sum_q;
    logic [47:0]         ts_modulo;
    logic signed [63:0]  delay_wide;
    logic signed [127:0] x_wide;
    logic signed [127:0] cable_wide;
    logic signed [127:0] gain_wide;
    logic signed [127:0] scaled;

    lag_first    = int'(cfg.lag_first);
    lag_count    = int'(cfg.lag_count);
    sample_count = int'(cfg.sample_count);

    for (int lag = 0; lag < 512; lag++) begin
      result.acc_i[lag]     = '0;
      result.acc_q[lag]     = '0;
      result.lag_i[lag]     = '0;
      result.lag_q[lag]     = '0;
      result.magnitude[lag] = '0;
    end
    result.lag_sat = 1'b0;

    // correlation against the conjugate reference
    for (int lag = 0; lag < lag_count; lag++) begin
      acc_i = '0;
      acc_q = '0;
      for (int n = 0; n < sample_count; n++) begin
        index = lag_first + lag + n;
        a = 32'(sample_i(capture[index / 4], index % 4));
        b = 32'(sample_q(capture[index / 4], index % 4));
        c = 32'(sample_i(reference[n / 4], n % 4));
        d = 32'(sample_q(reference[n / 4], n % 4));
        acc_i = acc_i + a * c + b * d;
        acc_q = acc_q + b * c - a * d;
      end
      result.acc_i[lag] = acc_i;
      result.acc_q[lag] = acc_q;
    end

    // stored lags
    for (int lag = 0; lag < lag_count; lag++) begin
      result.lag_i[lag] = store_lag(result.acc_i[lag], cfg.lag_shift, result.lag_sat);
      result.lag_q[lag] = store_lag(result.acc_q[lag], cfg.lag_shift, result.lag_sat);
    end

    // peak, first largest magnitude
    result.peak = 0;
    for (int lag = 0; lag < lag_count; lag++) begin
      wide_i = 64'(result.lag_i[lag]);
      wide_q = 64'(result.lag_q[lag]);
      result.magnitude[lag] = 48'(wide_i * wide_i + wide_q * wide_q);
      if (result.magnitude[lag] > result.magnitude[result.peak])
        result.peak = lag;
    end
    result.at_edge = result.peak == 0 || result.peak == lag_count - 1;

    // interpolation at p - 1 + k/32
    result.k_best = 0;
    for (int k = 0; k <= 64; k++) begin
      centre    = result.peak - 1 + k / 32;
      phase     = 5'(k % 32);
      tap_sum_i = '0;
      tap_sum_q = '0;
      for (int j = 0; j < 8; j++) begin
        index = centre - 3 + j;
        coeff = 64'(INTERP_TABLE[phase][j]);
        if (index >= 0 && index < lag_count) begin
          tap_sum_i = tap_sum_i + coeff * 64'(result.lag_i[index]);
          tap_sum_q = tap_sum_q + coeff * 64'(result.lag_q[index]);
        end
      end
      wide_i = (tap_sum_i + 64'sd8192) >>> 14;
      wide_q = (tap_sum_q + 64'sd8192) >>> 14;
      result.fine[k] = 52'(wide_i * wide_i + wide_q * wide_q);
      if (result.fine[k] > result.fine[result.k_best])
        result.k_best = k;
    end
    result.fine_max = result.fine[result.k_best];

    // level
    result.level_sat = (result.fine_max >> 32) > 52'd65535;
    result.level     = result.level_sat ? 16'hFFFF : result.fine_max[47:32];

    // raw delay, timestamp difference modulo 2^48
    ts_modulo        = rx_ts - ref_ts;
    result.tsdiff    = signed'(ts_modulo);
    delay_wide       = 64'(result.tsdiff) + 64'(lag_first) + 64'(result.peak);
    delay_wide       = 64'sd32 * delay_wide + 64'(result.k_best) - 64'sd32;
    result.raw_delay = 54'(delay_wide);

    // calibrated delay, round half up
    x_wide     = 128'(result.raw_delay);
    cable_wide = 128'(cfg.cable_delay);
    gain_wide  = 128'(cfg.gain);
    scaled     = ((x_wide - cable_wide) * gain_wide + (128'sd1 <<< 29)) >>> 30;

    result.delay_sat = scaled > DELAY_MAX || scaled < DELAY_MIN;
    if (scaled > DELAY_MAX)
      result.delay = 40'(DELAY_MAX);
    else if (scaled < DELAY_MIN)
      result.delay = 40'(DELAY_MIN);
    else
      result.delay = 40'(scaled);

    return result;
  endfunction

  // ------------------------------------------------------------------
  // Regression sums
  // ------------------------------------------------------------------

  class model_sums;
    logic [15:0]         n;
    logic signed [69:0]  sx;
    logic signed [55:0]  sy;
    logic [121:0]        sxx;
    logic signed [108:0] sxy;

    logic [15:0]         snap_n;
    logic signed [69:0]  snap_sx;
    logic signed [55:0]  snap_sy;
    logic [121:0]        snap_sxx;
    logic signed [108:0] snap_sxy;

    function new();
      reset();
    endfunction

    // core reset clears the live sums and the copies
    function void reset();
      clear();
      snap_n   = '0;
      snap_sx  = '0;
      snap_sy  = '0;
      snap_sxx = '0;
      snap_sxy = '0;
    endfunction

    function void clear();
      n   = '0;
      sx  = '0;
      sy  = '0;
      sxx = '0;
      sxy = '0;
    endfunction

    function void snapshot();
      snap_n   = n;
      snap_sx  = sx;
      snap_sy  = sy;
      snap_sxx = sxx;
      snap_sxy = sxy;
    endfunction

    // Returns 1 for CAL_ADDED and 0 for CAL_FULL.
    function bit add_shot(input logic signed [53:0] x, input logic signed [39:0] y);
      logic signed [127:0] x_wide;
      logic signed [127:0] y_wide;

      if (n == 16'hFFFF)
        return 1'b0;

      x_wide = 128'(x);
      y_wide = 128'(y);
      n      = n + 16'd1;
      sx     = sx + 70'(x);
      sy     = sy + 56'(y);
      sxx    = sxx + 122'(x_wide * x_wide);
      sxy    = sxy + 109'(x_wide * y_wide);
      return 1'b1;
    endfunction

    // SUM_N to SUM_XY as read from the snapshot registers 0x10 to 0x1D
    function logic [31:0] read_word(input logic [7:0] address);
      logic [127:0] value;
      int           word;

      if (address == 8'h10)
        return {16'h0000, snap_n};
      if (address >= 8'h11 && address <= 8'h13) begin
        value = 128'(snap_sx);
        word  = int'(address) - int'(8'h11);
      end
      else if (address >= 8'h14 && address <= 8'h15) begin
        value = 128'(snap_sy);
        word  = int'(address) - int'(8'h14);
      end
      else if (address >= 8'h16 && address <= 8'h19) begin
        value = 128'(snap_sxx);
        word  = int'(address) - int'(8'h16);
      end
      else if (address >= 8'h1A && address <= 8'h1D) begin
        value = 128'(snap_sxy);
        word  = int'(address) - int'(8'h1A);
      end
      else
        return '0;
      return value[32*word +: 32];
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Result words
  // ------------------------------------------------------------------

  function automatic logic [63:0] result_word(input model_search_t search_result,
                                              input bit            cal_added,
                                              input bit            cal_full,
                                              input bit            restart);
    return {restart,
            search_result.level_sat,
            search_result.at_edge,
            cal_full,
            cal_added,
            search_result.delay_sat,
            search_result.lag_sat,
            1'b0,
            search_result.level,
            search_result.delay};
  endfunction

  function automatic logic [63:0] error_word();
    return {8'h01, 56'h0};
  endfunction

  // ------------------------------------------------------------------
  // Whole measurement
  // ------------------------------------------------------------------

  // A calibration shot updates sums, so call this once per measurement.
  function automatic logic [63:0] measure(input  model_config_t    cfg,
                                          input  capture_frame_t   capture,
                                          input  reference_frame_t reference,
                                          input  logic [47:0]      rx_ts,
                                          input  logic [47:0]      ref_ts,
                                          input  bit               restart,
                                          input  model_sums        sums,
                                          output model_search_t    search_result);
    bit cal_added;
    bit cal_full;

    if (!config_ok(cfg))
      return error_word();

    search_result = search(cfg, capture, reference, rx_ts, ref_ts);
    cal_added     = 1'b0;
    cal_full      = 1'b0;
    if (cfg.cal_shot) begin
      cal_added = sums.add_shot(search_result.raw_delay, cfg.cal_target);
      cal_full  = !cal_added;
    end
    return result_word(search_result, cal_added, cal_full, restart);
  endfunction

endpackage
