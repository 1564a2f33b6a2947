// ------------------------------------------------------------------
// tmu_tb.sv   self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tmu_tb;

  import tmu_pkg::*;
  import tmu_model_pkg::*;

  // ------------------------------------------------------------------
  // Clocks, ports and the design
  // ------------------------------------------------------------------

  // The ring clock's phase keeps its edges off the core clock's 25 ps grid,
  // so the two never meet at one time step.
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS  = 13.701;

  // Initialised in their declarations, so no edge is seen at time 0
  real         period_ns;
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

  tmu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_ts          (rx_ts),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_data       (ref_data),
    .ref_ts         (ref_ts),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    period_ns = 6.45;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // Run control, errors and random numbers
  // ------------------------------------------------------------------

  string           test_name;
  int              seed;
  int              error_count;
  real             watchdog_ns;
  bit              trace;
  longint          cycle;
  longint          ring_edge;

  // Separate generators keep each stream of decisions the same in every
  // simulator, whatever order the processes run in at one time step.
  longint unsigned rng_test;
  longint unsigned rng_rx;
  longint unsigned rng_ref;
  longint unsigned rng_res;
  longint unsigned rng_ring;

  function automatic void fail(input string message);
    error_count++;
    $error("[%0.1f ns, cycle %0d, ring edge %0d] %s", $realtime, cycle, ring_edge, message);
  endfunction

  function automatic int unsigned next_random(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic longint unsigned seed_state(input int value, input string name, input int stream);
    longint unsigned state;

    state = 64'h9E37_79B9_7F4A_7C15 * longint'(value + 1) + longint'(stream) * 64'h1234_5678_9ABC_DEF1;
    for (int i = 0; i < name.len(); i++)
      state = (state ^ longint'(name[i])) * 64'h0000_0100_0000_01B3;
    if (state == 0)
      state = 1;
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random(rng_test) % (high - low + 1));
  endfunction

  // one call per statement: the order of operands in an expression is free
  function automatic logic [63:0] random_beat(inout longint unsigned state);
    logic [63:0] value;

    value[63:32] = next_random(state);
    value[31:0]  = next_random(state);
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Configuration as the host has written it
  // ------------------------------------------------------------------

  typedef enum int {
    OUTCOME_DONE,
    OUTCOME_REFUSED,
    OUTCOME_DROPPED,
    OUTCOME_ANY,
    OUTCOME_AUTO
  } outcome_t;

  logic [31:0]   staging_shadow [16];
  model_config_t work_cfg;
  bit            work_configured;
  bit            commit_waiting;
  bit            commit_confirmed;
  model_config_t commit_cfg;

  function automatic logic [31:0] staging_mask(input logic [7:0] address);
    case (address)
      REG_CAP_LEN:      return 32'h0000_07FF;
      REG_REF_LEN:      return 32'h0000_03FF;
      REG_LAG_FIRST:    return 32'h0000_0FFF;
      REG_LAG_COUNT:    return 32'h0000_03FF;
      REG_SAMPLE_COUNT: return 32'h0000_0FFF;
      REG_LAG_SHIFT:    return 32'h0000_001F;
      REG_CABLE_LO:     return 32'hFFFF_FFFF;
      REG_CABLE_HI:     return 32'h003F_FFFF;
      REG_GAIN:         return 32'hFFFF_FFFF;
      REG_TARGET_LO:    return 32'hFFFF_FFFF;
      REG_TARGET_HI:    return 32'h0000_00FF;
      REG_CONTROL:      return 32'h0000_0001;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  function automatic model_config_t staging_config();
    model_config_t cfg;

    cfg.cap_len      = staging_shadow[4][10:0];
    cfg.ref_len      = staging_shadow[5][9:0];
    cfg.lag_first    = staging_shadow[6][11:0];
    cfg.lag_count    = staging_shadow[7][9:0];
    cfg.sample_count = staging_shadow[8][11:0];
    cfg.lag_shift    = staging_shadow[9][4:0];
    cfg.cable_delay  = {staging_shadow[11][21:0], staging_shadow[10]};
    cfg.gain         = staging_shadow[12];
    cfg.cal_target   = {staging_shadow[14][7:0], staging_shadow[13]};
    cfg.cal_shot     = staging_shadow[15][0];
    return cfg;
  endfunction

  function automatic logic [31:0] config_word(input model_config_t cfg, input int address);
    logic [53:0] cable;
    logic [39:0] target;

    cable  = cfg.cable_delay;
    target = cfg.cal_target;
    case (address)
      4:       return 32'(cfg.cap_len);
      5:       return 32'(cfg.ref_len);
      6:       return 32'(cfg.lag_first);
      7:       return 32'(cfg.lag_count);
      8:       return 32'(cfg.sample_count);
      9:       return 32'(cfg.lag_shift);
      10:      return cable[31:0];
      11:      return 32'(cable[53:32]);
      12:      return cfg.gain;
      13:      return target[31:0];
      14:      return 32'(target[39:32]);
      15:      return 32'(cfg.cal_shot);
      default: return 32'h0;
    endcase
  endfunction

  function automatic model_config_t cfg_make(input int cap_len, input int ref_len, input int lag_first,
                                             input int lag_count, input int sample_count,
                                             input int lag_shift);
    model_config_t cfg;

    cfg.cap_len      = 11'(cap_len);
    cfg.ref_len      = 10'(ref_len);
    cfg.lag_first    = 12'(lag_first);
    cfg.lag_count    = 10'(lag_count);
    cfg.sample_count = 12'(sample_count);
    cfg.lag_shift    = 5'(lag_shift);
    cfg.cable_delay  = 54'sd0;
    cfg.gain         = 32'sh4000_0000;
    cfg.cal_shot     = 1'b0;
    cfg.cal_target   = 40'sd0;
    return cfg;
  endfunction

  // smallest capture frame that holds the search
  function automatic int capture_beats_needed(input int lag_first, input int lag_count, input int sample_count);
    return (lag_first + lag_count - 1 + sample_count + 3) / 4;
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard state
  // ------------------------------------------------------------------

  typedef struct {
    logic [15:0]         n;
    logic signed [69:0]  sx;
    logic signed [55:0]  sy;
    logic [121:0]        sxx;
    logic signed [108:0] sxy;
  } sums_state_t;

  bit               checks_on;
  logic             rst_sample1;
  logic             rst_sample2;
  bit               stream_xfer [2];
  bit               lockstep_check;
  logic [2:0]       trace_ready;
  longint           open_deadline;
  bit               open_seen [2];

  capture_frame_t   capture;
  reference_frame_t reference;
  int               beat_count [2];
  logic [47:0]      frame_ts [2];
  bit               frame_done [2];
  bit               restarted;
  bit               meas_in_flight;
  bit               searching;
  longint           complete_cycle;

  logic [63:0]      expected_q [$];
  bit               expected_search_q [$];
  string            expected_note_q [$];
  bit               res_shown;
  logic [63:0]      res_shown_data;
  logic [63:0]      last_presented;
  logic [63:0]      last_result_snap;
  int               results_taken;
  int               results_shown;
  int               searches_started;
  longint           search_cycles_last;
  longint           search_cycles_max;
  int               model_peak;
  bit               model_edge;
  bit               model_lag_sat;
  logic [63:0]      model_word;
  logic [7:0]       flags_seen;

  model_sums        sums;
  sums_state_t      sums_history [$];
  int               shots_presented_index;
  int               shot_history_index_q [$];
  logic [63:0]      presented_history [$];

  function automatic sums_state_t sums_now();
    sums_state_t state;

    state.n   = sums.n;
    state.sx  = sums.sx;
    state.sy  = sums.sy;
    state.sxx = sums.sxx;
    state.sxy = sums.sxy;
    return state;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (flags %08b, level %0d, delay %0d)", word, word[63:56], word[55:40],
                     $signed(word[39:0]));
  endfunction

  function automatic void scoreboard_reset();
    for (int a = 0; a < 16; a++)
      staging_shadow[a] = 32'h0;
    work_cfg              = staging_config();
    commit_cfg            = work_cfg;
    work_configured       = 1'b0;
    commit_waiting        = 1'b0;
    commit_confirmed      = 1'b0;
    beat_count[0]         = 0;
    beat_count[1]         = 0;
    frame_done[0]         = 1'b0;
    frame_done[1]         = 1'b0;
    restarted             = 1'b0;
    meas_in_flight        = 1'b0;
    searching             = 1'b0;
    res_shown             = 1'b0;
    last_presented        = 64'h0;
    last_result_snap      = 64'h0;
    expected_q.delete();
    expected_search_q.delete();
    expected_note_q.delete();
    shot_history_index_q.delete();
    sums.reset();
    sums_history.delete();
    sums_history.push_back(sums_now());
    shots_presented_index = 0;
  endfunction

  // Commit bookkeeping: the core copies the staged set at its next idle
  // point, which the bench sees as the host's answer, a beat or a result.
  function automatic void apply_commit();
    work_cfg         = commit_cfg;
    commit_waiting   = 1'b0;
    commit_confirmed = 1'b0;
    if (config_ok(work_cfg)) begin
      work_configured = 1'b1;
    end
    else begin
      work_configured = 1'b0;
      meas_in_flight  = 1'b1;
      expected_q.push_back(error_word());
      expected_search_q.push_back(1'b0);
      expected_note_q.push_back("configuration error");
    end
  endfunction

  function automatic int frame_length(input int stream);
    return stream == 0 ? int'(work_cfg.cap_len) : int'(work_cfg.ref_len);
  endfunction

  function automatic void accept_beat(input int stream, input logic [63:0] data, input logic [47:0] ts);
    string name;

    name = stream == 0 ? "rx" : "ref";
    if (commit_waiting && !meas_in_flight)
      apply_commit();
    if (!work_configured) begin
      fail($sformatf("%s beat accepted while the block is not configured", name));
      return;
    end
    if (frame_done[stream]) begin
      fail($sformatf("%s beat accepted after its frame was complete", name));
      return;
    end
    if (beat_count[stream] > 0 && ts !== frame_ts[stream]) begin
      restarted          = 1'b1;
      beat_count[stream] = 0;
    end
    if (beat_count[stream] == 0)
      frame_ts[stream] = ts;
    if (stream == 0)
      capture[beat_count[0]] = data;
    else
      reference[beat_count[1]] = data;
    beat_count[stream]++;
    meas_in_flight = 1'b1;
    if (beat_count[stream] == frame_length(stream))
      frame_done[stream] = 1'b1;
  endfunction

  function automatic void start_expected();
    model_search_t search_result;
    logic [63:0]   word;

    word = measure(work_cfg, capture, reference, frame_ts[0], frame_ts[1], restarted, sums, search_result);
    searching      = 1'b1;
    complete_cycle = cycle;
    searches_started++;
    model_peak    = search_result.peak;
    model_edge    = search_result.at_edge;
    model_lag_sat = search_result.lag_sat;
    model_word    = word;
    expected_q.push_back(word);
    expected_search_q.push_back(1'b1);
    expected_note_q.push_back($sformatf("peak %0d, k %0d, raw delay %0d, rx_ts %0h, ref_ts %0h",
                                        search_result.peak, search_result.k_best,
                                        search_result.raw_delay, frame_ts[0], frame_ts[1]));
    if (work_cfg.cal_shot) begin
      sums_history.push_back(sums_now());
      shot_history_index_q.push_back(sums_history.size() - 1);
    end
    else begin
      shot_history_index_q.push_back(-1);
    end
  endfunction

  function automatic void end_measurement();
    beat_count[0]  = 0;
    beat_count[1]  = 0;
    frame_done[0]  = 1'b0;
    frame_done[1]  = 1'b0;
    restarted      = 1'b0;
    meas_in_flight = 1'b0;
    searching      = 1'b0;
    if (commit_waiting && commit_confirmed)
      apply_commit();
  endfunction

  function automatic void check_result();
    int shot_index;

    if (res_valid === 1'b1) begin
      if (!res_shown) begin
        if (commit_waiting && !meas_in_flight)
          apply_commit();
        if (trace)
          $display("cycle %0d: result %s presented, %0d cycles after the frames", cycle, describe(res_data),
                   cycle - complete_cycle);
        res_shown      = 1'b1;
        res_shown_data = res_data;
        flags_seen     = flags_seen | res_data[63:56];
        last_presented = res_data;
        results_shown++;
        presented_history.push_back(res_data);
        if (expected_q.size() == 0) begin
          fail($sformatf("result %s presented with none expected", describe(res_data)));
        end
        else begin
          if (res_data !== expected_q[0])
            fail($sformatf("result mismatch: expected %s, seen %s; %s", describe(expected_q[0]),
                           describe(res_data), expected_note_q[0]));
          if (expected_search_q[0]) begin
            search_cycles_last = cycle - complete_cycle;
            if (search_cycles_last > search_cycles_max)
              search_cycles_max = search_cycles_last;
            shot_index = shot_history_index_q.pop_front();
            if (shot_index >= 0)
              shots_presented_index = shot_index;
          end
        end
      end
      else if (res_data !== res_shown_data) begin
        fail($sformatf("res_data changed from %s to %s before the result was taken", describe(res_shown_data),
                       describe(res_data)));
      end
      if (res_ready === 1'b1) begin
        res_shown = 1'b0;
        results_taken++;
        if (expected_q.size() > 0) begin
          void'(expected_q.pop_front());
          void'(expected_note_q.pop_front());
          if (expected_search_q.pop_front()) begin
            end_measurement();
          end
          else begin
            meas_in_flight = 1'b0;
            if (commit_waiting && commit_confirmed)
              apply_commit();
          end
          open_deadline = cycle + 5;
        end
      end
    end
    else if (res_shown) begin
      fail("res_valid fell before the result was taken");
      res_shown = 1'b0;
    end
  endfunction

  // A stream with a beat waiting opens within four cycles of the take
  // (ready high after edge T + 4, so sampled high by edge T + 5), unless a
  // commit or a failed set keeps it closed.
  function automatic void check_reopen();
    if (cycle <= open_deadline - 5) begin
      open_seen[0] = 1'b0;
      open_seen[1] = 1'b0;
      return;
    end
    if (cycle > open_deadline)
      return;
    if (rx_ready === 1'b1)
      open_seen[0] = 1'b1;
    if (ref_ready === 1'b1)
      open_seen[1] = 1'b1;
    if (cycle == open_deadline && work_configured && !commit_waiting) begin
      if (rx_valid && !frame_done[0] && !open_seen[0])
        fail("rx stream not open four cycles after the result was taken");
      if (ref_valid && !frame_done[1] && !open_seen[1])
        fail("ref stream not open four cycles after the result was taken");
    end
  endfunction

  // ------------------------------------------------------------------
  // Core-clock monitor
  // ------------------------------------------------------------------

  // Registers behind the ports reset at the second edge after rst_n is
  // sampled low (pin register, then the distributed reset), and the
  // ports are already closed at that edge.
  always @(posedge clk) begin
    bit core_reset_edge;

    core_reset_edge = rst_sample2 !== 1'b1;
    rst_sample2     = rst_sample1;
    rst_sample1     = rst_n;
    stream_xfer[0]  = rx_valid === 1'b1 && rx_ready === 1'b1;
    stream_xfer[1]  = ref_valid === 1'b1 && ref_ready === 1'b1;
    if (checks_on) begin
      if ($isunknown({rx_ready, ref_ready, res_valid}))
        fail($sformatf("unknown control output: rx_ready %b ref_ready %b res_valid %b", rx_ready, ref_ready,
                       res_valid));
      if (core_reset_edge) begin
        if (rx_ready !== 1'b0 || ref_ready !== 1'b0)
          fail("stream ready high at an edge at which the core resets");
        if (res_valid !== 1'b0)
          fail("res_valid high at an edge at which the core resets");
        scoreboard_reset();
      end
      else begin
        if (lockstep_check && rx_valid && ref_valid && stream_xfer[0] != stream_xfer[1])
          fail("rx and ref beats offered together were not accepted in the same cycle");
        if (stream_xfer[0])
          accept_beat(0, rx_data, rx_ts);
        if (stream_xfer[1])
          accept_beat(1, ref_data, ref_ts);
        if (frame_done[0] && frame_done[1] && !searching)
          start_expected();
        check_result();
        if (commit_waiting && commit_confirmed && !meas_in_flight)
          apply_commit();
        check_reopen();
      end
    end
    if (trace && checks_on) begin
      if (rx_ready !== trace_ready[0] || ref_ready !== trace_ready[1] || res_valid !== trace_ready[2])
        $display("cycle %0d: rx_ready %b ref_ready %b res_valid %b res_ready %b", cycle, rx_ready, ref_ready,
                 res_valid, res_ready);
      trace_ready = {res_valid, ref_ready, rx_ready};
    end
    cycle = cycle + 1;
  end

  // ------------------------------------------------------------------
  // Stream drivers and result acceptor
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] data;
    logic [47:0] ts;
  } beat_item_t;

  beat_item_t rx_items [$];
  beat_item_t ref_items [$];
  int         stream_gap_percent [2];
  bit         stream_abort [2];
  int         res_ready_percent;
  bit         res_hold;
  bit         res_force;

  // A beat stays on the bus until it is taken; gaps only come between beats.
  always @(negedge clk) begin
    beat_item_t item;

    if (stream_abort[0]) begin
      rx_valid = 1'b0;
      rx_items.delete();
    end
    else if (!(rx_valid === 1'b1 && !stream_xfer[0])) begin
      if (rx_items.size() > 0 && int'(next_random(rng_rx) % 100) >= stream_gap_percent[0]) begin
        item     = rx_items.pop_front();
        rx_valid = 1'b1;
        rx_data  = item.data;
        rx_ts    = item.ts;
      end
      else begin
        rx_valid = 1'b0;
        rx_data  = random_beat(rng_rx);
      end
    end

    if (stream_abort[1]) begin
      ref_valid = 1'b0;
      ref_items.delete();
    end
    else if (!(ref_valid === 1'b1 && !stream_xfer[1])) begin
      if (ref_items.size() > 0 && int'(next_random(rng_ref) % 100) >= stream_gap_percent[1]) begin
        item      = ref_items.pop_front();
        ref_valid = 1'b1;
        ref_data  = item.data;
        ref_ts    = item.ts;
      end
      else begin
        ref_valid = 1'b0;
        ref_data  = random_beat(rng_ref);
      end
    end

    if (res_force)
      res_ready = 1'b1;
    else if (res_hold)
      res_ready = 1'b0;
    else
      res_ready = int'(next_random(rng_res) % 100) < res_ready_percent;
  end

  // ------------------------------------------------------------------
  // Sample frames
  // ------------------------------------------------------------------

  logic [15:0] cap_samples [4096];
  logic [15:0] ref_samples [2048];

  function automatic logic [15:0] make_sample(input int i_value, input int q_value);
    int i_clamped;
    int q_clamped;

    i_clamped = i_value > 127 ? 127 : (i_value < -128 ? -128 : i_value);
    q_clamped = q_value > 127 ? 127 : (q_value < -128 ? -128 : q_value);
    return {8'(q_clamped), 8'(i_clamped)};
  endfunction

  function automatic int sample_i_of(input logic [15:0] sample);
    return int'($signed(sample[7:0]));
  endfunction

  function automatic int sample_q_of(input logic [15:0] sample);
    return int'($signed(sample[15:8]));
  endfunction

  // QPSK-like reference with noise
  function automatic void make_reference(input int count, input int amplitude, input int noise);
    int i_value;
    int q_value;

    for (int n = 0; n < 2048; n++) begin
      i_value = (next_random(rng_test) & 1) ? amplitude : -amplitude;
      q_value = (next_random(rng_test) & 1) ? amplitude : -amplitude;
      if (noise > 0) begin
        i_value += random_range(-noise, noise);
        q_value += random_range(-noise, noise);
      end
      ref_samples[n] = n < count ? make_sample(i_value, q_value) : 16'h0;
    end
  endfunction

  // noise, plus the reference scaled by percent and placed at sample offset
  function automatic void make_capture(input int count, input int offset, input int percent, input int noise);
    int i_value;
    int q_value;
    int index;

    for (int m = 0; m < 4096; m++) begin
      i_value = noise > 0 ? random_range(-noise, noise) : 0;
      q_value = noise > 0 ? random_range(-noise, noise) : 0;
      index   = m - offset;
      if (index >= 0 && index < 2048) begin
        i_value += sample_i_of(ref_samples[index]) * percent / 100;
        q_value += sample_q_of(ref_samples[index]) * percent / 100;
      end
      cap_samples[m] = m < count ? make_sample(i_value, q_value) : 16'h0;
    end
  endfunction

  // adds a further copy of the reference into the capture
  function automatic void add_copy(input int offset, input int count);
    int i_value;
    int q_value;

    for (int n = 0; n < count; n++) begin
      i_value = sample_i_of(cap_samples[offset + n]) + sample_i_of(ref_samples[n]);
      q_value = sample_q_of(cap_samples[offset + n]) + sample_q_of(ref_samples[n]);
      cap_samples[offset + n] = make_sample(i_value, q_value);
    end
  endfunction

  function automatic void queue_capture(input int beats, input logic [47:0] ts);
    beat_item_t item;

    for (int w = 0; w < beats; w++) begin
      item.data = {cap_samples[4 * w + 3], cap_samples[4 * w + 2], cap_samples[4 * w + 1], cap_samples[4 * w]};
      item.ts   = ts;
      rx_items.push_back(item);
    end
  endfunction

  function automatic void queue_reference(input int beats, input logic [47:0] ts);
    beat_item_t item;

    for (int w = 0; w < beats; w++) begin
      item.data = {ref_samples[4 * w + 3], ref_samples[4 * w + 2], ref_samples[4 * w + 1], ref_samples[4 * w]};
      item.ts   = ts;
      ref_items.push_back(item);
    end
  endfunction

  // Consecutive frames of a stream must carry different timestamps.
  logic [47:0] ts_base;

  function automatic void next_timestamps(output logic [47:0] rx_stamp, output logic [47:0] ref_stamp);
    ts_base   = ts_base + 48'(random_range(1000, 90000));
    ref_stamp = ts_base;
    rx_stamp  = ts_base + 48'(random_range(-60, 60));
  endfunction

  // one measurement: reference, capture with a delayed copy, both frames queued
  function automatic void queue_measurement(input model_config_t cfg, input int offset, input int amplitude,
                                            input int noise);
    logic [47:0] rx_stamp;
    logic [47:0] ref_stamp;

    make_reference(4 * int'(cfg.ref_len), amplitude, noise / 2);
    make_capture(4 * int'(cfg.cap_len), int'(cfg.lag_first) + offset, 90, noise);
    next_timestamps(rx_stamp, ref_stamp);
    queue_capture(int'(cfg.cap_len), rx_stamp);
    queue_reference(int'(cfg.ref_len), ref_stamp);
  endfunction

  function automatic void queue_frames(input model_config_t cfg, input logic [47:0] rx_stamp,
                                       input logic [47:0] ref_stamp);
    queue_capture(int'(cfg.cap_len), rx_stamp);
    queue_reference(int'(cfg.ref_len), ref_stamp);
  endfunction

  `include "tmu_tb_ring.svh"

  // ------------------------------------------------------------------
  // Register access and configuration
  // ------------------------------------------------------------------

  function automatic void take_snapshot();
    sums.snapshot();
    last_result_snap = last_presented;
  endfunction

  function automatic void clear_sums();
    sums.clear();
    sums_history.push_back(sums_now());
    shots_presented_index = sums_history.size() - 1;
  endfunction

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data,
                          input outcome_t wanted = OUTCOME_DONE);
    outcome_t outcome;

    ring_access(1'b0, address, next_random(rng_ring), 8'h00, outcome, data);
    if (wanted != OUTCOME_ANY && outcome != wanted)
      fail($sformatf("read of register %02h: expected %s, seen %s", address, wanted.name(), outcome.name()));
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data,
                           input outcome_t wanted = OUTCOME_AUTO);
    outcome_t    outcome;
    logic [31:0] rdata;
    bit          commit;
    bit          staging;
    bit          booked;

    commit  = address == REG_COMMAND && data[COMMAND_COMMIT];
    staging = address >= REG_CAP_LEN && address <= REG_CONTROL;
    if (wanted == OUTCOME_AUTO)
      wanted = ((commit || staging) && commit_waiting) ? OUTCOME_REFUSED : OUTCOME_DONE;
    booked = commit && wanted == OUTCOME_DONE;
    if (booked) begin
      commit_cfg       = staging_config();
      commit_waiting   = 1'b1;
      commit_confirmed = 1'b0;
    end
    ring_access(1'b1, address, data, 8'h00, outcome, rdata);
    if (wanted != OUTCOME_ANY && outcome != wanted)
      fail($sformatf("write of %08h to register %02h: expected %s, seen %s", data, address, wanted.name(),
                     outcome.name()));
    if (outcome == OUTCOME_DONE) begin
      if (staging)
        staging_shadow[address[3:0]] = data & staging_mask(address);
      if (address == REG_COMMAND && data[COMMAND_SNAPSHOT])
        take_snapshot();
      if (address == REG_COMMAND && data[COMMAND_CLEAR])
        clear_sums();
      if (booked) begin
        commit_confirmed = 1'b1;
        if (commit_waiting && !meas_in_flight)
          apply_commit();
      end
    end
    else if (booked) begin
      commit_waiting = 1'b0;
    end
  endtask

  // expected value of a register that the bench can predict
  function automatic logic [31:0] expected_reg(input logic [7:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address >= REG_CAP_LEN && address <= REG_CONTROL)
      return staging_shadow[address[3:0]];
    if (address >= REG_SUM_N && address <= 8'h1D)
      return sums.read_word(address);
    if (address == REG_LAST_RESULT)
      return last_result_snap[31:0];
    if (address == REG_LAST_RESULT + 1)
      return last_result_snap[63:32];
    return 32'h0;
  endfunction

  task automatic check_reg(input logic [7:0] address);
    logic [31:0] data;

    read_reg(address, data);
    if (data !== expected_reg(address))
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, expected_reg(address)));
  endtask

  task automatic check_status(input logic [4:0] expected, input logic [4:0] care = 5'h1F);
    logic [31:0] data;

    read_reg(REG_STATUS, data);
    if (((data[4:0] ^ expected) & care) != 0 || data[31:5] != 0)
      fail($sformatf("STATUS reads %08h, expected bits %05b under mask %05b", data, expected, care));
  endtask

  task automatic configure(input model_config_t cfg);
    logic [31:0] word;

    for (int a = 4; a <= 15; a++) begin
      word = config_word(cfg, a);
      if (word !== staging_shadow[a])
        write_reg(8'(a), word);
    end
    write_reg(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
  endtask

  task automatic check_all_sums();
    for (int a = int'(REG_SUM_N); a <= int'(REG_LAST_RESULT) + 1; a++)
      check_reg(8'(a));
  endtask

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------

  // The test process acts 1 ps after a falling edge, so the drivers,
  // which act at the edge itself, always run first.
  task automatic step();
    @(negedge clk);
    #0.001;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic wait_results(input int count);
    while (results_taken < count)
      step();
  endtask

  task automatic wait_shown(input int count);
    while (results_shown < count)
      step();
  endtask

  task automatic wait_quiet();
    while (rx_items.size() > 0 || ref_items.size() > 0 || rx_valid || ref_valid || expected_q.size() > 0
           || meas_in_flight || res_shown)
      step();
    step();
  endtask

  // Streams offered while closed: nothing may be accepted, then the
  // front end withdraws its beats.
  task automatic check_streams_closed(input int cycles);
    beat_item_t item;

    item.data = random_beat(rng_test);
    item.ts   = 48'(next_random(rng_test));
    rx_items.push_back(item);
    ref_items.push_back(item);
    repeat (cycles) begin
      step();
      if (stream_xfer[0] || stream_xfer[1])
        fail("a stream accepted a beat while it must be closed");
    end
    step();
    stream_abort[0] = 1'b1;
    stream_abort[1] = 1'b1;
    step();
    step();
    stream_abort[0] = 1'b0;
    stream_abort[1] = 1'b0;
  endtask

  `include "tmu_tb_tests.svh"

  // ------------------------------------------------------------------
  // Reset and the run
  // ------------------------------------------------------------------

  task automatic reset_all();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    step();
    checks_on = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    step();
    rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_checker_restart();
    repeat (8) @(negedge ring_clk);
  endtask

  function automatic real watchdog_for(input string name);
    case (name)
      "workload":         return 400_000.0;
      "random":           return 900_000.0;
      "limits":           return 900_000.0;
      "core_reset":       return 400_000.0;
      "ring_reset":       return 400_000.0;
      "ring":             return 400_000.0;
      "cal_full":         return 300_000_000.0;
      "core_reset_twice": return 150_000_000.0;
      "core_reset_rule":  return 80_000_000.0;
      "ring_reset_twice": return 120_000_000.0;
      default:            return 400_000.0;
    endcase
  endfunction

  initial begin : watchdog
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    error_count        = 0;
    cycle              = 0;
    ring_edge          = 0;
    checks_on          = 1'b0;
    rst_sample1        = 1'b0;
    rst_sample2        = 1'b0;
    stream_xfer[0]     = 1'b0;
    stream_xfer[1]     = 1'b0;
    lockstep_check     = 1'b0;
    open_deadline      = -10;
    open_seen[0]       = 1'b0;
    open_seen[1]       = 1'b0;
    results_taken      = 0;
    results_shown      = 0;
    searches_started   = 0;
    search_cycles_last = 0;
    search_cycles_max  = 0;
    flags_seen         = 8'h00;
    watchdog_ns        = 0.0;
    ts_base            = 48'h0000_1000_0000;
    stream_gap_percent[0] = 0;
    stream_gap_percent[1] = 0;
    stream_abort[0]    = 1'b0;
    stream_abort[1]    = 1'b0;
    res_ready_percent  = 100;
    res_hold           = 1'b0;
    res_force          = 1'b0;
    presented_history.delete();
    rx_items.delete();
    ref_items.delete();
    ring_init();
    sums = new();
    scoreboard_reset();

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    rx_valid   = 1'b0;
    rx_data    = 64'h0;
    rx_ts      = 48'h0;
    ref_valid  = 1'b0;
    ref_data   = 64'h0;
    ref_ts     = 48'h0;
    res_ready  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 16'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_test = seed_state(seed, test_name, 0);
    rng_rx   = seed_state(seed, test_name, 1);
    rng_ref  = seed_state(seed, test_name, 2);
    rng_res  = seed_state(seed, test_name, 3);
    rng_ring = seed_state(seed, test_name, 4);
    watchdog_ns = watchdog_for(test_name);
    $display("run %s, seed %0d, %0d lanes", test_name, seed, LANES);

    reset_all();

    case (test_name)
      "workload":         run_workload();
      "random":           run_random();
      "limits":           run_limits();
      "peaks":            run_peaks();
      "core_reset": begin
        run_core_reset();
        run_reset_under_reply();
      end
      "ring_reset": begin
        run_ring_reset();
        run_resets_overlapping();
      end
      "commit":           run_commit();
      "calib":            run_calib();
      "backpressure":     run_backpressure();
      "ring":             run_ring();
      "lanes":            run_lanes();
      "cal_full":         run_cal_full();
      "core_reset_twice": run_core_reset_twice();
      "core_reset_rule":  run_core_reset_rule();
      "ring_reset_twice": run_ring_reset_twice();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase

    wait_quiet();
    if (expected_q.size() != 0)
      fail($sformatf("%0d expected results never came", expected_q.size()));
    repeat (4) @(negedge ring_clk);
    $display("run %s: %0d results, %0d searches, %0d ring frames, flags seen %08b, %0.0f ns", test_name,
             results_taken, searches_started, ring_frames_seen, flags_seen, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
