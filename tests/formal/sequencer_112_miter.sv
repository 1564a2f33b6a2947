// ------------------------------------------------------------------
// sequencer_112_miter.sv   tmu_sequencer against mutant 112
// ------------------------------------------------------------------

// Mutant 112 takes the SEARCH term out of the schedule gate's enable. In
// the first cycle of a search plan_valid and plan_first are still low, so
// the mutant's gate is closed at that edge and its schedule starts one
// cycle late. The miter sets the RTL's sequencer and the mutant side by
// side from a core reset. Up to that edge both take the same inputs and
// must agree. From it on the mutant takes the RTL's inputs one cycle late
// and must give the RTL's outputs of the cycle before, except at the
// second cycle after the edge, where it issues a first cycle of group 0
// that the RTL does not. The claim ends where the mutant's own next search
// begins, one cycle after the RTL's.
//
// The working set is held here as the register file holds it, loaded
// from free values at an edge with commit_apply and cleared in reset, so
// that a search runs with a set that passed the sequencer's checks. Ghost
// registers hold the RTL's registers and the inputs of the cycle before;
// the lemmas compare the mutant with them. SHARED_INPUTS gives
// the mutant the RTL's inputs throughout and compares the outputs of the
// same cycle, and OUTPUTS_ONLY leaves the lemmas out for the searches.

module sequencer_112_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [54:0]  staged,
  input logic         commit_pending,
  input logic         rx_accepted,
  input logic         ref_accepted,
  input logic         rx_done,
  input logic         ref_done,
  input logic         result_taken
);

  // ------------------------------------------------------------------
  // Working set
  // ------------------------------------------------------------------

  logic        commit_apply_a;
  logic [10:0] cfg_cap_len;
  logic [9:0]  cfg_ref_len, cfg_lag_count;
  logic [11:0] cfg_lag_first, cfg_sample_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      {cfg_cap_len, cfg_ref_len, cfg_lag_first, cfg_lag_count, cfg_sample_count} <= '0;
    end else if (commit_apply_a) begin
      {cfg_cap_len, cfg_ref_len, cfg_lag_first, cfg_lag_count, cfg_sample_count} <= staged;
    end
  end

  // ------------------------------------------------------------------
  // Inputs of the mutant
  // ------------------------------------------------------------------

  localparam int INPUTS = 62;

  logic [INPUTS-1:0] inputs, inputs_q, inputs_b;
  // steps since the edge that the mutant's schedule missed, 0 before it
  logic [1:0]        since = 2'd0;
  logic              done = 1'b0;

  assign inputs = {rst_n, cfg_cap_len, cfg_ref_len, cfg_lag_first, cfg_lag_count, cfg_sample_count,
                   commit_pending, rx_accepted, ref_accepted, rx_done, ref_done, result_taken};

`ifdef SHARED_INPUTS
  assign inputs_b = inputs;
`else
  assign inputs_b = since != 2'd0 ? inputs_q : inputs;
`endif

  // ------------------------------------------------------------------
  // Sequencers
  // ------------------------------------------------------------------

  logic        configured_a, busy_a, cfg_error_a, meas_start_a, rx_open_a, ref_open_a;
  logic        rd_en_a, issue_valid_a, issue_first_a, error_result_a;
  logic [3:0]  cap_rd_en_a, issue_shift_a, state_a;
  logic [31:0] cap_addr_a;
  logic [7:0]  ref_addr_a, cycle_a, cycle_last_a;
  logic        settings_ok_a;
  logic [9:0]  issue_group_a, group_a, plan_group_a;
  logic [2:0]  control_a;
  logic [61:0] schedule_a;

  sequencer_rtl u_rtl (
    .clk, .rst_n, .scan_en (1'b0), .cfg_cap_len, .cfg_ref_len, .cfg_lag_first, .cfg_lag_count, .cfg_sample_count,
    .commit_pending, .commit_apply (commit_apply_a), .configured (configured_a), .busy (busy_a),
    .cfg_error (cfg_error_a), .meas_start (meas_start_a), .rx_open (rx_open_a), .ref_open (ref_open_a),
    .rx_accepted, .ref_accepted, .rx_done, .ref_done,
    .rd_en (rd_en_a), .cap_rd_en (cap_rd_en_a), .cap_addr (cap_addr_a), .ref_addr (ref_addr_a),
    .issue_valid (issue_valid_a), .issue_first (issue_first_a), .issue_group (issue_group_a),
    .issue_shift (issue_shift_a), .error_result (error_result_a), .result_taken,
    .f_state (state_a), .f_control (control_a), .f_cycle (cycle_a), .f_group (group_a),
    .f_plan_group (plan_group_a), .f_cycle_last (cycle_last_a), .f_settings_ok (settings_ok_a),
    .f_schedule (schedule_a)
  );

  logic        rst_n_b;
  logic [10:0] cfg_cap_len_b;
  logic [9:0]  cfg_ref_len_b, cfg_lag_count_b;
  logic [11:0] cfg_lag_first_b, cfg_sample_count_b;
  logic        commit_pending_b, rx_accepted_b, ref_accepted_b, rx_done_b, ref_done_b, result_taken_b;

  assign {rst_n_b, cfg_cap_len_b, cfg_ref_len_b, cfg_lag_first_b, cfg_lag_count_b, cfg_sample_count_b,
          commit_pending_b, rx_accepted_b, ref_accepted_b, rx_done_b, ref_done_b, result_taken_b} = inputs_b;

  logic        commit_apply_b, configured_b, busy_b, cfg_error_b, meas_start_b, rx_open_b, ref_open_b;
  logic        rd_en_b, issue_valid_b, issue_first_b, error_result_b;
  logic [3:0]  cap_rd_en_b, issue_shift_b, state_b;
  logic [31:0] cap_addr_b;
  logic [7:0]  ref_addr_b, cycle_b;
  logic [9:0]  issue_group_b, group_b, plan_group_b;
  logic [2:0]  control_b;
  logic [61:0] schedule_b;

  sequencer_mutant u_mutant (
    .clk, .rst_n (rst_n_b), .scan_en (1'b0), .cfg_cap_len (cfg_cap_len_b), .cfg_ref_len (cfg_ref_len_b),
    .cfg_lag_first (cfg_lag_first_b), .cfg_lag_count (cfg_lag_count_b), .cfg_sample_count (cfg_sample_count_b),
    .commit_pending (commit_pending_b), .commit_apply (commit_apply_b), .configured (configured_b),
    .busy (busy_b), .cfg_error (cfg_error_b), .meas_start (meas_start_b), .rx_open (rx_open_b),
    .ref_open (ref_open_b), .rx_accepted (rx_accepted_b), .ref_accepted (ref_accepted_b),
    .rx_done (rx_done_b), .ref_done (ref_done_b),
    .rd_en (rd_en_b), .cap_rd_en (cap_rd_en_b), .cap_addr (cap_addr_b), .ref_addr (ref_addr_b),
    .issue_valid (issue_valid_b), .issue_first (issue_first_b), .issue_group (issue_group_b),
    .issue_shift (issue_shift_b), .error_result (error_result_b), .result_taken (result_taken_b),
    .f_state (state_b), .f_control (control_b), .f_cycle (cycle_b), .f_group (group_b),
    .f_plan_group (plan_group_b), .f_cycle_last (), .f_settings_ok (), .f_schedule (schedule_b)
  );

  // ------------------------------------------------------------------
  // Registers of each copy
  // ------------------------------------------------------------------

  // outputs other than the issue
  logic [22:0] status_a, status_b;
  // the issue, without its fields of the first read
  logic [21:0] issue_a, issue_b;
  // the issue's valid, first, bank read enables and capture addresses
  logic [38:0] read_a, read_b;
  // internal registers
  logic [81:0] inside_a, inside_b;

  assign status_a = {commit_apply_a, configured_a, busy_a, cfg_error_a, meas_start_a, rx_open_a, ref_open_a,
                     error_result_a, state_a, control_a, cycle_a};
  assign status_b = {commit_apply_b, configured_b, busy_b, cfg_error_b, meas_start_b, rx_open_b, ref_open_b,
                     error_result_b, state_b, control_b, cycle_b};
  assign issue_a  = {ref_addr_a, issue_group_a, issue_shift_a};
  assign issue_b  = {ref_addr_b, issue_group_b, issue_shift_b};
  assign read_a   = {rd_en_a, issue_valid_a, issue_first_a, cap_rd_en_a, cap_addr_a};
  assign read_b   = {rd_en_b, issue_valid_b, issue_first_b, cap_rd_en_b, cap_addr_b};
  assign inside_a = {group_a, plan_group_a, schedule_a};
  assign inside_b = {group_b, plan_group_b, schedule_b};

  // ------------------------------------------------------------------
  // Ghost state
  // ------------------------------------------------------------------

  localparam logic [3:0] DRAIN  = 4'd1;
  localparam logic [3:0] APPLY  = 4'd2;
  localparam logic [3:0] CHECK  = 4'd3;
  localparam logic [3:0] START  = 4'd5;
  localparam logic [3:0] SEARCH = 4'd7;

  logic started = 1'b0;
  logic [22:0] status_q;
  logic [21:0] issue_q;
  logic [38:0] read_q;
  logic [81:0] inside_q;
  logic        first_search_a, first_search_b;

  // the first cycle of a search, out of reset
  assign first_search_a = state_a == SEARCH && !control_a[1] && rst_n;
  assign first_search_b = state_b == SEARCH && !control_b[1] && rst_n_b;

  always @(posedge clk) begin
    started  <= 1'b1;
    inputs_q <= inputs;
    status_q <= status_a;
    issue_q  <= issue_a;
    read_q   <= read_a;
    inside_q <= inside_a;
    if (since == 2'd0) begin
      if (first_search_a) since <= 2'd1;
    end else begin
      if (since != 2'd3) since <= since + 2'd1;
      if (first_search_b) done <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Assumptions and assertions
  // ------------------------------------------------------------------

  always @(*) begin
    if (!started) assume (!rst_n);

    if (started) begin
`ifdef SHARED_INPUTS
      // the outputs of the same cycle
      assert (status_a[22:15] == status_b[22:15] && issue_a == issue_b && read_a == read_b);
`else
      if (since == 2'd0) begin
        assert (status_a[22:15] == status_b[22:15] && issue_a == issue_b && read_a == read_b);
      end else if (!done) begin
        // the RTL's outputs of the cycle before
        assert (status_b[22:15] == status_q[22:15] && issue_b == issue_q);
        if (since == 2'd2) begin
          // the extra first read of group 0, which the RTL does not issue
          assert (rd_en_b && issue_valid_b && issue_first_b && cap_rd_en_b == 4'hf && issue_group_b == 10'd0);
          assert (read_q[38:32] == 7'd0);
        end else begin
          assert (read_b == read_q);
        end
      end
`ifndef OUTPUTS_ONLY
      // before the first search, both copies alike and at cycle and group 0
      if (since == 2'd0) begin
        assert (status_a == status_b && inside_a == inside_b);
        assert (state_a <= SEARCH && !control_a[1] && !control_a[0] && cycle_a == 8'd0);
        assert (group_a == 10'd0 && plan_group_a == 10'd0 && issue_group_a == 10'd0);
        assert (!rd_en_a && !issue_valid_a && !issue_first_a && cap_rd_en_a == 4'd0);
        // a search starts with a checked set, so it lasts more than one cycle
        assert (!commit_apply_a || state_a == APPLY);
        assert ((state_a < START && state_a != DRAIN) || configured_a);
        assert (!configured_a || state_a == CHECK || settings_ok_a);
        assert ((state_a <= START && state_a != DRAIN) || cycle_last_a == 8'(cfg_sample_count[11:3] - 9'd1));
      end

      // the edge that the mutant's schedule missed
      if (since == 2'd1) begin
        assert (status_b[22:8] == status_a[22:8] && cycle_b == 8'd0 && read_b == read_a);
        assert (inside_b == inside_q && issue_b == issue_q && status_q[14:0] == {SEARCH, 11'd0});
        assert (control_b[1:0] == 2'b11 && plan_group_b == 10'd0);
      end

      // one cycle behind the RTL
      if (since >= 2'd2 && !done) begin
        assert (status_b == status_q && inside_b == inside_q && issue_b == issue_q);
      end
`endif
`endif
    end
  end

endmodule
