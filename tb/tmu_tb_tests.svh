// ------------------------------------------------------------------
// tmu_tb_tests.svh   the testbench runs
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Shared tasks of the runs
  // ------------------------------------------------------------------

  function automatic void queue_measurement_at(input model_config_t cfg, input int offset, input int amplitude,
                                               input int noise, input logic [47:0] rx_stamp,
                                               input logic [47:0] ref_stamp);
    make_reference(4 * int'(cfg.ref_len), amplitude, noise / 2);
    make_capture(4 * int'(cfg.cap_len), int'(cfg.lag_first) + offset, 90, noise);
    queue_frames(cfg, rx_stamp, ref_stamp);
  endfunction

  function automatic void queue_capture_part(input int first, input int beats, input logic [47:0] ts);
    beat_item_t item;

    for (int w = first; w < first + beats; w++) begin
      item.data = {cap_samples[4 * w + 3], cap_samples[4 * w + 2], cap_samples[4 * w + 1], cap_samples[4 * w]};
      item.ts   = ts;
      rx_items.push_back(item);
    end
  endfunction

  function automatic logic signed [53:0] random_cable(input int kind);
    logic [63:0] value;

    if (kind == 0)
      return 54'(random_range(-4000, 4000));
    value = random_beat(rng_test);
    return value[53:0];
  endfunction

  function automatic model_config_t random_config(input bit saturating);
    model_config_t cfg;
    int            lag_first;
    int            lag_count;
    int            sample_count;
    int            ref_len;
    int            cap_len;

    sample_count = saturating ? 512 : 8 * random_range(4, 20);
    do
      lag_count = random_range(1, saturating ? 9 : 40);
    while (LANES > 1 && lag_count % LANES == 0);
    do
      lag_first = random_range(1, 150);
    while (lag_first % 4 == 0);
    ref_len = (sample_count + 3) / 4 + random_range(0, 5);
    cap_len = capture_beats_needed(lag_first, lag_count, sample_count) + random_range(0, 4);
    cfg = cfg_make(cap_len, ref_len, lag_first, lag_count, sample_count, saturating ? 0 : random_range(0, 12));

    case (random_range(0, 3))
      0: begin
        cfg.cable_delay = random_cable(0);
        cfg.gain        = 32'sh4000_0000;
      end
      1: begin
        cfg.cable_delay = random_cable(0);
        cfg.gain        = 32'sh4000_0000 + 32'(random_range(-16_000_000, 16_000_000));
      end
      2: begin
        cfg.cable_delay = random_cable(1);
        cfg.gain        = next_random(rng_test);
      end
      default: begin
        cfg.cable_delay = random_cable(0);
        cfg.gain        = -32'sh4000_0000 + 32'(random_range(-1000, 1000));
      end
    endcase
    cfg.cal_shot   = random_range(0, 1);
    cfg.cal_target = 40'(random_beat(rng_test));
    return cfg;
  endfunction

  // noise-free capture holding the reference at each listed lag
  task automatic run_peak_case(input model_config_t cfg, input int first_lag, input int second_lag,
                               input int expected_peak, input bit expected_edge, input string name);
    logic [47:0] rx_stamp;
    logic [47:0] ref_stamp;

    make_reference(4 * int'(cfg.ref_len), 60, 0);
    make_capture(4 * int'(cfg.cap_len), int'(cfg.lag_first) + first_lag, 100, 0);
    if (second_lag >= 0)
      add_copy(int'(cfg.lag_first) + second_lag, int'(cfg.sample_count));
    next_timestamps(rx_stamp, ref_stamp);
    queue_frames(cfg, rx_stamp, ref_stamp);
    wait_quiet();
    if (model_peak != expected_peak || model_edge != expected_edge)
      fail($sformatf("peak case %s: model puts the peak at %0d (edge %0d), the case needs %0d (edge %0d)", name,
                     model_peak, model_edge, expected_peak, expected_edge));
  endtask

  // same sample in every position of both frames
  task automatic run_constant_case(input model_config_t cfg, input logic [15:0] cap_value,
                                   input logic [15:0] ref_value);
    logic [47:0] rx_stamp;
    logic [47:0] ref_stamp;

    for (int n = 0; n < 2048; n++)
      ref_samples[n] = ref_value;
    for (int m = 0; m < 4096; m++)
      cap_samples[m] = cap_value;
    next_timestamps(rx_stamp, ref_stamp);
    queue_frames(cfg, rx_stamp, ref_stamp);
    wait_quiet();
    if (model_peak != 0)
      fail($sformatf("constant case: model puts the peak at %0d", model_peak));
  endtask

  // ------------------------------------------------------------------
  // workload: back-to-back 512-lag searches over 512 samples
  // ------------------------------------------------------------------

  task automatic run_workload();
    model_config_t cfg;
    logic [31:0]   id;
    int            lanes;
    int            first;

    read_reg(REG_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    lanes = int'(id[3:0]);
    if (lanes < 1 || lanes > 5)
      fail($sformatf("ID gives %0d lanes", lanes));

    cfg             = cfg_make(256, 128, 0, 512, 512, 6);
    cfg.cable_delay = 54'sd2710;
    cfg.gain        = 32'sh4000_0000 + 32'sd52_000;
    configure(cfg);
    check_status(5'b00001);

    first = results_taken;
    for (int m = 0; m < 3; m++)
      queue_measurement(cfg, random_range(0, 511), 70, 14);
    wait_results(first + 3);
    check_status(5'b00001);

    if (search_cycles_max > 32768 / (lanes < 1 ? 1 : lanes) + 1024)
      fail($sformatf("search took %0d cycles, above the latency target", search_cycles_max));
    $display("FIGURE search_cycles %0d", search_cycles_max);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ------------------------------------------------------------------
  // random: legal configurations, gaps and backpressure
  // ------------------------------------------------------------------

  task automatic run_random();
    model_config_t cfg;
    bit            saturating;
    int            count;
    logic [47:0]   rx_stamp;
    logic [47:0]   ref_stamp;
    int            offset;
    int            amplitude;
    int            noise;

    for (int iteration = 0; iteration < 8; iteration++) begin
      if (trace) $display("iteration %0d rng %016h at %0.1f ns", iteration, rng_test, $realtime);
      saturating            = iteration == 2;
      cfg                   = random_config(saturating);
      stream_gap_percent[0] = random_range(0, 40);
      stream_gap_percent[1] = random_range(0, 40);
      res_ready_percent     = random_range(15, 100);
      configure(cfg);
      count = random_range(1, 2);
      for (int m = 0; m < count; m++) begin
        if (random_range(0, 3) == 0) begin
          rx_stamp  = 48'(random_beat(rng_test));
          ref_stamp = 48'(random_beat(rng_test));
        end
        else begin
          next_timestamps(rx_stamp, ref_stamp);
        end
        if (saturating)
          queue_measurement_at(cfg, random_range(0, int'(cfg.lag_count) - 1), 127, 0, rx_stamp, ref_stamp);
        else begin
          offset    = random_range(-2, int'(cfg.lag_count) + 1);
          amplitude = random_range(20, 110);
          noise     = random_range(0, 30);
          queue_measurement_at(cfg, offset, amplitude, noise, rx_stamp, ref_stamp);
        end
      end
      wait_quiet();
      if (saturating && !model_lag_sat)
        fail("saturating case did not saturate a lag in the model");
    end
    stream_gap_percent[0] = 0;
    stream_gap_percent[1] = 0;
    res_ready_percent     = 100;
    check_status(5'b00001);
  endtask

  // ------------------------------------------------------------------
  // limits: range checks, timestamp wrap and the largest frames
  // ------------------------------------------------------------------

  task automatic run_error_case(input model_config_t cfg, input string name);
    if (config_ok(cfg))
      fail($sformatf("limit case %s is legal in the model", name));
    configure(cfg);
    wait_quiet();
    check_status(5'b10000);
    check_streams_closed(24);
  endtask

  task automatic run_limits();
    model_config_t base;
    model_config_t cfg;

    base = cfg_make(40, 16, 5, 7, 32, 3);
    configure(base);
    queue_measurement(base, 2, 60, 10);
    wait_quiet();

    cfg = base; cfg.cap_len = 11'd0;          run_error_case(cfg, "capture length 0");
    cfg = base; cfg.cap_len = 11'd1025;       run_error_case(cfg, "capture length 1025");
    cfg = base; cfg.cap_len = 11'd2047;       run_error_case(cfg, "capture length 2047");
    cfg = base; cfg.ref_len = 10'd0;          run_error_case(cfg, "reference length 0");
    cfg = base; cfg.ref_len = 10'd513;        run_error_case(cfg, "reference length 513");
    cfg = base; cfg.ref_len = 10'd1023;       run_error_case(cfg, "reference length 1023");
    cfg = base; cfg.lag_count = 10'd0;        run_error_case(cfg, "lag count 0");
    cfg = base; cfg.lag_count = 10'd513;      run_error_case(cfg, "lag count 513");
    cfg = base; cfg.sample_count = 12'd0;     run_error_case(cfg, "sample count 0");
    cfg = base; cfg.sample_count = 12'd36;    run_error_case(cfg, "sample count 36");
    cfg = base; cfg.sample_count = 12'd24;    run_error_case(cfg, "sample count 24");
    cfg = base; cfg.sample_count = 12'd2056;  run_error_case(cfg, "sample count 2056");
    cfg = base; cfg.sample_count = 12'd4088;  run_error_case(cfg, "sample count 4088");
    cfg = base; cfg.ref_len = 10'd7;          run_error_case(cfg, "reference shorter than the samples");
    cfg = base; cfg.lag_first = 12'd123;      run_error_case(cfg, "search one sample beyond the capture");
    cfg = base; cfg.lag_first = 12'd4095;     run_error_case(cfg, "first lag 4095");

    // boundaries that are legal
    cfg = base; cfg.lag_first = 12'd122; cfg.ref_len = 10'd8;
    configure(cfg);
    check_status(5'b00001);
    queue_measurement(cfg, 6, 60, 10);
    wait_quiet();

    // timestamps across the wrap, both ways
    configure(base);
    queue_measurement_at(base, 3, 60, 10, 48'd20, 48'hFFFF_FFFF_FF9C);
    wait_quiet();
    queue_measurement_at(base, 4, 60, 10, 48'hFFFF_FFFF_FFE2, 48'd50);
    wait_quiet();

    // calibrated delay saturated both ways
    cfg = base;
    cfg.cable_delay = -54'sd9_000_000_000_000_000;
    cfg.gain        = 32'sh7FFF_FFFF;
    configure(cfg);
    queue_measurement(cfg, 2, 60, 10);
    wait_quiet();
    if (!model_word[FLAG_DELAY_SAT] || model_word[39] != 1'b0)
      fail($sformatf("positive delay saturation case: model word %s", describe(model_word)));
    cfg.gain = 32'sh8000_0000;
    configure(cfg);
    queue_measurement(cfg, 2, 60, 10);
    wait_quiet();
    if (!model_word[FLAG_DELAY_SAT] || model_word[39] != 1'b1)
      fail($sformatf("negative delay saturation case: model word %s", describe(model_word)));

    // largest legal frames
    cfg = cfg_make(1024, 512, 2040, 9, 2048, 10);
    configure(cfg);
    queue_measurement(cfg, 4, 50, 12);
    wait_quiet();
    check_status(5'b00001);
  endtask

  // ------------------------------------------------------------------
  // peaks: first, last and last-group lags, ties, saturated ties
  // ------------------------------------------------------------------

  task automatic run_peaks();
    model_config_t cfg;
    int            lag_count;
    int            last_group;

    lag_count  = 2 * LANES + 2;
    last_group = ((lag_count - 1) / LANES) * LANES;
    cfg = cfg_make(capture_beats_needed(3, lag_count, 32), 8, 3, lag_count, 32, 4);
    configure(cfg);
    run_peak_case(cfg, 0, -1, 0, 1'b1, "first lag");
    run_peak_case(cfg, lag_count - 1, -1, lag_count - 1, 1'b1, "last lag");
    run_peak_case(cfg, last_group, -1, last_group, last_group == lag_count - 1, "last group");
    run_peak_case(cfg, 1, -1, 1, 1'b0, "second lag");
    run_peak_case(cfg, lag_count - 2, -1, lag_count - 2, 1'b0, "last but one lag");

    cfg = cfg_make(capture_beats_needed(3, 45, 32), 8, 3, 45, 32, 4);
    configure(cfg);
    run_peak_case(cfg, 2, 40, 2, 1'b0, "tie, earlier lag wins");
    run_peak_case(cfg, 0, 44, 0, 1'b1, "tie of first and last lags");
    run_peak_case(cfg, 44, -1, 44, 1'b1, "last of 45 lags");

    // every lag equal: saturated, zero and most negative samples
    cfg = cfg_make(capture_beats_needed(6, 11, 512), 128, 6, 11, 512, 0);
    configure(cfg);
    run_constant_case(cfg, 16'h7F7F, 16'h7F7F);
    run_constant_case(cfg, 16'h8080, 16'h7F80);
    cfg = cfg_make(capture_beats_needed(1, 7, 40), 10, 1, 7, 40, 2);
    configure(cfg);
    run_constant_case(cfg, 16'h0000, 16'h0000);
    run_constant_case(cfg, 16'h8080, 16'h8080);

    // Saturated lags in the sign pattern +, -, -, + overshoot between the
    // taps. The reference repeats 1, 1, 1, -1, which has no periodic
    // autocorrelation at shifts 1 to 3, and the capture sums four copies.
    cfg = cfg_make(capture_beats_needed(0, 12, 2048), 512, 0, 12, 2048, 0);
    configure(cfg);
    for (int n = 0; n < 2048; n++)
      ref_samples[n] = n % 4 == 3 ? make_sample(-127, 0) : make_sample(127, 0);
    for (int m = 0; m < 4096; m++)
      cap_samples[m] = m % 4 < 2 ? make_sample(126, 126) : make_sample(-126, -126);
    queue_frames(cfg, 48'h0000_0100_0000, 48'h0000_00FF_FF00);
    wait_quiet();
    if (!model_word[FLAG_LEVEL_SAT] || !model_word[FLAG_LAG_SAT] || model_peak != 1)
      fail($sformatf("overshoot case: model word %s, peak %0d; LEVEL_SAT, LAG_SAT and peak 1 wanted",
                     describe(model_word), model_peak));
  endtask

  // ------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic
  // ------------------------------------------------------------------

  task automatic check_reset_values(input bit full);
    check_status(5'b00000);
    for (int a = int'(REG_CAP_LEN); a <= int'(REG_CONTROL); a++)
      if (full || a == int'(REG_CAP_LEN) || a == int'(REG_GAIN))
        check_reg(8'(a));
    if (full)
      check_all_sums();
    else begin
      check_reg(REG_SUM_N);
      check_reg(REG_LAST_RESULT);
    end
  endtask

  // Long core reset, then a write to LAG_SHIFT whose frame ends (valid
  // sampled low after byte 6) at the after-th ring edge following core
  // edge m + 2, the first active edge after the reset.
  task automatic access_after_core_reset(input int after, input outcome_t wanted, input logic [31:0] value);
    logic [7:0]  bytes [24];
    logic [7:0]  response [7];
    longint      start;
    longint      release_edge;
    int          valid_count;
    outcome_t    outcome;
    real         offset;

    ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, value, bytes);
    step();
    rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    release_edge = ring_edge + 9;
    fork
      begin
        while (ring_edge + 1 < release_edge + after - 7)
          @(negedge ring_clk);
        ring_send(bytes, 7, start, 1'b1);
      end
      begin
        while (ring_edge + 1 < release_edge)
          @(negedge ring_clk);
        offset = RING_PERIOD_NS / 2.0 - 2.5 * period_ns + 1.0;
        if (offset > 0.0)
          #(offset);
        step();
        rst_n = 1'b1;
      end
    join
    ring_collect(start, response, valid_count);
    outcome = ring_outcome(response[1]);
    $display("write ending %0d ring edges after the core reset: %s", after, outcome.name());
    if (valid_count != 7 || (wanted != OUTCOME_ANY && outcome != wanted))
      fail($sformatf("write ending %0d ring edges after the core reset: %0d bytes, %s, expected %s", after,
                     valid_count, outcome.name(), wanted.name()));
    if (outcome == OUTCOME_DONE)
      staging_shadow[REG_LAG_SHIFT] = value & 32'h1F;
    check_reg(REG_LAG_SHIFT);
  endtask

  task automatic run_core_reset();
    model_config_t cfg;
    logic [7:0]    bytes [24];
    logic [7:0]    response [7];
    longint        start;
    int            valid_count;
    int            shown;
    outcome_t      outcome;
    logic [31:0]   data;

    cfg = cfg_make(40, 24, 6, 9, 32, 2);
    cfg.cal_shot   = 1'b1;
    cfg.cal_target = 40'sd5000;
    configure(cfg);

    // one-cycle pulse in mid-frame; the front end goes on with its frame
    queue_measurement(cfg, 3, 60, 10);
    queue_measurement(cfg, 5, 60, 10);
    while (beat_count[0] < 15)
      step();
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    wait_cycles(40);
    if (meas_in_flight || work_configured)
      fail("the bench did not see the core reset");
    repeat (12) @(negedge ring_clk);
    check_reset_values(1'b0);
    configure(cfg);
    wait_quiet();
    if (!last_presented[FLAG_RESTART])
      fail("measurement after the restarted frames lacks the RESTART flag in the bench");

    // long pulse with a result waiting and the next frames offered
    queue_measurement(cfg, 2, 60, 10);
    wait_quiet();
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    res_hold = 1'b1;
    shown    = results_shown;
    queue_measurement(cfg, 4, 60, 10);
    wait_shown(shown + 1);
    queue_measurement(cfg, 6, 60, 10);
    wait_cycles(20);
    rst_n = 1'b0;
    wait_cycles(2);
    res_force = 1'b1;
    repeat (6) @(negedge ring_clk);

    // accesses during the reset are refused, other frames forwarded
    read_reg(REG_STATUS, data, OUTCOME_REFUSED);
    write_reg(REG_CAP_LEN, 32'd77, OUTCOME_REFUSED);
    ring_frame_bytes(8'd0, 8'h01, REG_CAP_LEN, 32'h1234_5678, bytes);
    ring_send(bytes, 7, start);
    ring_collect(start, response, valid_count);
    ring_frame_bytes(8'd2, 8'h01, REG_CAP_LEN, 32'h0000_0055, bytes);
    ring_send(bytes, 7, start);
    ring_collect(start, response, valid_count);
    read_reg(REG_SUM_N, data, OUTCOME_REFUSED);
    repeat (30) @(negedge ring_clk);

    // an access in the first ring cycle after the reset ends
    @(negedge ring_clk);
    step();
    rst_n = 1'b1;
    ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, 32'd9, bytes);
    ring_send(bytes, 7, start, 1'b1);
    ring_collect(start, response, valid_count);
    outcome = ring_outcome(response[1]);
    $display("write starting in the first ring cycle after the core reset: %s", outcome.name());
    if (valid_count != 7)
      fail($sformatf("write in the first ring cycle after the core reset: %0d bytes", valid_count));
    else if (outcome == OUTCOME_DONE)
      staging_shadow[REG_LAG_SHIFT] = 32'd9;
    res_force = 1'b0;
    res_hold  = 1'b0;
    check_reset_values(1'b1);

    // the held beat is the first of a frame, so no restart
    configure(cfg);
    wait_quiet();
    if (last_presented[FLAG_RESTART])
      fail("measurement after the long reset carries RESTART");

    // accesses ending in the first ring cycle after the reset, and later
    access_after_core_reset(1, OUTCOME_REFUSED, 32'd3);
    access_after_core_reset(4, OUTCOME_ANY, 32'd4);
    access_after_core_reset(8, OUTCOME_DONE, 32'd5);

    // reset while an access is in flight: refused, its effect undone
    for (int delay = 5; delay <= 11; delay += 2) begin
      ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, 32'd11, bytes);
      fork
        ring_send(bytes, 7, start);
        begin
          repeat (delay + 1) @(negedge ring_clk);
          step();
          rst_n = 1'b0;
          repeat (10) @(negedge ring_clk);
          step();
          rst_n = 1'b1;
        end
      join
      ring_collect(start, response, valid_count);
      outcome = ring_outcome(response[1]);
      $display("access with the core reset from ring edge %0d of its frame: %s", delay + 1, outcome.name());
      if (delay <= 5 && outcome != OUTCOME_REFUSED)
        fail($sformatf("access in flight when the core reset starts: %s, expected refused", outcome.name()));
      repeat (12) @(negedge ring_clk);
      staging_shadow[REG_LAG_SHIFT] = 32'h0;
      check_reg(REG_LAG_SHIFT);
    end

    configure(cfg);
    queue_measurement(cfg, 1, 60, 10);
    wait_quiet();
  endtask

  // A read of ID with a one-cycle core reset pulse placed delay core cycles
  // after the frame's last byte. The sweep runs past the reply deadline, so
  // one pulse lands in the cycle right after the core answers, when the
  // reset clears the read data behind the reply register.
  task automatic run_reset_under_reply();
    logic [7:0]  bytes [24];
    logic [7:0]  response [7];
    longint      start;
    int          valid_count;
    outcome_t    outcome;
    logic [31:0] sent;
    logic [31:0] data;
    int          refused_count;
    int          done_count;

    refused_count = 0;
    done_count    = 0;
    for (int delay = 0; delay <= 60; delay++) begin
      sent = next_random(rng_ring);
      ring_frame_bytes(8'd1, 8'h00, REG_ID, sent, bytes);
      ring_send(bytes, 7, start);
      repeat (delay + 1) step();
      rst_n = 1'b0;
      step();
      rst_n = 1'b1;
      ring_collect(start, response, valid_count);
      outcome = ring_outcome(response[1]);
      data    = {response[6], response[5], response[4], response[3]};
      if (valid_count != 7)
        fail($sformatf("read with the core reset %0d cycles after its frame: %0d bytes", delay, valid_count));
      else if (outcome == OUTCOME_DONE && data !== ID_VALUE)
        fail($sformatf("read with the core reset %0d cycles after its frame: done with %08h, ID is %08h", delay,
                       data, ID_VALUE));
      else if (outcome == OUTCOME_REFUSED && data !== sent)
        fail($sformatf("read with the core reset %0d cycles after its frame: refused with data %08h, sent %08h",
                       delay, data, sent));
      else if (delay == 0 && outcome != OUTCOME_REFUSED)
        fail($sformatf("read with the core reset at the end of its frame: %s, expected refused", outcome.name()));
      if (outcome == OUTCOME_DONE)
        done_count++;
      if (outcome == OUTCOME_REFUSED)
        refused_count++;
      repeat (12) @(negedge ring_clk);
    end
    $display("reads with a core reset after the frame: %0d refused, %0d done", refused_count, done_count);
    if (refused_count == 0 || done_count == 0)
      fail("the core reset sweep did not cross the reply of the read");
    check_reg(REG_ID);
  endtask

  // ------------------------------------------------------------------
  // ring_reset: ring_rst_n alone
  // ------------------------------------------------------------------

  // write frame to LAG_SHIFT with the ring reset asserted at byte position
  task automatic ring_reset_at(input int position, input logic [31:0] value);
    logic [7:0]  bytes [24];
    longint      start;
    logic [31:0] old_value;
    logic [31:0] data;

    old_value = staging_shadow[REG_LAG_SHIFT];
    ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, value, bytes);
    ring_checks_on = 1'b0;
    ring_quiet     = 1'b1;
    fork
      ring_send(bytes, 7, start);
      begin
        repeat (position + 1) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    while (ring_edge < start + 30)
      @(negedge ring_clk);
    ring_quiet = 1'b0;
    ring_checker_restart();
    read_reg(REG_LAG_SHIFT, data);
    if (position < 7 && data !== old_value)
      fail($sformatf("ring reset at byte %0d: LAG_SHIFT %08h, expected unchanged %08h", position, data,
                     old_value));
    else if (data !== old_value && data !== (value & 32'h1F))
      fail($sformatf("ring reset at edge %0d of an access: LAG_SHIFT %08h is neither old nor new", position,
                     data));
    staging_shadow[REG_LAG_SHIFT] = data;
  endtask

  // write whose byte 0 comes delay edges after the first edge with ring_rst_n high
  task automatic ring_write_after_reset(input int delay, input outcome_t wanted, input logic [31:0] value);
    logic [7:0]  bytes [24];
    logic [7:0]  response [7];
    longint      start;
    int          valid_count;
    logic [31:0] data;

    ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, value, bytes);
    ring_checks_on = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (delay) @(negedge ring_clk);
    ring_send(bytes, 7, start, 1'b1);
    ring_collect(start, response, valid_count);
    if (wanted == OUTCOME_DROPPED && valid_count != 0)
      fail($sformatf("frame %0d edges after the ring reset ended: %0d bytes came out, expected none", delay,
                     valid_count));
    if (wanted == OUTCOME_DONE && (valid_count != 7 || ring_outcome(response[1]) != OUTCOME_DONE))
      fail($sformatf("frame %0d edges after the ring reset ended: %0d bytes, control %02h, expected done",
                     delay, valid_count, response[1]));
    repeat (4) @(negedge ring_clk);
    ring_checker_restart();
    if (wanted == OUTCOME_DONE)
      staging_shadow[REG_LAG_SHIFT] = value & 32'h1F;
    check_reg(REG_LAG_SHIFT);
  endtask

  // A read whose reply is leaving the node when the ring reset comes: the
  // byte due at the edge after ring_rst_n is first sampled low still leaves,
  // and the output stops from the second edge after it.
  task automatic ring_reset_while_sending();
    logic [7:0] bytes [24];
    longint     start;
    longint     low_edge;

    ring_frame_bytes(8'd1, 8'h00, REG_ID, 32'h0, bytes);
    ring_checks_on = 1'b0;
    ring_send(bytes, 7, start);
    while (ring_edge < start + RING_LATENCY + 1)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    low_edge   = ring_edge + 1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (ring_edge < start + 32)
      @(negedge ring_clk);
    if (ring_out_valid_h[ring_index(low_edge + 1)] !== 1'b1)
      fail($sformatf("ring_out_valid low at edge %0d, the edge after the ring reset was first sampled low",
                     low_edge + 1));
    for (longint e = low_edge + 2; e <= start + 32; e++)
      if (ring_out_valid_h[ring_index(e)] !== 1'b0)
        fail($sformatf("ring_out_valid high at edge %0d, after the ring reset sampled at edge %0d", e,
                       low_edge));
    ring_checker_restart();
  endtask

  task automatic run_ring_reset();
    model_config_t cfg;
    int            shown;

    cfg = cfg_make(60, 16, 9, 13, 48, 3);
    cfg.cal_shot   = 1'b1;
    cfg.cal_target = -40'sd777;
    configure(cfg);
    queue_measurement(cfg, 5, 60, 10);
    wait_quiet();
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);

    // a measurement in flight across the resets, held at its result
    res_hold = 1'b1;
    shown    = results_shown;
    stream_gap_percent[0] = 60;
    stream_gap_percent[1] = 60;
    queue_measurement(cfg, 7, 60, 10);

    for (int position = 0; position < 7; position++)
      ring_reset_at(position, 32'(position + 17));
    for (int position = 7; position <= 13; position += 2)
      ring_reset_at(position, 32'(position + 3));

    ring_reset_while_sending();
    ring_write_after_reset(0, OUTCOME_DROPPED, 32'd21);
    ring_write_after_reset(1, OUTCOME_DROPPED, 32'd22);
    ring_write_after_reset(2, OUTCOME_DONE, 32'd23);

    wait_shown(shown + 1);
    res_hold = 1'b0;
    wait_quiet();
    stream_gap_percent[0] = 0;
    stream_gap_percent[1] = 0;

    // core state kept through the ring resets
    for (int a = int'(REG_CAP_LEN); a <= int'(REG_CONTROL); a++)
      check_reg(8'(a));
    check_all_sums();
    check_status(5'b00001);
  endtask

  // ------------------------------------------------------------------
  // both resets: a ring reset inside a core reset
  // ------------------------------------------------------------------

  // The ring reset ends while the core is still in reset, so the ring's
  // reset flag is still up when the core leaves reset. A beat waits on
  // each stream across the release and must not be taken.
  task automatic ring_reset_in_core_reset();
    beat_item_t item;

    wait (rst_n === 1'b0);
    step();
    step();
    item.data = random_beat(rng_test);
    item.ts   = 48'(next_random(rng_test));
    rx_items.push_back(item);
    ref_items.push_back(item);
    repeat (2) @(negedge ring_clk);
    ring_checks_on = 1'b0;
    ring_rst_n     = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checker_restart();
  endtask

  task automatic run_resets_overlapping();
    outcome_t wanted;

    for (int after = 1; after <= 10; after++) begin
      wanted = after == 1 ? OUTCOME_REFUSED : (after >= 8 ? OUTCOME_DONE : OUTCOME_ANY);
      fork
        access_after_core_reset(after, wanted, 32'(after + 20));
        ring_reset_in_core_reset();
      join
      stream_abort[0] = 1'b1;
      stream_abort[1] = 1'b1;
      step();
      step();
      stream_abort[0] = 1'b0;
      stream_abort[1] = 1'b0;
    end
    check_status(5'b00000);
  endtask

  // ------------------------------------------------------------------
  // core_reset_twice: a second core reset in the first one's handshake
  // ------------------------------------------------------------------

  // Waits for a falling ring_clk edge, at time ring_fall, that the next
  // falling clk edge follows by phase fifths of a core period, so that a
  // case meets the same order of edges wherever it runs.
  task automatic align_to_ring(input int phase, output real ring_fall);
    real offset;

    offset = -period_ns;
    while ($rtoi(5.0 * offset / period_ns) != phase) begin
      @(negedge ring_clk);
      ring_fall = $realtime;
      step();
      offset = $realtime - 0.001 - ring_fall;
    end
  endtask

  // Rising ring_clk edges after the one that follows ring_fall, up to the
  // first edge after core edge m + 2 of a release made at time released.
  // The edges are counted from the case's own start, because the
  // simulators round the two periods differently over a long run.
  function automatic longint edges_to_active(input real ring_fall, input real released);
    real active;

    active = released + 2.5 * period_ns - 0.001;
    return longint'($rtoi($floor((active - ring_fall - RING_PERIOD_NS / 2.0) / RING_PERIOD_NS))) + 1;
  endfunction

  // A core reset of first cycles, a second of length cycles from gap
  // cycles after the first ends, and a write to LAG_SHIFT whose frame ends
  // at the after-th ring edge following edge m + 2 of the second. LAG_SHIFT
  // is read after the reply and again after a second write, so an access
  // that is executed but refused, done without effect or executed late is
  // seen. A frame that ends at the first edge must be refused and one that
  // ends at the eighth or later must be done.
  task automatic core_reset_twice(input int phase, input int first, input int gap, input int length,
                                  input int after, input logic [31:0] value, output outcome_t outcome,
                                  output bit violated);
    localparam int QUIET_CYCLES = 32;
    logic [7:0]  bytes [24];
    logic [7:0]  response [7];
    longint      first_edge;
    longint      end_edge;
    longint      active_edge;
    longint      start;
    longint      resets [4];
    int          valid_count;
    real         ring_fall;
    real         released;
    logic [31:0] data;
    logic [31:0] later;
    string       name;

    ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, value, bytes);
    align_to_ring(phase, ring_fall);
    first_edge = ring_edge + 1;
    released   = $realtime + real'(QUIET_CYCLES + first + gap + length) * period_ns;
    end_edge   = first_edge + edges_to_active(ring_fall, released) + after - 1;
    violated   = 1'b0;
    fork
      begin
        wait_cycles(QUIET_CYCLES);
        resets[0] = cycle;
        rst_n     = 1'b0;
        wait_cycles(first);
        resets[1] = cycle;
        rst_n     = 1'b1;
        wait_cycles(gap);
        resets[2] = cycle;
        rst_n     = 1'b0;
        wait_cycles(length);
        resets[3] = cycle;
        rst_n     = 1'b1;
        repeat (3) @(posedge clk);
        active_edge = ring_edge;
      end
      begin
        @(negedge ring_clk);
        while (ring_edge + 1 < end_edge - 7)
          @(negedge ring_clk);
        ring_send(bytes, 7, start, 1'b1);
      end
    join

    name = {$sformatf("phase %0d, gap %0d, length %0d, after %0d", phase, gap, length, after),
            $sformatf(" (core resets from cycles %0d and %0d to %0d and %0d,", resets[0], resets[2], resets[1],
                      resets[3]),
            $sformatf(" edge m + 2 after ring edge %0d, frame end at ring edge %0d)", active_edge, end_edge)};
    if (start != end_edge - 7 || active_edge + after != end_edge)
      fail($sformatf("%s: the bench placed the frame from ring edge %0d", name, start));

    // reply and the register
    ring_collect(start, response, valid_count);
    outcome = ring_outcome(response[1]);
    if (valid_count != 7) begin
      fail($sformatf("%s: %0d bytes came back", name, valid_count));
      outcome  = OUTCOME_DROPPED;
      violated = 1'b1;
    end
    if (outcome == OUTCOME_DONE && after == 1) begin
      fail($sformatf("%s: done in the first ring cycle after the second reset", name));
      violated = 1'b1;
    end
    if (outcome == OUTCOME_REFUSED && after >= 8) begin
      fail($sformatf("%s: refused eight or more ring cycles after the second reset", name));
      violated = 1'b1;
    end
    if (outcome == OUTCOME_DONE)
      staging_shadow[REG_LAG_SHIFT] = value & 32'h1F;
    read_reg(REG_LAG_SHIFT, data);
    if (data !== staging_shadow[REG_LAG_SHIFT]) begin
      fail($sformatf("%s: %s, but LAG_SHIFT reads %08h, expected %08h", name, outcome.name(), data,
                     staging_shadow[REG_LAG_SHIFT]));
      violated = 1'b1;
    end

    // the write must not come back
    later = 32'(value[4:0] % 31 + 1);
    write_reg(REG_LAG_SHIFT, later);
    read_reg(REG_LAG_SHIFT, data);
    if (data !== later) begin
      fail($sformatf("%s: LAG_SHIFT reads %08h after a later write of %08h", name, data, later));
      violated = 1'b1;
    end
  endtask

  // Sweeps phase, gap in steps of gap_step, second reset length and frame
  // end with the first reset held for first cycles, and prints one line per
  // phase, gap and length and a summary line under name.
  task automatic core_reset_sweep(input string name, input int first, input int length_min, input int length_max,
                                  input int gap_max, input int gap_step, input int after_max);
    outcome_t outcome;
    bit       violated;
    int       cases;
    int       refused;
    int       done;
    int       violations;
    string    line;

    cases      = 0;
    refused    = 0;
    done       = 0;
    violations = 0;
    for (int phase = 0; phase < 5; phase++) begin
      for (int gap = 0; gap <= gap_max; gap += gap_step) begin
        for (int length = length_min; length <= length_max; length++) begin
          line = "";
          for (int after = 1; after <= after_max; after++) begin
            core_reset_twice(phase, first, gap, length, after, 32'(cases % 31 + 1), outcome, violated);
            cases++;
            if (outcome == OUTCOME_REFUSED)
              refused++;
            if (outcome == OUTCOME_DONE)
              done++;
            if (violated)
              violations++;
            line = {line, outcome == OUTCOME_DONE ? " D" : (outcome == OUTCOME_REFUSED ? " R" : " -"),
                    violated ? "!" : " "};
          end
          $display("phase %0d gap %2d length %2d:%s", phase, gap, length, line);
        end
      end
    end
    $display("%s: %0d cases, %0d refused, %0d done, %0d violations", name, cases, refused, done, violations);
  endtask

  task automatic run_core_reset_twice();
    core_reset_sweep("core_reset_twice", 20, 1, 12, 40, 1, 9);
  endtask

  // The same with every core reset held for two ring_clk periods or more,
  // the rule that the integration notes give for releases 1.0 to 1.2.
  // Every second gap is run, to keep the run short.
  task automatic run_core_reset_rule();
    core_reset_sweep("core_reset_rule, first reset 13 cycles", 13, 13, 16, 50, 2, 9);
    core_reset_sweep("core_reset_rule, first reset 40 cycles", 40, 13, 16, 50, 2, 9);
  endtask

  // ------------------------------------------------------------------
  // ring_reset_twice: a second ring reset in the first one's handshake
  // ------------------------------------------------------------------

  // A ring reset of four cycles, a second of length cycles from gap edges
  // after the first ends, and a write to LAG_SHIFT whose frame ends at the
  // after-th ring edge following edge m + 1 of the second, the node's first
  // active edge. With early at 0 or more, an earlier write to LAG_SHIFT
  // ends early edges before the first reset is sampled low, so that its
  // handshake is in flight when the resets come.
  //
  // A frame that starts before edge m + 2 is dropped whole, and a later one
  // is taken and carries exactly one flag. None of the refusals of the
  // access rules applies to a frame taken 16 or more edges after the
  // earlier write's, with the core out of reset and no commit pending, so
  // that frame must be done. The earlier write takes effect once or not at
  // all and never after a later write.
  task automatic ring_reset_twice(input int phase, input int early, input int gap, input int length,
                                  input int after, output outcome_t outcome, output bit violated,
                                  output bit early_seen);
    localparam int FIRST_CYCLES = 4;
    logic [7:0]  early_bytes [24];
    logic [7:0]  bytes [24];
    logic [7:0]  response [7];
    longint      early_start;
    longint      start;
    longint      first_low;
    longint      first_high;
    longint      second_low;
    longint      second_high;
    longint      end_edge;
    longint      window_end;
    int          valid_count;
    bit          taken;
    bit          must_do;
    bit          reset_wanted;
    real         ring_fall;
    outcome_t    access_outcome;
    logic [31:0] old_value;
    logic [31:0] early_value;
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] data;
    string       name;

    old_value   = staging_shadow[REG_LAG_SHIFT];
    early_value = (old_value + 32'd7) % 32'd32;
    value       = (old_value + 32'd14) % 32'd32;
    later       = (old_value + 32'd21) % 32'd32;
    ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, early_value, early_bytes);
    ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, value, bytes);
    violated   = 1'b0;
    early_seen = 1'b0;
    ring_checks_on = 1'b0;
    align_to_ring(phase, ring_fall);

    // edges of the earlier write, the two resets and the write
    early_start = -1;
    if (early >= 0) begin
      ring_send(early_bytes, 7, early_start, 1'b1);
      first_low = early_start + 7 + early;
    end
    else begin
      first_low = ring_edge + 1;
    end
    first_high  = first_low + FIRST_CYCLES;
    second_low  = first_high + gap;
    second_high = second_low + length;
    end_edge    = second_high + 1 + after;
    fork
      begin
        while (ring_edge + 1 < first_low)
          @(negedge ring_clk);
        ring_rst_n = 1'b0;
        while (ring_edge + 1 < first_high)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
        while (ring_edge + 1 < second_low)
          @(negedge ring_clk);
        ring_rst_n = 1'b0;
        while (ring_edge + 1 < second_high)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        while (ring_edge + 1 < end_edge - 7)
          @(negedge ring_clk);
        ring_send(bytes, 7, start, 1'b1);
      end
    join

    name = {$sformatf("phase %0d, early %0d, gap %0d, length %0d, after %0d", phase, early, gap, length, after),
            $sformatf(" (ring resets sampled low from edges %0d and %0d to %0d and %0d, write from edge %0d,",
                      first_low, second_low, first_high - 1, second_high - 1, end_edge - 7),
            $sformatf(" earlier write from edge %0d)", early_start)};
    ring_collect(start, response, valid_count);
    while (ring_edge < start + RING_LATENCY + 8)
      @(negedge ring_clk);
    if (start != end_edge - 7)
      fail($sformatf("%s: the bench placed the frame from ring edge %0d", name, start));
    for (longint e = first_low - 1; e <= second_high; e++) begin
      reset_wanted = (e >= first_low && e < first_high) || (e >= second_low && e < second_high);
      if (ring_rst_h[ring_index(e)] !== !reset_wanted)
        fail($sformatf("%s: the bench drove ring_rst_n %b at ring edge %0d", name, ring_rst_h[ring_index(e)], e));
    end

    // The earlier write's frame is lost with the first reset, so nothing
    // but the write's own reply may leave the node.
    taken      = start >= second_high + 2;
    must_do    = taken && (early_start < 0 || start >= early_start + 16);
    window_end = start + RING_LATENCY + 8;
    for (longint e = early_start >= 0 ? early_start : first_low; e <= window_end; e++) begin
      if (ring_out_valid_h[ring_index(e)] !== 1'b0
          && !(taken && e >= start + RING_LATENCY && e < start + RING_LATENCY + 7)) begin
        fail($sformatf("%s: ring output %b (byte %02h) at edge %0d outside the write's reply", name,
                       ring_out_valid_h[ring_index(e)], ring_out_data_h[ring_index(e)], e));
        violated = 1'b1;
      end
    end
    outcome = OUTCOME_DROPPED;
    if (taken) begin
      outcome = ring_outcome(response[1]);
      if (valid_count != 7 || outcome == OUTCOME_ANY || response[0] !== 8'd0 || response[1][5:0] !== 6'h01
          || response[2] !== REG_LAG_SHIFT || {response[6], response[5], response[4], response[3]} !== value) begin
        fail($sformatf("%s: taken frame came back as %0d bytes %02h %02h %02h %02h%02h%02h%02h", name, valid_count,
                       response[0], response[1], response[2], response[6], response[5], response[4], response[3]));
        violated = 1'b1;
      end
      if (must_do && outcome != OUTCOME_DONE) begin
        fail($sformatf("%s: %s, but no case of refusal applies", name, outcome.name()));
        violated = 1'b1;
      end
    end

    // the register after the reply and after a later write
    repeat (2) @(negedge ring_clk);
    ring_checker_restart();
    ring_access(1'b0, REG_LAG_SHIFT, next_random(rng_ring), 8'h00, access_outcome, data);
    if (access_outcome != OUTCOME_DONE) begin
      fail($sformatf("%s: read of LAG_SHIFT after the reply %s", name, access_outcome.name()));
      violated = 1'b1;
    end
    else if (outcome == OUTCOME_DONE && data !== value) begin
      fail($sformatf("%s: done, but LAG_SHIFT reads %08h, expected %08h", name, data, value));
      violated = 1'b1;
    end
    else if (outcome != OUTCOME_DONE && data !== old_value && !(early_start >= 0 && data === early_value)) begin
      fail($sformatf("%s: %s, but LAG_SHIFT reads %08h, expected %08h%s", name, outcome.name(), data, old_value,
                     early_start >= 0 ? $sformatf(" or the earlier write's %08h", early_value) : ""));
      violated = 1'b1;
    end
    early_seen = early_start >= 0 && outcome != OUTCOME_DONE && data === early_value;
    ring_access(1'b1, REG_LAG_SHIFT, later, 8'h00, access_outcome, data);
    if (access_outcome != OUTCOME_DONE) begin
      fail($sformatf("%s: later write of LAG_SHIFT %s", name, access_outcome.name()));
      violated = 1'b1;
    end
    ring_access(1'b0, REG_LAG_SHIFT, next_random(rng_ring), 8'h00, access_outcome, data);
    if (access_outcome != OUTCOME_DONE || data !== later) begin
      fail($sformatf("%s: read %s, LAG_SHIFT reads %08h after a later write of %08h", name,
                     access_outcome.name(), data, later));
      violated = 1'b1;
    end
    staging_shadow[REG_LAG_SHIFT] = later;
  endtask

  // Sweeps phase, the earlier write, gap, second reset length and frame
  // end, and prints one line per phase, earlier write, gap and length.
  task automatic run_ring_reset_twice();
    int       early_choices [5];
    outcome_t outcome;
    bit       violated;
    bit       early_seen;
    int       cases;
    int       dropped;
    int       refused;
    int       done;
    int       violations;
    int       early_cases [5];
    int       early_count [5];
    string    line;

    early_choices = '{-1, 0, 1, 2, 3};
    cases         = 0;
    dropped       = 0;
    refused       = 0;
    done          = 0;
    violations    = 0;
    foreach (early_choices[k]) begin
      early_cases[k] = 0;
      early_count[k] = 0;
    end
    for (int phase = 0; phase < 5; phase++) begin
      foreach (early_choices[k]) begin
        for (int gap = 1; gap <= 10; gap++) begin
          for (int length = 1; length <= 4; length++) begin
            line = "";
            for (int after = 1; after <= 14; after++) begin
              ring_reset_twice(phase, early_choices[k], gap, length, after, outcome, violated, early_seen);
              cases++;
              if (outcome == OUTCOME_DROPPED)
                dropped++;
              if (outcome == OUTCOME_REFUSED)
                refused++;
              if (outcome == OUTCOME_DONE)
                done++;
              if (violated)
                violations++;
              if (outcome != OUTCOME_DONE)
                early_cases[k]++;
              if (early_seen)
                early_count[k]++;
              line = {line, outcome == OUTCOME_DONE ? " D" : (outcome == OUTCOME_REFUSED ? " R" : " -"),
                      violated ? "!" : " "};
            end
            $display("phase %0d early %2d gap %2d length %0d:%s", phase, early_choices[k], gap, length, line);
          end
        end
      end
    end
    $display("ring_reset_twice: %0d cases, %0d dropped, %0d refused, %0d done, %0d violations", cases, dropped,
             refused, done, violations);

    // Only a case whose write is not done shows the earlier write.
    for (int k = 1; k < $size(early_choices); k++)
      $display("ring_reset_twice: earlier write %0d edges before the first reset in effect in %0d of %0d cases",
               early_choices[k], early_count[k], early_cases[k]);
    check_status(5'b00000);
  endtask

  // ------------------------------------------------------------------
  // commit: two commits during one measurement
  // ------------------------------------------------------------------

  task automatic write_staging(input model_config_t cfg);
    logic [31:0] word;

    for (int a = 4; a <= 15; a++) begin
      word = config_word(cfg, a);
      if (word !== staging_shadow[a])
        write_reg(8'(a), word);
    end
  endtask

  task automatic check_staging();
    for (int a = int'(REG_CAP_LEN); a <= int'(REG_CONTROL); a++)
      check_reg(8'(a));
  endtask

  task automatic run_commit();
    model_config_t first;
    model_config_t second;
    model_config_t third;
    int            shown;
    logic [47:0]   rx_stamp;
    logic [47:0]   ref_stamp;

    first = cfg_make(20, 8, 6, 9, 32, 2);
    configure(first);
    check_status(5'b00001);

    // result held: commit, then staging writes and a second commit refused
    res_hold = 1'b1;
    shown    = results_shown;
    queue_measurement(first, 3, 60, 10);
    wait_shown(shown + 1);
    check_status(5'b01101);
    second = cfg_make(24, 9, 7, 11, 32, 3);
    second.cable_delay = 54'sd100;
    write_staging(second);
    write_reg(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    check_status(5'b01111);
    write_reg(REG_LAG_SHIFT, 32'd7);
    write_reg(REG_CABLE_LO, 32'd5);
    write_reg(REG_CONTROL, 32'd1);
    write_reg(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    write_reg(REG_COMMAND, (32'h1 << COMMAND_COMMIT) | (32'h1 << COMMAND_SNAPSHOT));
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_reg(REG_LAST_RESULT);
    check_reg(REG_LAST_RESULT + 1);
    check_staging();
    res_hold = 1'b0;
    wait_quiet();
    check_status(5'b00001);
    queue_measurement(second, 4, 60, 10);
    wait_quiet();

    // frame half accepted: the commit waits for the measurement
    res_hold = 1'b0;
    make_reference(4 * int'(second.ref_len), 60, 5);
    make_capture(4 * int'(second.cap_len), int'(second.lag_first) + 2, 90, 10);
    next_timestamps(rx_stamp, ref_stamp);
    queue_reference(int'(second.ref_len), ref_stamp);
    queue_capture_part(0, 10, rx_stamp);
    while (rx_items.size() > 0 || ref_items.size() > 0 || rx_valid || ref_valid)
      step();
    check_status(5'b00101);
    third = cfg_make(30, 12, 1, 5, 40, 1);
    third.gain = 32'sh2000_0000;
    write_staging(third);
    write_reg(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    check_status(5'b00111);
    write_reg(REG_LAG_FIRST, 32'd3);
    write_reg(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    queue_capture_part(10, int'(second.cap_len) - 10, rx_stamp);
    wait_quiet();
    check_status(5'b00001);
    check_staging();
    queue_measurement(third, 3, 60, 10);
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // calib: regression sums through the snapshot
  // ------------------------------------------------------------------

  // A snapshot taken while shots complete must equal the sums after some
  // whole number of shots in the window of the command.
  task automatic check_snapshot_in_motion();
    int          low;
    int          high;
    int          shown_low;
    int          shown_high;
    int          match;
    logic [31:0] words [32];
    logic [63:0] last;
    bit          same;

    low       = shots_presented_index;
    shown_low = presented_history.size() - 1;
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    high       = sums_history.size() - 1;
    shown_high = presented_history.size() - 1;
    for (int a = int'(REG_SUM_N); a <= int'(REG_LAST_RESULT) + 1; a++)
      read_reg(8'(a), words[a]);

    match = -1;
    for (int k = low; k <= high && match < 0; k++) begin
      sums.snap_n   = sums_history[k].n;
      sums.snap_sx  = sums_history[k].sx;
      sums.snap_sy  = sums_history[k].sy;
      sums.snap_sxx = sums_history[k].sxx;
      sums.snap_sxy = sums_history[k].sxy;
      same = 1'b1;
      for (int a = int'(REG_SUM_N); a <= 8'h1D; a++)
        if (words[a] !== sums.read_word(8'(a)))
          same = 1'b0;
      if (same)
        match = k;
    end
    if (match < 0)
      fail($sformatf("snapshot SUM_N %0d is no consistent set of the sums after shots %0d to %0d", words[16],
                     low, high));
    $display("snapshot in motion matched the sums of state %0d (window %0d to %0d)", match, low, high);

    last  = {words[int'(REG_LAST_RESULT) + 1], words[int'(REG_LAST_RESULT)]};
    match = -1;
    for (int j = shown_low < 0 ? 0 : shown_low; j <= shown_high; j++)
      if (presented_history[j] === last)
        match = j;
    if (match < 0)
      fail($sformatf("snapshot LAST_RESULT %016h was not the last result around the command", last));
    else
      last_result_snap = last;
  endtask

  task automatic run_calib();
    model_config_t cfg;
    model_config_t wide_cfg;
    int            first;

    cfg = cfg_make(16, 8, 2, 7, 32, 3);
    cfg.cal_shot    = 1'b1;
    cfg.cal_target  = 40'sd12345;
    cfg.cable_delay = 54'sd40;
    configure(cfg);
    for (int shot = 0; shot < 3; shot++)
      queue_measurement(cfg, shot + 1, 60, 10);
    wait_quiet();
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_all_sums();

    // negative target, then snapshot and clear in one write
    cfg.cal_target = -40'sd98_765_432;
    configure(cfg);
    queue_measurement(cfg, 2, 60, 10);
    queue_measurement_at(cfg, 5, 60, 10, 48'hFFFF_FFFF_FF00, 48'd100);
    wait_quiet();
    write_reg(REG_COMMAND, (32'h1 << COMMAND_SNAPSHOT) | (32'h1 << COMMAND_CLEAR));
    check_all_sums();
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_all_sums();

    // no shot, then shots again
    cfg.cal_shot = 1'b0;
    configure(cfg);
    queue_measurement(cfg, 3, 60, 10);
    wait_quiet();
    cfg.cal_shot   = 1'b1;
    cfg.cal_target = 40'sh7F_FFFF_FFFF;
    configure(cfg);
    queue_measurement(cfg, 4, 60, 10);
    queue_measurement(cfg, 6, 60, 10);
    wait_quiet();
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_all_sums();

    // snapshots while shots keep coming
    wide_cfg = cfg_make(capture_beats_needed(3, 37, 256), 64, 3, 37, 256, 5);
    wide_cfg.cal_shot   = 1'b1;
    wide_cfg.cal_target = 40'sd4242;
    wide_cfg.gain       = 32'sh3F00_0000;
    configure(wide_cfg);
    first = results_taken;
    for (int shot = 0; shot < 8; shot++)
      queue_measurement(wide_cfg, shot * 4, 60, 10);
    wait_results(first + 1);
    check_snapshot_in_motion();
    check_snapshot_in_motion();
    wait_quiet();
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_all_sums();

    // clear alone leaves the copies until the next snapshot
    write_reg(REG_COMMAND, 32'h1 << COMMAND_CLEAR);
    check_reg(REG_SUM_N);
    check_reg(REG_SUM_XX);
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_all_sums();
  endtask

  // ------------------------------------------------------------------
  // backpressure: result held, streams in lockstep
  // ------------------------------------------------------------------

  task automatic run_backpressure();
    model_config_t cfg;
    int            shown;
    int            first;

    cfg = cfg_make(16, 16, 2, 9, 32, 3);
    configure(cfg);
    lockstep_check = 1'b1;
    res_hold       = 1'b1;
    shown          = results_shown;
    first          = results_taken;
    for (int m = 0; m < 3; m++)
      queue_measurement(cfg, m + 2, 60, 10);
    wait_shown(shown + 1);
    repeat (600) begin
      step();
      if (rx_ready !== 1'b0 || ref_ready !== 1'b0)
        fail("a stream is open while a result waits");
      if (res_valid !== 1'b1)
        fail("res_valid fell while res_ready was low");
    end
    check_status(5'b01101);
    res_hold = 1'b0;
    wait_results(first + 1);

    // short random backpressure on the remaining results
    res_ready_percent = 20;
    wait_quiet();
    lockstep_check = 1'b0;

    // gaps on both streams, long and short holds
    stream_gap_percent[0] = 50;
    stream_gap_percent[1] = 20;
    res_ready_percent     = 5;
    for (int m = 0; m < 3; m++)
      queue_measurement(cfg, m, 60, 10);
    wait_quiet();
    stream_gap_percent[0] = 0;
    stream_gap_percent[1] = 0;
    res_ready_percent     = 100;
    check_status(5'b00001);
  endtask

  // ------------------------------------------------------------------
  // ring: registers, forwarding and framing
  // ------------------------------------------------------------------

  task automatic run_ring();
    logic [7:0]  bytes [24];
    logic [7:0]  response [7];
    logic [7:0]  response2 [7];
    longint      start;
    longint      start2;
    longint      start3;
    int          valid_count;
    outcome_t    outcome;
    logic [31:0] data;
    logic [7:0]  unmapped [10];
    logic [7:0]  read_only [8];
    int          lengths [5];
    logic [7:0]  hops [5];
    logic [7:0]  control;

    // reset values
    for (int a = 0; a < 32; a++)
      check_reg(8'(a));

    // every staging register, random and all ones
    for (int a = int'(REG_CAP_LEN); a <= int'(REG_CONTROL); a++) begin
      write_reg(8'(a), next_random(rng_test));
      check_reg(8'(a));
      write_reg(8'(a), 32'hFFFF_FFFF);
      check_reg(8'(a));
      write_reg(8'(a), 32'h5A5A_A5A5);
      check_reg(8'(a));
    end
    write_reg(REG_COMMAND, 32'h0);
    check_reg(REG_COMMAND);

    // addresses outside the map
    unmapped = '{8'h03, 8'h20, 8'h21, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFE, 8'hFF};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], next_random(rng_test), OUTCOME_DONE);
      check_reg(unmapped[i]);
    end

    // read-only registers keep their value, and the write is not refused
    read_only = '{REG_ID, REG_STATUS, REG_SUM_N, 8'h13, 8'h17, 8'h1D, REG_LAST_RESULT, REG_LAST_RESULT + 8'd1};
    foreach (read_only[i]) begin
      write_reg(read_only[i], next_random(rng_test), OUTCOME_DONE);
      check_reg(read_only[i]);
    end

    // control bits 5..1 pass an executed frame unchanged
    ring_access(1'b0, REG_ID, 32'h0, 8'h3E, outcome, data);
    if (outcome != OUTCOME_DONE || data !== ID_VALUE)
      fail($sformatf("read with control bits set: %s, %08h", outcome.name(), data));
    ring_access(1'b1, REG_LAG_SHIFT, 32'h13, 8'h2A, outcome, data);
    if (outcome != OUTCOME_DONE)
      fail("write with control bits set was not done");
    staging_shadow[REG_LAG_SHIFT] = 32'h13;
    check_reg(REG_LAG_SHIFT);

    // other hop counts pass with the count less one, and are not executed
    hops = '{8'd0, 8'd2, 8'd3, 8'd128, 8'd255};
    foreach (hops[i]) begin
      control = 8'(next_random(rng_test)) | 8'h01;
      data    = next_random(rng_test);
      ring_frame_bytes(hops[i], control, REG_CAP_LEN, data, bytes);
      ring_send(bytes, 7, start);
      ring_collect(start, response, valid_count);
      if (valid_count != 7)
        fail($sformatf("forwarded frame with hop count %0d: %0d bytes", bytes[0], valid_count));
    end
    check_reg(REG_CAP_LEN);

    // three forwarded frames one idle cycle apart
    ring_frame_bytes(8'd2, 8'hC1, REG_CAP_LEN, 32'h0102_0304, bytes);
    ring_send(bytes, 7, start);
    ring_frame_bytes(8'd0, 8'h40, REG_GAIN, 32'hA0B0_C0D0, bytes);
    ring_send(bytes, 7, start2);
    ring_frame_bytes(8'd5, 8'h80, 8'h99, 32'hFFFF_0000, bytes);
    ring_send(bytes, 7, start3);
    ring_collect(start3, response, valid_count);

    // frames that are not 7 bytes long are dropped whole
    lengths = '{6, 8, 1, 13, 5};
    foreach (lengths[i]) begin
      ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, 32'h0000_0007, bytes);
      ring_send(bytes, lengths[i], start);
      ring_expect_nothing(start, lengths[i]);
      check_reg(REG_LAG_SHIFT);
    end

    // Two accesses one idle cycle apart may find the handshake busy or
    // idle; the flags must say which. Sixteen cycles apart it is idle.
    for (int spacing = 8; spacing <= 16; spacing += 8) begin
      ring_frame_bytes(8'd1, 8'h00, REG_ID, 32'h0, bytes);
      ring_send(bytes, 7, start);
      ring_frame_bytes(8'd1, 8'h01, REG_LAG_SHIFT, 32'(spacing + 1), bytes);
      while (ring_edge < start + spacing - 1)
        @(negedge ring_clk);
      ring_send(bytes, 7, start2, 1'b1);
      ring_collect(start, response, valid_count);
      if (ring_outcome(response[1]) != OUTCOME_DONE
          || {response[6], response[5], response[4], response[3]} !== ID_VALUE)
        fail($sformatf("first of two close accesses: control %02h", response[1]));
      ring_collect(start2, response2, valid_count);
      outcome = ring_outcome(response2[1]);
      $display("access %0d edges behind another: %s", start2 - start, outcome.name());
      if (spacing == 16 && outcome != OUTCOME_DONE)
        fail($sformatf("access 16 edges behind another: control %02h, expected done", response2[1]));
      if (outcome == OUTCOME_DONE)
        staging_shadow[REG_LAG_SHIFT] = 32'(spacing + 1);
      check_reg(REG_LAG_SHIFT);
    end
    check_reg(REG_ID);
  endtask

  // ------------------------------------------------------------------
  // lanes: lag counts and offsets around the lane groups
  // ------------------------------------------------------------------

  task automatic run_lane_case(input int lag_first, input int lag_count, input int sample_count);
    model_config_t cfg;

    cfg = cfg_make(capture_beats_needed(lag_first, lag_count, sample_count), sample_count / 4, lag_first,
                   lag_count, sample_count, 5);
    configure(cfg);
    queue_measurement(cfg, random_range(0, lag_count - 1), 60, 12);
    wait_quiet();
  endtask

  // The capture holds the reference turned by a quarter turn, so with no
  // shift the peak lag carries the whole sum in I or in Q near full scale,
  // where a small error in one product moves the level. An amplitude of 72
  // keeps a 2,048-sample lag below saturation.
  task automatic run_product_case(input model_config_t cfg, input int offset, input int turn);
    int          i_value;
    int          q_value;
    int          index;
    logic [47:0] rx_stamp;
    logic [47:0] ref_stamp;

    for (int n = 0; n < 2048; n++) begin
      i_value        = random_range(-72, 72);
      q_value        = random_range(-72, 72);
      ref_samples[n] = n < 4 * int'(cfg.ref_len) ? make_sample(i_value, q_value) : 16'h0;
    end
    for (int m = 0; m < 4096; m++) begin
      i_value = random_range(-128, 127);
      q_value = random_range(-128, 127);
      index   = m - int'(cfg.lag_first) - offset;
      if (index >= 0 && index < int'(cfg.sample_count)) begin
        case (turn)
          0: begin
            i_value = sample_i_of(ref_samples[index]);
            q_value = sample_q_of(ref_samples[index]);
          end
          1: begin
            i_value = -sample_q_of(ref_samples[index]);
            q_value = sample_i_of(ref_samples[index]);
          end
          2: begin
            i_value = -sample_i_of(ref_samples[index]);
            q_value = -sample_q_of(ref_samples[index]);
          end
          default: begin
            i_value = sample_q_of(ref_samples[index]);
            q_value = -sample_i_of(ref_samples[index]);
          end
        endcase
      end
      cap_samples[m] = m < 4 * int'(cfg.cap_len) ? make_sample(i_value, q_value) : 16'h0;
    end
    next_timestamps(rx_stamp, ref_stamp);
    queue_frames(cfg, rx_stamp, ref_stamp);
    wait_quiet();
    if (model_lag_sat || model_peak != offset)
      fail($sformatf("product case, lag %0d, turn %0d: model peak %0d, LAG_SAT %0d", offset, turn, model_peak,
                     model_lag_sat));
  endtask

  task automatic run_lanes();
    model_config_t cfg;

    // every lane at the peak, in all four quarter turns
    cfg = cfg_make(capture_beats_needed(3, 2 * LANES + 1, 2048), 512, 3, 2 * LANES + 1, 2048, 0);
    configure(cfg);
    for (int turn = 0; turn < 4; turn++)
      for (int offset = 0; offset <= LANES; offset++)
        run_product_case(cfg, offset, turn);

    stream_gap_percent[0] = 10;
    stream_gap_percent[1] = 10;
    res_ready_percent     = 70;
    for (int offset = 0; offset < 4; offset++)
      run_lane_case(offset, 1, 32);
    if (LANES > 1)
      run_lane_case(1, LANES - 1, 32);
    run_lane_case(2, LANES, 40);
    run_lane_case(3, LANES + 1, 48);
    run_lane_case(0, 2 * LANES + 1, 32);
    run_lane_case(5, 3 * LANES - 1, 64);
    run_lane_case(1, 512, 32);
    run_lane_case(2, LANES + 1, 2048);
    stream_gap_percent[0] = 0;
    stream_gap_percent[1] = 0;
    res_ready_percent     = 100;
  endtask

  // ------------------------------------------------------------------
  // cal_full: the shot count at 65,535 and the shots after it
  // ------------------------------------------------------------------

  task automatic check_sum_words(input logic [31:0] held [32], input string when);
    logic [31:0] data;

    for (int a = int'(REG_SUM_N); a <= 8'h1D; a++) begin
      read_reg(8'(a), data);
      if (data !== held[a])
        fail($sformatf("%s: register %02h reads %08h, the copy before held %08h", when, a, data, held[a]));
    end
  endtask

  task automatic check_shot_flags(input bit added, input string when);
    if (last_presented[FLAG_CAL_ADDED] !== added || last_presented[FLAG_CAL_FULL] !== !added)
      fail($sformatf("%s: result %s, expected CAL_ADDED %0d and CAL_FULL %0d", when, describe(last_presented),
                     added, !added));
  endtask

  // The shortest shot the checks allow (32 samples, one lag, 8-beat
  // frames) with the timestamps about 2^47 apart and the most negative
  // target, so the sums also reach their widths. Every shot runs the
  // whole design; +shots=N shortens the count for a trial only, and
  // then the run fails, since CAL_FULL is never reached.
  task automatic run_cal_full();
    model_config_t cfg;
    logic [47:0]   ref_stamp;
    logic [31:0]   held [32];
    int            shots;
    longint        start_cycle;

    if (!$value$plusargs("shots=%d", shots))
      shots = 65535;
    cfg = cfg_make(8, 8, 0, 1, 32, 0);
    cfg.cal_shot   = 1'b1;
    cfg.cal_target = 40'sh80_0000_0000;
    configure(cfg);
    make_reference(32, 70, 0);
    make_capture(32, 0, 90, 0);

    start_cycle = cycle;
    ref_stamp   = 48'h0000_0000_1000;
    for (int shot = 1; shot <= shots; shot++) begin
      ref_stamp = ref_stamp + 48'd3;
      queue_frames(cfg, ref_stamp + 48'h7FFF_FFFF_F000, ref_stamp);
      while (rx_items.size() > 2 * int'(cfg.cap_len))
        step();
      if (shot % 8192 == 0)
        $display("shot %0d queued at cycle %0d", shot, cycle);
    end
    wait_quiet();
    $display("FIGURE cal_full_shot_cycles %0d", (cycle - start_cycle) / shots);
    check_shot_flags(1'b1, "last shot below the full count");
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_all_sums();
    for (int a = int'(REG_SUM_N); a <= 8'h1D; a++)
      read_reg(8'(a), held[a]);
    $display("SUM_N %0d, SUM_X %08h_%08h_%08h, SUM_XX top %08h after %0d shots", held[16], held[19], held[18],
             held[17], held[25], shots);
    if (held[16] != 32'd65535)
      fail($sformatf("SUM_N reads %0d after %0d shots, the full count 65,535 was not reached", held[16], shots));

    // the shot after the 65,535th and one more
    for (int extra = 1; extra <= 2; extra++) begin
      ref_stamp = ref_stamp + 48'd3;
      queue_frames(cfg, ref_stamp - 48'h8000_0000_0000, ref_stamp);
      wait_quiet();
      check_shot_flags(1'b0, $sformatf("shot %0d with the count full", 65535 + extra));
      write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
      check_sum_words(held, $sformatf("after shot %0d", 65535 + extra));
      check_all_sums();
    end
    check_status(5'b00001);

    // a clear lets the next shot count again
    write_reg(REG_COMMAND, 32'h1 << COMMAND_CLEAR);
    ref_stamp = ref_stamp + 48'd3;
    queue_frames(cfg, ref_stamp + 48'd5, ref_stamp);
    wait_quiet();
    check_shot_flags(1'b1, "first shot after the clear");
    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
    check_all_sums();
    check_reg(REG_SUM_N);
  endtask
