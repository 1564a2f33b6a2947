// ------------------------------------------------------------------
// interface_edges_tb.sv   edges of commits, takes and snapshots
// ------------------------------------------------------------------

`timescale 1ns/1ps

module interface_edges_tb;

  import tmu_pkg::*;

  localparam real PERIOD_NS      = 6.45;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS  = 13.701;
  localparam int  HISTORY        = 16384;
  localparam int  TIMEOUT        = 60_000;
  localparam int  OPEN_OFFER     = 1_000;
  localparam int  SNAPSHOT_WAIT  = 30;
  localparam int  ATTEMPTS       = 5;

  // ------------------------------------------------------------------
  // Configurations
  // ------------------------------------------------------------------

  typedef struct {
    int cap_len;
    int ref_len;
    int lag_count;
    int sample_count;
    int lag_shift;
    int shot;
  } set_t;

  // A and B differ only in the capture length, so the rx port shows which
  // set a measurement ran on.
  localparam set_t SET_A    = '{16, 8, 8, 32, 0, 0};
  localparam set_t SET_B    = '{12, 8, 8, 32, 0, 0};
  localparam set_t SET_BAD  = '{0, 8, 8, 32, 0, 0};
  localparam set_t SET_SHOT = '{16, 8, 8, 32, 0, 1};

  // ------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------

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

  // A ring read of STATUS returns the word of an edge that the ports do
  // not show, so the register file's STATUS word is probed at every edge.
  // The live shot count is probed to date the sum update of a shot.
  wire [4:0]  status_probe     = dut.u_regs.status[4:0];
  wire [15:0] live_count_probe = dut.u_calib.sum_n;

  // ------------------------------------------------------------------
  // Verdicts
  // ------------------------------------------------------------------

  longint edge_count = 0;
  int     errors = 0;
  int     check_pass [string];
  int     check_fail [string];

  string required [] = '{
    "s1_result_held", "s1_result_low_after_take", "s1_ready_without_valid",
    "s2_closed_unconfigured", "s2_closed_frame_complete", "s2_ready_after_take", "s2_ready_after_check",
    "s61_busy_set", "s61_busy_clear", "s61_busy_error_result",
    "s61_commit_idle", "s61_first_beat_E", "s61_first_beat_E1", "s61_first_beat_E2", "s61_first_beat_after_E2",
    "s61_commit_result_waiting", "s61_commit_T1", "s61_commit_unconfigured", "s61_commit_T2",
    "s61_commit_T2_beat", "s61_commit_check_edge", "s61_commit_check_edge_beat", "s61_error_result",
    "s8_snapshot_sum_update", "s8_snapshot_result_word", "s10_overhead", "s10_workload_overhead"
  };

  function automatic void fail(input string message);
    $error("[%0.1f ns, edge %0d] %s", $realtime, edge_count, message);
    errors++;
  endfunction

  function automatic void verdict(input string check, input bit ok, input string message);
    if (!check_pass.exists(check)) begin
      check_pass[check] = 0;
      check_fail[check] = 0;
    end
    if (ok) begin
      check_pass[check]++;
    end
    else begin
      check_fail[check]++;
      fail($sformatf("%s: %s", check, message));
    end
  endfunction

  function automatic string padded(input string name);
    string text;

    text = name;
    while (text.len() < 28)
      text = {text, " "};
    return text;
  endfunction

  function automatic void report();
    int missed;

    missed = 0;
    foreach (required[i])
      if (!check_pass.exists(required[i])) begin
        $display("interface_edges: %s NOT REACHED", padded(required[i]));
        missed++;
      end
    foreach (check_pass[name])
      $display("interface_edges: %s %s (%0d passed, %0d failed)", padded(name), check_fail[name] == 0 ? "PASS" : "FAIL",
               check_pass[name], check_fail[name]);
    if (errors == 0 && missed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d checks not reached)", errors, missed);
  endfunction

  task automatic abandon(input string message);
    fail($sformatf("%s; the run stops here", message));
    report();
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Edge history
  // ------------------------------------------------------------------

  // Edge n is the n-th rising edge of clk. Ports are kept as sampled at
  // edge n, STATUS bits as their value after edge n.
  typedef enum int {RX_READY, REF_READY, RES_VALID, CONFIGURED, PENDING, BUSY, WAITING, CFG_ERROR} signal_t;

  logic        rx_valid_at     [HISTORY];
  logic        rx_ready_at     [HISTORY];
  logic        ref_valid_at    [HISTORY];
  logic        ref_ready_at    [HISTORY];
  logic        res_valid_at    [HISTORY];
  logic [4:0]  status_at       [HISTORY];
  logic [15:0] live_count_at   [HISTORY];

  function automatic int slot(input longint n);
    return int'((n % HISTORY + HISTORY) % HISTORY);
  endfunction

  function automatic logic level(input signal_t which, input longint n);
    case (which)
      RX_READY   : return rx_ready_at[slot(n)];
      REF_READY  : return ref_ready_at[slot(n)];
      RES_VALID  : return res_valid_at[slot(n)];
      CONFIGURED : return status_at[slot(n + 1)][STATUS_CONFIGURED];
      PENDING    : return status_at[slot(n + 1)][STATUS_PENDING];
      BUSY       : return status_at[slot(n + 1)][STATUS_BUSY];
      WAITING    : return status_at[slot(n + 1)][STATUS_RESULT];
      default    : return status_at[slot(n + 1)][STATUS_CFG_ERROR];
    endcase
  endfunction

  function automatic string signal_name(input signal_t which);
    case (which)
      RX_READY   : return "rx_ready";
      REF_READY  : return "ref_ready";
      RES_VALID  : return "res_valid";
      CONFIGURED : return "STATUS configured";
      PENDING    : return "STATUS commit pending";
      BUSY       : return "STATUS busy";
      WAITING    : return "STATUS result waiting";
      default    : return "STATUS configuration error";
    endcase
  endfunction

  function automatic string edge_name(input string base_name, input longint offset);
    if (offset == 0)
      return base_name;
    return $sformatf("%s%s%0d", base_name, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic string trace(input signal_t which, input longint base, input string base_name,
                                  input int first, input int last);
    string text;

    text = "";
    for (int k = first; k <= last; k++)
      text = {text, level(which, base + k) === 1'b1 ? "1" : level(which, base + k) === 1'b0 ? "0" : "x"};
    return $sformatf("%s from %s: %s", signal_name(which), edge_name(base_name, first), text);
  endfunction

  // First edge n in [first, last] at which the signal takes value
  function automatic longint change(input signal_t which, input longint first, input longint last,
                                    input logic value);
    for (longint n = first; n <= last; n++)
      if (level(which, n) === value && level(which, n - 1) !== value)
        return n;
    return -1;
  endfunction

  function automatic void expect_level(input string check, input signal_t which, input string base_name,
                                       input longint base, input int first, input int last, input logic value);
    for (int k = first; k <= last; k++) begin
      if (level(which, base + k) !== value) begin
        verdict(check, 1'b0, $sformatf("%s %s %s is %b, expected %b (%s)", signal_name(which),
                                       which <= RES_VALID ? "sampled at" : "after", edge_name(base_name, k),
                                       level(which, base + k), value, trace(which, base, base_name, k - 3, k + 3)));
        return;
      end
    end
    verdict(check, 1'b1, "");
  endfunction

  function automatic void expect_ready(input string check, input string base_name, input longint base,
                                       input int first, input int last, input logic value);
    expect_level(check, RX_READY, base_name, base, first, last, value);
    expect_level(check, REF_READY, base_name, base, first, last, value);
  endfunction

  // ------------------------------------------------------------------
  // Streams
  // ------------------------------------------------------------------

  int          offer [2];
  int          accepted [2];
  logic [47:0] stamp [2];
  longint      valid_first [2];
  longint      first_accept [2];
  longint      last_accept [2];

  function automatic logic [63:0] beat_word(input int stream, input int index);
    logic [31:0] mix;

    mix = 32'(index) * 32'h9E37_79B9 ^ 32'(stream) * 32'h85EB_CA6B ^ stamp[stream][31:0];
    return {mix, mix ^ 32'h5A5A_3C3C};
  endfunction

  // Valid and data change only at falling edges, and a beat stays until
  // it is taken.
  function automatic void drive_streams();
    rx_valid  = offer[0] > 0;
    rx_data   = beat_word(0, accepted[0]);
    rx_ts     = stamp[0];
    ref_valid = offer[1] > 0;
    ref_data  = beat_word(1, accepted[1]);
    ref_ts    = stamp[1];
  endfunction

  always @(negedge clk)
    drive_streams();

  // The two stamps step by different amounts, so every word differs.
  function automatic void start_frames(input int rx_beats, input int ref_beats);
    if (offer[0] > 0 || offer[1] > 0)
      fail("new frames offered while a beat still waits");
    for (int s = 0; s < 2; s++) begin
      stamp[s]        = stamp[s] + (s == 0 ? 48'h100 : 48'hF3);
      accepted[s]     = 0;
      valid_first[s]  = -1;
      first_accept[s] = -1;
      last_accept[s]  = -1;
    end
    offer[0] = rx_beats;
    offer[1] = ref_beats;
    drive_streams();
  endfunction

  function automatic longint first_beat();
    if (first_accept[0] < 0)
      return first_accept[1];
    if (first_accept[1] < 0)
      return first_accept[0];
    return first_accept[0] < first_accept[1] ? first_accept[0] : first_accept[1];
  endfunction

  // ------------------------------------------------------------------
  // Edge monitor
  // ------------------------------------------------------------------

  longint      word_edge = -1;
  longint      take_edge = -1;
  logic [63:0] take_word;
  logic        held_valid = 1'b0;
  logic        held_ready = 1'b0;
  logic [63:0] held_data;
  bit          monitor_on = 1'b0;
  realtime     last_rise = 0.0;

  always @(posedge clk) begin
    int i;

    edge_count = edge_count + 1;
    last_rise  = $realtime;
    i = slot(edge_count);
    rx_valid_at[i]   = rx_valid;
    rx_ready_at[i]   = rx_ready;
    ref_valid_at[i]  = ref_valid;
    ref_ready_at[i]  = ref_ready;
    res_valid_at[i]  = res_valid;
    status_at[i]     = status_probe;
    live_count_at[i] = live_count_probe;

    if (monitor_on && ($isunknown(rx_ready) || $isunknown(ref_ready) || $isunknown(res_valid)))
      fail($sformatf("unknown port: rx_ready %b ref_ready %b res_valid %b", rx_ready, ref_ready, res_valid));

    // Stream transfers
    if (rx_valid === 1'b1 && valid_first[0] < 0)
      valid_first[0] = edge_count;
    if (ref_valid === 1'b1 && valid_first[1] < 0)
      valid_first[1] = edge_count;
    if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      accepted[0]++;
      offer[0]--;
      if (first_accept[0] < 0)
        first_accept[0] = edge_count;
      last_accept[0] = edge_count;
    end
    if (ref_valid === 1'b1 && ref_ready === 1'b1) begin
      accepted[1]++;
      offer[1]--;
      if (first_accept[1] < 0)
        first_accept[1] = edge_count;
      last_accept[1] = edge_count;
    end

    // Result bus
    if (monitor_on && held_valid === 1'b1 && held_ready !== 1'b1)
      verdict("s1_result_held", res_valid === 1'b1 && res_data === held_data,
              $sformatf("word %016h held with res_ready low, now res_valid %b res_data %016h", held_data,
                        res_valid, res_data));
    if (monitor_on && held_valid === 1'b1 && held_ready === 1'b1)
      verdict("s1_result_low_after_take", res_valid === 1'b0,
              $sformatf("res_valid %b at the edge after the take of %016h", res_valid, held_data));
    if (res_valid === 1'b1 && word_edge < 0)
      word_edge = edge_count;
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      take_edge = edge_count;
      take_word = res_data;
      word_edge = -1;
    end
    held_valid = res_valid;
    held_ready = res_ready;
    held_data  = res_data;
  end

  task automatic wait_until_edge(input longint n);
    while (edge_count < n)
      @(negedge clk);
  endtask

  task automatic wait_frames(input set_t set);
    longint deadline;

    deadline = edge_count + TIMEOUT;
    while ((accepted[0] < set.cap_len || accepted[1] < set.ref_len) && edge_count < deadline) begin
      @(negedge clk);
      if (res_valid === 1'b1)
        abandon($sformatf("result offered after %0d rx and %0d ref beats, frames of %0d and %0d expected",
                          accepted[0], accepted[1], set.cap_len, set.ref_len));
    end
    if (edge_count >= deadline)
      abandon($sformatf("frames not taken: %0d of %0d rx and %0d of %0d ref beats", accepted[0], set.cap_len,
                        accepted[1], set.ref_len));
  endtask

  task automatic wait_result();
    longint deadline;

    deadline = edge_count + TIMEOUT;
    while (res_valid !== 1'b1 && edge_count < deadline)
      @(negedge clk);
    if (res_valid !== 1'b1)
      abandon("no result word offered");
    wait_until_edge(word_edge < 0 ? edge_count + 1 : edge_count);
  endtask

  // Takes the waiting word at the next edge and returns that edge
  task automatic take(output longint edge_taken);
    @(negedge clk);
    res_ready = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;
    edge_taken = take_edge;
    if (take_edge != edge_count)
      fail("no result taken where one was offered");
  endtask

  // ------------------------------------------------------------------
  // Ring host
  // ------------------------------------------------------------------

  int         reply_count = 0;
  logic [7:0] reply [7];
  event       frame_ended;
  longint     frame_end_edge;
  realtime    frame_end_phase;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (reply_count < 7)
        reply[reply_count] = ring_out_data;
      reply_count++;
    end
  end

  // Returns the control byte's two flags, done at bit 0 and refused at
  // bit 1, and records the last clk edge before the frame ends.
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] flags, output logic [31:0] read_data);
    logic [7:0] frame [7];

    frame = '{8'd1, {7'd0, write}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    reply_count = 0;
    @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    @(posedge ring_clk);
    frame_end_edge  = edge_count;
    frame_end_phase = $realtime - last_rise;
    -> frame_ended;
    repeat (RING_LATENCY + 4) @(negedge ring_clk);
    flags     = 2'b00;
    read_data = '0;
    if (reply_count != 7) begin
      fail($sformatf("access to register %02h came back with %0d of 7 bytes", address, reply_count));
    end
    else begin
      flags     = {reply[1][7], reply[1][6]};
      read_data = {reply[6], reply[5], reply[4], reply[3]};
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  flags;
    logic [31:0] unused;

    ring_access(1'b1, address, data, flags, unused);
    if (flags != 2'b01)
      fail($sformatf("write of register %02h returned flags %b, done expected", address, flags));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] flags;

    ring_access(1'b0, address, 32'h0, flags, data);
    if (flags != 2'b01)
      fail($sformatf("read of register %02h returned flags %b, done expected", address, flags));
  endtask

  task automatic check_status_read(input logic [4:0] expected);
    logic [31:0] word;

    ring_read(REG_STATUS, word);
    verdict("s5_status_read", word === {27'd0, expected},
            $sformatf("STATUS read %08h, expected %08h", word, {27'd0, expected}));
  endtask

  // ------------------------------------------------------------------
  // Staging set
  // ------------------------------------------------------------------

  set_t staged = '{0, 0, 0, 0, 0, 0};
  set_t current;

  task automatic stage(input set_t set);
    if (set.cap_len != staged.cap_len)
      ring_write(REG_CAP_LEN, set.cap_len);
    if (set.ref_len != staged.ref_len)
      ring_write(REG_REF_LEN, set.ref_len);
    if (set.lag_count != staged.lag_count)
      ring_write(REG_LAG_COUNT, set.lag_count);
    if (set.sample_count != staged.sample_count)
      ring_write(REG_SAMPLE_COUNT, set.sample_count);
    if (set.lag_shift != staged.lag_shift)
      ring_write(REG_LAG_SHIFT, set.lag_shift);
    if (set.shot != staged.shot)
      ring_write(REG_CONTROL, set.shot);
    staged = set;
  endtask

  function automatic set_t other(input set_t set);
    return set.cap_len == SET_A.cap_len ? SET_B : SET_A;
  endfunction

  // ------------------------------------------------------------------
  // Commit latency
  // ------------------------------------------------------------------

  // The edges from a frame's end to its execution depend on where the
  // frame ends within the clk period. Each commit seen is kept with that
  // phase, and a trial is aimed with the nearest phase seen so far.
  realtime seen_phase [$];
  int      seen_latency [$];

  function automatic void learn(input longint commit);
    seen_phase.push_back(frame_end_phase);
    seen_latency.push_back(int'(commit - frame_end_edge));
  endfunction

  function automatic int latency(input realtime phase);
    realtime distance;
    realtime best;
    int      guess;

    guess = seen_latency.size() > 0 ? seen_latency[$] : 0;
    best  = PERIOD_NS;
    foreach (seen_phase[i]) begin
      distance = seen_phase[i] > phase ? seen_phase[i] - phase : phase - seen_phase[i];
      if (PERIOD_NS - distance < distance)
        distance = PERIOD_NS - distance;
      if (distance < best) begin
        best  = distance;
        guess = seen_latency[i];
      end
    end
    return guess;
  endfunction

  // ------------------------------------------------------------------
  // Shared checks
  // ------------------------------------------------------------------

  function automatic void check_busy(input longint first, input longint taken);
    expect_level("s61_busy_set", BUSY, "F", first, 0, 0, 1'b0);
    expect_level("s61_busy_set", BUSY, "F", first, 1, 1, 1'b1);
    expect_level("s61_busy_clear", BUSY, "T", taken, 0, 0, 1'b1);
    expect_level("s61_busy_clear", BUSY, "T", taken, 1, 1, 1'b0);
  endfunction

  function automatic void check_frames_closed(input longint taken);
    expect_level("s2_closed_frame_complete", RX_READY, "A", last_accept[0], 1, int'(taken - last_accept[0]), 1'b0);
    expect_level("s2_closed_frame_complete", REF_READY, "A", last_accept[1], 1, int'(taken - last_accept[1]), 1'b0);
  endfunction

  function automatic void check_take_reopen(input longint taken);
    expect_ready("s2_ready_after_take", "T", taken, 1, 4, 1'b0);
    expect_ready("s2_ready_after_take", "T", taken, 5, 5, 1'b1);
  endfunction

  function automatic void check_after_check(input longint checked);
    expect_ready("s2_ready_after_check", "C", checked, 0, 2, 1'b0);
    expect_ready("s2_ready_after_check", "C", checked, 3, 3, 1'b1);
  endfunction

  // Pending from E up to the copy edge, which is cleared
  function automatic void check_copy(input string check, input string base_name, input longint base,
                                     input longint commit, input int copy);
    expect_level(check, PENDING, base_name, base, int'(commit - base), copy - 1, 1'b1);
    expect_level(check, PENDING, base_name, base, copy, copy, 1'b0);
  endfunction

  // A commit at E with no measurement in flight and the block configured,
  // shift edges later
  function automatic void check_idle_commit(input string check, input longint commit, input int shift);
    expect_ready(check, "E", commit, 3 + shift, 7 + shift, 1'b0);
    expect_ready(check, "E", commit, 8 + shift, 8 + shift, 1'b1);
    check_copy(check, "E", commit, commit, 4 + shift);
    check_after_check(commit + 5 + shift);
  endfunction

  // Picks the set that the first beat ran on from the commit edge seen so
  // far, and offers the rest of both frames of that set.
  task automatic follow_first_beat(input longint start, input longint taken, input longint checked,
                                   input set_t old_set, input set_t new_set, output set_t used);
    longint deadline;
    longint first;
    longint commit;
    int     shift;

    deadline = edge_count + TIMEOUT;
    while (first_beat() < 0 && edge_count < deadline)
      @(negedge clk);
    if (first_beat() < 0)
      abandon("no beat taken");
    first = first_beat();
    wait_until_edge(first + 1);
    commit = change(PENDING, start, first, 1'b1);
    shift  = commit >= 0 && (commit - taken == 2 || commit == checked) ? 1 : 0;
    used   = commit < 0 || first - commit <= 2 + shift ? old_set : new_set;
    offer[0] = used.cap_len - accepted[0];
    offer[1] = used.ref_len - accepted[1];
    drive_streams();
  endtask

  // Stages a set, commits it over the ring and returns the commit's edge
  task automatic commit_set(input set_t set, output longint commit);
    longint start;

    stage(set);
    start = edge_count;
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    commit = change(PENDING, start, edge_count - 2, 1'b1);
    if (commit < 0)
      abandon("commit not executed");
    learn(commit);
  endtask

  // ------------------------------------------------------------------
  // Section 6.1: commit while unconfigured, no result waiting
  // ------------------------------------------------------------------

  task automatic unconfigured_commit(input set_t set, input longint closed_from);
    longint commit;

    commit_set(set, commit);
    if (closed_from > 0)
      expect_ready("s2_closed_unconfigured", "E", commit, int'(closed_from - commit), 5, 1'b0);
    check_copy("s61_commit_unconfigured", "E", commit, commit, 2);
    expect_level("s61_commit_unconfigured", CONFIGURED, "E", commit, 2, 2, 1'b0);
    expect_level("s61_commit_unconfigured", CONFIGURED, "E", commit, 3, 3, 1'b1);
    expect_ready("s61_commit_unconfigured", "E", commit, 0, 5, 1'b0);
    expect_ready("s61_commit_unconfigured", "E", commit, 6, 6, 1'b1);
    check_after_check(commit + 3);
    verdict("s1_ready_without_valid", rx_valid_at[slot(commit + 6)] === 1'b0 && rx_ready_at[slot(commit + 6)] === 1'b1
            && ref_valid_at[slot(commit + 6)] === 1'b0 && ref_ready_at[slot(commit + 6)] === 1'b1,
            "ready not high with valid low at E+6");
    current = set;
  endtask

  // ------------------------------------------------------------------
  // Sections 2 and 6.1: one measurement, its word held for a while
  // ------------------------------------------------------------------

  task automatic measurement(input int hold, output logic [63:0] word);
    longint taken;

    start_frames(current.cap_len, current.ref_len);
    wait_frames(current);
    wait_result();
    repeat (hold) @(negedge clk);
    if (hold > 4)
      check_status_read(5'b01101);
    take(taken);
    word = take_word;
    wait_until_edge(taken + 8);
    check_busy(first_beat(), taken);
    check_frames_closed(taken);
    check_take_reopen(taken);
  endtask

  // ------------------------------------------------------------------
  // Section 6.1: commit with the block idle and configured
  // ------------------------------------------------------------------

  task automatic idle_commit(input set_t set);
    longint commit;

    commit_set(set, commit);
    expect_ready("s61_commit_idle", "E", commit, 0, 2, 1'b1);
    check_idle_commit("s61_commit_idle", commit, 0);
    current = set;
  endtask

  // ------------------------------------------------------------------
  // Section 6.1: first beat around the commit edge
  // ------------------------------------------------------------------

  bit first_beat_seen [int];

  task automatic first_beat_trial(input int target);
    set_t   old_set;
    set_t   new_set;
    set_t   used;
    longint start;
    longint commit;
    longint first;
    longint valid_edge;
    longint taken;
    longint offset;
    string  check;

    old_set = current;
    new_set = other(current);
    stage(new_set);
    start = edge_count;
    fork
      ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
      begin
        @(frame_ended);
        repeat (latency(frame_end_phase) + target - 1) @(posedge clk);
        @(negedge clk);
        start_frames(OPEN_OFFER, OPEN_OFFER);
        follow_first_beat(start, -100, -100, old_set, new_set, used);
      end
    join
    wait_frames(used);
    wait_result();
    take(taken);
    wait_until_edge(taken + 12);

    commit = change(PENDING, start, taken + 10, 1'b1);
    if (commit < 0)
      abandon("commit not executed");
    learn(commit);
    first      = first_beat();
    valid_edge = valid_first[0];
    offset     = valid_edge - commit;
    first_beat_seen[int'(offset)] = 1'b1;
    $display("trial first beat: valid from E%s%0d, first beat at E%s%0d, commit %0d edges after the frame",
             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, first >= commit ? "+" : "-",
             first >= commit ? first - commit : commit - first, commit - frame_end_edge);
    check_busy(first, taken);
    check_frames_closed(taken);

    if (offset <= 2) begin
      check = offset < 0 ? "s61_first_beat_before_E" : offset == 0 ? "s61_first_beat_E" :
              offset == 1 ? "s61_first_beat_E1" : "s61_first_beat_E2";
      verdict(check, first == valid_edge, $sformatf("first beat at edge %0d, valid from edge %0d", first,
                                                    valid_edge));
      verdict(check, used.cap_len == old_set.cap_len, "measurement ran on the new set");
      if (offset >= 1) begin
        expect_ready(check, "E", commit, 3, 4, 1'b0);
        expect_ready(check, "E", commit, 5, 5, 1'b1);
      end
      else if (offset == 0) begin
        expect_ready(check, "E", commit, 0, 5, 1'b1);
      end
      check_copy(check, "T", taken, commit, 3);
      expect_ready(check, "T", taken, 1, 6, 1'b0);
      expect_ready(check, "T", taken, 7, 7, 1'b1);
      check_after_check(taken + 4);
      current = new_set;
    end
    else begin
      check = "s61_first_beat_after_E2";
      verdict(check, offset > 8 || first == commit + 8,
              $sformatf("valid from E+%0d, first beat at E+%0d, E+8 expected", offset, first - commit));
      verdict(check, used.cap_len == new_set.cap_len, "measurement ran on the old set");
      expect_ready(check, "E", commit, 0, 2, 1'b1);
      check_idle_commit(check, commit, 0);
      check_take_reopen(taken);
      current = new_set;
    end
  endtask

  // ------------------------------------------------------------------
  // Section 6.1: commit around the take of a result
  // ------------------------------------------------------------------

  bit take_seen [int];
  bit take_beat_seen [int];

  task automatic take_trial(input int target, input bit beats);
    set_t        old_set;
    set_t        new_set;
    set_t        used;
    longint      start;
    longint      commit;
    longint      taken;
    longint      taken_next;
    longint      first;
    longint      offset;
    string       check;

    old_set = current;
    new_set = other(current);
    start_frames(old_set.cap_len, old_set.ref_len);
    wait_frames(old_set);
    wait_result();
    stage(new_set);
    if (beats)
      start_frames(OPEN_OFFER, OPEN_OFFER);
    start = edge_count;
    fork
      ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
      begin
        @(frame_ended);
        repeat (latency(frame_end_phase) - target - 1) @(posedge clk);
        take(taken);
        if (beats)
          follow_first_beat(start, taken, -100, old_set, new_set, used);
      end
    join
    wait_until_edge(taken + 14);
    commit = change(PENDING, start, taken + 12, 1'b1);
    if (commit < 0)
      abandon("commit not executed");
    learn(commit);
    offset  = commit - taken;
    $display("trial take: commit at T%s%0d%s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
             beats ? ", beats waiting" : "");

    if (!beats) begin
      take_seen[int'(offset)] = 1'b1;
      if (offset <= 1) begin
        check = offset < 0 ? "s61_commit_result_waiting" : offset == 0 ? "s61_commit_at_take" : "s61_commit_T1";
        check_copy(check, "T", taken, commit, 3);
        expect_ready(check, "T", taken, 1, 6, 1'b0);
        expect_ready(check, "T", taken, 7, 7, 1'b1);
        check_after_check(taken + 4);
      end
      else begin
        check = offset == 2 ? "s61_commit_T2" : "s61_commit_idle";
        check_take_reopen(taken);
        expect_ready(check, "T", taken, 5, int'(offset) + (offset == 2 ? 3 : 2), 1'b1);
        check_idle_commit(check, commit, offset == 2 ? 1 : 0);
      end
      current = new_set;
      return;
    end

    take_beat_seen[int'(offset)] = 1'b1;
    wait_frames(used);
    wait_result();
    take(taken_next);
    wait_until_edge(taken_next + 12);
    first = first_beat();
    check_busy(first, taken_next);
    if (offset <= 1) begin
      check = offset == 1 ? "s61_commit_T1" : "s61_commit_result_waiting";
      verdict(check, first == taken + 7, $sformatf("first beat at T+%0d, T+7 expected", first - taken));
      verdict(check, used.cap_len == new_set.cap_len, "measurement ran on the old set");
      check_take_reopen(taken_next);
    end
    else begin
      check = offset == 2 ? "s61_commit_T2_beat" : offset == 3 ? "s61_first_beat_E2" :
              offset == 4 ? "s61_first_beat_E1" : offset == 5 ? "s61_first_beat_E" : "s61_first_beat_before_E";
      verdict(check, first == taken + 5, $sformatf("first beat at T+%0d, T+5 expected", first - taken));
      verdict(check, used.cap_len == old_set.cap_len, "measurement ran on the new set");
      if (offset <= 4) begin
        expect_ready(check, "E", commit, offset == 2 ? 4 : 3, offset == 2 ? 5 : 4, 1'b0);
        expect_ready(check, "E", commit, offset == 2 ? 6 : 5, offset == 2 ? 6 : 5, 1'b1);
      end
      check_copy(check, "T", taken_next, commit, 3);
      expect_ready(check, "T", taken_next, 1, 6, 1'b0);
      expect_ready(check, "T", taken_next, 7, 7, 1'b1);
    end
    current = new_set;
  endtask

  // ------------------------------------------------------------------
  // Section 6.1: commit at the check edge of a set that passes
  // ------------------------------------------------------------------

  bit check_edge_seen [int];
  bit check_edge_beat_seen [int];

  task automatic check_edge_trial(input bit beats);
    set_t        old_set;
    set_t        new_set;
    set_t        used;
    longint      start;
    longint      first_commit;
    longint      copy;
    longint      commit;
    longint      taken;
    longint      taken_next;
    longint      first;
    longint      offset;
    logic [1:0]  flags;
    logic [31:0] unused;
    string       check;

    old_set = current;
    new_set = other(current);
    stage(new_set);
    start = edge_count;
    start_frames(old_set.cap_len, old_set.ref_len);
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    wait_frames(old_set);
    wait_result();
    first_commit = change(PENDING, start, edge_count - 2, 1'b1);
    if (beats)
      start_frames(OPEN_OFFER, OPEN_OFFER);
    start = edge_count;
    fork
      ring_access(1'b1, REG_COMMAND, 32'h1 << COMMAND_COMMIT, flags, unused);
      begin
        @(frame_ended);
        repeat (latency(frame_end_phase) - 5) @(posedge clk);
        take(taken);
        if (beats) begin
          wait_until_edge(taken + 6);
          copy = change(PENDING, taken - 4, edge_count - 2, 1'b0);
          follow_first_beat(start, taken, copy + 1, new_set, new_set, used);
        end
      end
    join
    wait_until_edge(taken + 16);
    copy = change(PENDING, taken - 4, taken + 12, 1'b0);
    check_copy("s61_commit_result_waiting", "T", taken, first_commit, 3);
    if (copy < 0)
      abandon("first commit never copied");
    if (flags == 2'b10) begin
      verdict("s61_second_commit_refused", change(PENDING, copy + 1, taken + 14, 1'b1) < 0,
              "refused commit set the pending flag");
      $display("trial check edge: second commit refused%s", beats ? ", beats waiting" : "");
      if (beats) begin
        wait_frames(used);
        wait_result();
        take(taken_next);
      end
      current = new_set;
      return;
    end
    commit = change(PENDING, copy + 1, taken + 14, 1'b1);
    if (commit < 0)
      abandon("second commit not executed");
    learn(commit);
    offset  = commit - (copy + 1);
    $display("trial check edge: second commit at C%s%0d%s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
             beats ? ", beats waiting" : "");

    if (!beats) begin
      check_edge_seen[int'(offset)] = 1'b1;
      check = offset == 0 ? "s61_commit_check_edge" : "s61_commit_idle";
      check_after_check(copy + 1);
      check_idle_commit(check, commit, offset == 0 ? 1 : 0);
      current = new_set;
      return;
    end

    check_edge_beat_seen[int'(offset)] = 1'b1;
    wait_frames(used);
    wait_result();
    take(taken_next);
    wait_until_edge(taken_next + 12);
    first = first_beat();
    check = offset == 0 ? "s61_commit_check_edge_beat" : offset == 1 ? "s61_first_beat_E2" : "s61_first_beat_other";
    verdict(check, first == copy + 4, $sformatf("first beat at C+%0d, C+3 expected", first - copy - 1));
    if (offset <= 1) begin
      expect_ready(check, "E", commit, offset == 0 ? 4 : 3, offset == 0 ? 5 : 4, 1'b0);
      expect_ready(check, "E", commit, offset == 0 ? 6 : 5, offset == 0 ? 6 : 5, 1'b1);
    end
    check_copy(check, "T", taken_next, commit, 3);
    expect_ready(check, "T", taken_next, 1, 6, 1'b0);
    expect_ready(check, "T", taken_next, 7, 7, 1'b1);
    current = new_set;
  endtask

  // ------------------------------------------------------------------
  // Section 6.1: a set that fails and the error result
  // ------------------------------------------------------------------

  task automatic error_cases();
    longint start;
    longint commit;
    longint copy;
    longint shown;
    longint taken;

    stage(SET_BAD);
    start = edge_count;
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    wait_result();
    commit = change(PENDING, start, edge_count - 2, 1'b1);
    copy   = change(PENDING, commit + 1, edge_count - 2, 1'b0);
    shown  = word_edge - 1;
    repeat (20) @(negedge clk);
    if (commit < 0 || copy < 0)
      abandon("failing commit not seen");
    expect_ready("s61_commit_idle", "E", commit, 0, 2, 1'b1);
    expect_ready("s61_commit_idle", "E", commit, 3, int'(edge_count - commit) - 1, 1'b0);
    check_copy("s61_commit_idle", "E", commit, commit, 4);
    expect_level("s61_error_result", CONFIGURED, "C", copy + 1, -1, -1, 1'b1);
    expect_level("s61_error_result", CONFIGURED, "C", copy + 1, 0, 0, 1'b0);
    expect_level("s61_error_result", CFG_ERROR, "C", copy + 1, -1, -1, 1'b0);
    expect_level("s61_error_result", CFG_ERROR, "C", copy + 1, 0, 0, 1'b1);
    verdict("s61_error_result", shown <= copy + 4, $sformatf("error word offered after copy+%0d", shown - copy));
    verdict("s61_error_result", res_data === 64'h1 << FLAG_CFG_ERR, $sformatf("error word %016h", res_data));
    expect_level("s61_busy_error_result", BUSY, "R", shown, 0, int'(edge_count - shown) - 1, 1'b0);
    expect_level("s61_busy_error_result", WAITING, "R", shown, 0, int'(edge_count - shown) - 1, 1'b1);
    check_status_read(5'b11000);

    // Commit while the error result waits
    stage(SET_A);
    start = edge_count;
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    commit = change(PENDING, start, edge_count - 2, 1'b1);
    repeat (6) @(negedge clk);
    take(taken);
    wait_until_edge(taken + 10);
    check_copy("s61_commit_result_waiting", "T", taken, commit, 3);
    expect_level("s61_commit_result_waiting", CONFIGURED, "T", taken, 3, 3, 1'b0);
    expect_level("s61_commit_result_waiting", CONFIGURED, "T", taken, 4, 4, 1'b1);
    expect_level("s61_busy_error_result", BUSY, "T", taken, 0, 1, 1'b0);
    expect_ready("s61_commit_result_waiting", "T", taken, 1, 6, 1'b0);
    expect_ready("s61_commit_result_waiting", "T", taken, 7, 7, 1'b1);
    check_after_check(taken + 4);
    current = SET_A;

    // Error result taken, then a commit while unconfigured
    stage(SET_BAD);
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    wait_result();
    take(taken);
    repeat (10) @(negedge clk);
    unconfigured_commit(SET_A, 0);
  endtask

  // ------------------------------------------------------------------
  // Section 8: snapshot at the edge of a sum update or a new word
  // ------------------------------------------------------------------

  bit sum_seen [int];
  bit word_seen [int];
  int snapshot_to_start = 0;
  int result_after_beat = 0;
  int update_to_word = 0;

  task automatic snapshot_trial(input int gap, input logic [63:0] previous, output logic [63:0] word);
    set_t        short_set;
    longint      reference;
    longint      completing;
    longint      shown;
    longint      update;
    longint      commit;
    longint      snapshot;
    longint      taken;
    logic [15:0] count_before;
    logic [31:0] sum_copy;
    logic [31:0] word_low;
    logic [31:0] word_high;
    longint      offset_sum;
    longint      offset_word;

    short_set         = current;
    short_set.ref_len = current.ref_len - 1;
    start_frames(short_set.cap_len, short_set.ref_len);
    wait_frames(short_set);
    count_before = live_count_probe;
    @(negedge ring_clk);
    reference = edge_count;
    fork
      begin
        repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
        ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT | 32'h1 << COMMAND_SNAPSHOT);
      end
      begin
        wait_until_edge(reference + gap);
        offer[1] = 1;
        drive_streams();
      end
    join
    wait_result();
    take(taken);
    word = take_word;
    wait_until_edge(taken + 10);
    completing = last_accept[1];
    shown      = change(RES_VALID, completing, taken, 1'b1) - 1;
    commit     = change(PENDING, reference, taken, 1'b1);
    snapshot   = commit + 1;
    update     = -1;
    for (longint n = completing; n <= shown + 1 && update < 0; n++)
      if (live_count_at[slot(n + 1)] !== live_count_at[slot(n)])
        update = n;
    if (commit < 0 || update < 0)
      abandon("snapshot or sum update not seen");
    snapshot_to_start = int'(snapshot - reference);
    result_after_beat = int'(shown - completing);
    update_to_word    = int'(shown - update);
    check_copy("s61_commit_result_waiting", "T", taken, commit, 3);

    ring_read(REG_SUM_N, sum_copy);
    ring_read(REG_LAST_RESULT, word_low);
    ring_read(REG_LAST_RESULT + 8'd1, word_high);
    offset_sum  = snapshot - update;
    offset_word = snapshot - shown;
    sum_seen[int'(offset_sum)]   = 1'b1;
    word_seen[int'(offset_word)] = 1'b1;
    $display("trial snapshot: at U%s%0d and R%s%0d (sum update U, new word R = U+%0d), SUM_N copy %0d, LAST_RESULT %08h%08h",
             offset_sum < 0 ? "-" : "+", offset_sum < 0 ? -offset_sum : offset_sum, offset_word < 0 ? "-" : "+",
             offset_word < 0 ? -offset_word : offset_word, shown - update, sum_copy, word_high, word_low);
    verdict(offset_sum == 0 ? "s8_snapshot_sum_update" : "s8_snapshot_sum_other",
            sum_copy === 32'(offset_sum <= 0 ? count_before : count_before + 16'd1),
            $sformatf("snapshot at U%s%0d: SUM_N copy %0d, count %0d before the update", offset_sum < 0 ? "-" : "+",
                      offset_sum < 0 ? -offset_sum : offset_sum, sum_copy, count_before));
    verdict(offset_word == 0 ? "s8_snapshot_result_word" : "s8_snapshot_result_other",
            {word_high, word_low} === (offset_word <= 0 ? previous : word),
            $sformatf("snapshot at R%s%0d: LAST_RESULT copy %08h%08h, word before %016h, new word %016h",
                      offset_word < 0 ? "-" : "+", offset_word < 0 ? -offset_word : offset_word, word_high,
                      word_low, previous, word));
  endtask

  // ------------------------------------------------------------------
  // Specification section 10: overhead of the search
  // ------------------------------------------------------------------

  task automatic overhead_run(input int lanes, input int lags);
    set_t        set;
    longint      completing;
    longint      seen;
    longint      taken;
    int          search;

    set = '{256, 128, lags, 512, 6, 0};
    stage(set);
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    current = set;
    repeat (12) @(negedge clk);
    start_frames(set.cap_len, set.ref_len);
    wait_frames(set);
    completing = last_accept[0] > last_accept[1] ? last_accept[0] : last_accept[1];
    wait_result();
    seen   = word_edge;
    search = (lags + lanes - 1) / lanes * set.sample_count / 8;
    $display("FIGURE search_overhead_cycles %0d lanes=%0d lags=%0d samples=%0d total=%0d search=%0d", seen - completing
             - search, lanes, lags, set.sample_count, seen - completing, search);
    verdict("s10_overhead", seen - completing - search >= 178 && seen - completing - search <= 180,
            $sformatf("overhead %0d at %0d lanes and %0d lags, expected 178 to 180", seen - completing - search,
                      lanes, lags));
    if (lags == 512)
      verdict("s10_workload_overhead", seen - completing - search <= 179,
              $sformatf("overhead %0d at %0d lanes for 512 lags over 512 samples, expected at most 179",
                        seen - completing - search, lanes));
    take(taken);
    repeat (8) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  int          targets_first [] = '{-1, 0, 1, 2, 3};
  int          targets_take [] = '{-1, 0, 1, 2, 3};
  int          overhead_lags [] = '{1, 3, 4, 5, 17, 512};
  logic [31:0] id;
  int          lanes;
  logic [63:0] word;
  logic [63:0] previous;
  longint      released;
  int          attempts;
  int          target;

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    res_ready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    scan_en       = 1'b0;
    scan_in       = 16'h0;
    offer         = '{0, 0};
    accepted      = '{0, 0};
    stamp         = '{48'h0000_1000_0000, 48'h0000_0FFF_F000};
    drive_streams();

    // Resets
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = edge_count + 3;
    repeat (8) @(negedge ring_clk);
    monitor_on = 1'b1;

    ring_read(REG_ID, id);
    lanes = int'(id[3:0]);
    verdict("s5_id", id[31:4] == 28'h544D552 && lanes >= 1 && lanes <= 5, $sformatf("ID reads %08h", id));
    ring_write(REG_GAIN, 32'h4000_0000);

    // Sections 1, 2 and 6.1: first commit and measurements
    unconfigured_commit(SET_A, released);
    check_status_read(5'b00001);
    measurement(20, word);
    measurement(0, word);
    idle_commit(SET_B);
    measurement(0, word);

    // First beat around the commit edge
    foreach (targets_first[i]) begin
      attempts = 0;
      while (!first_beat_seen.exists(targets_first[i]) && attempts < ATTEMPTS) begin
        first_beat_trial(targets_first[i]);
        attempts++;
      end
    end

    // Commit around the take, without and with beats waiting
    foreach (targets_take[i]) begin
      attempts = 0;
      while (!take_seen.exists(targets_take[i]) && attempts < ATTEMPTS) begin
        take_trial(targets_take[i], 1'b0);
        attempts++;
      end
    end
    for (target = 2; target <= 3; target++) begin
      attempts = 0;
      while (!take_beat_seen.exists(target) && attempts < ATTEMPTS) begin
        take_trial(target, 1'b1);
        attempts++;
      end
    end

    // Commit at the check edge; C = T+4 when the copy is at T+3
    attempts = 0;
    while (!check_edge_seen.exists(0) && attempts < ATTEMPTS) begin
      check_edge_trial(1'b0);
      attempts++;
    end
    attempts = 0;
    while (!check_edge_beat_seen.exists(0) && attempts < ATTEMPTS) begin
      check_edge_trial(1'b1);
      attempts++;
    end

    // Failing sets and the error result
    error_cases();

    // Snapshots around a shot's sum update and new word
    stage(SET_SHOT);
    ring_write(REG_COMMAND, 32'h1 << COMMAND_COMMIT);
    current = SET_SHOT;
    repeat (12) @(negedge clk);
    measurement(0, previous);
    // The first trial offers the completing beat well before the snapshot
    // and measures the distances that aim the others.
    snapshot_trial(SNAPSHOT_WAIT * 6 - 60, previous, word);
    previous = word;
    for (target = -1; target <= 1; target++) begin
      attempts = 0;
      while (!word_seen.exists(target) && attempts < ATTEMPTS) begin
        snapshot_trial(snapshot_to_start - 1 - result_after_beat - target, previous, word);
        previous = word;
        attempts++;
      end
    end
    for (target = -1; target <= 1; target++) begin
      attempts = 0;
      while (!sum_seen.exists(target) && attempts < ATTEMPTS) begin
        snapshot_trial(snapshot_to_start - 1 - result_after_beat - target + update_to_word, previous, word);
        previous = word;
        attempts++;
      end
    end

    // Search overhead
    foreach (overhead_lags[i])
      overhead_run(lanes, overhead_lags[i]);

    report();
    $finish;
  end

endmodule
