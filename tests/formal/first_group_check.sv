// ------------------------------------------------------------------
// first_group_check.sv   the lanes' group tag is 0 until the first group
// ------------------------------------------------------------------

// The sequencer and the aligner, with every other input free, give the
// lanes group tag 0 from a core reset until a group's first cycle has
// reached them. lane_21_miter.sv assumes this. Ghost registers record
// whether a first cycle has stood at each stage since the reset; the
// lemmas tie them to the stages' tags. The schedule's gate is closed while
// the streams are open, so a lemma states that the schedule then holds the
// cycle and group 0 that START loaded. OUTPUTS_ONLY leaves the lemmas out
// for the control's search, whose sequencer starts counting at group 1.

module first_group_check (
  input logic         clk,
  input logic         rst_n,
  input logic [10:0]  cfg_cap_len,
  input logic [9:0]   cfg_ref_len,
  input logic [11:0]  cfg_lag_first,
  input logic [9:0]   cfg_lag_count,
  input logic [11:0]  cfg_sample_count,
  input logic         commit_pending,
  input logic         rx_accepted,
  input logic         ref_accepted,
  input logic         rx_done,
  input logic         ref_done,
  input logic         result_taken,
  input logic [255:0] cap_rdata,
  input logic [127:0] ref_rdata
);

  logic [3:0] cap_rd_en;
  logic       issue_valid, issue_first;
  logic [9:0] issue_group;
  logic [3:0] issue_shift;
  logic       search, waiting, cycle_zero, plan_first;
  logic [9:0] group, plan_group;

  sequencer_probe u_sequencer (
    .clk, .rst_n, .scan_en (1'b0), .cfg_cap_len, .cfg_ref_len, .cfg_lag_first, .cfg_lag_count, .cfg_sample_count,
    .commit_pending, .commit_apply (), .configured (), .busy (), .cfg_error (), .meas_start (),
    .rx_open (), .ref_open (), .rx_accepted, .ref_accepted, .rx_done, .ref_done,
    .rd_en (), .cap_rd_en, .cap_addr (), .ref_addr (), .issue_valid, .issue_first, .issue_group, .issue_shift,
    .error_result (), .result_taken,
    .f_search (search), .f_waiting (waiting), .f_cycle_zero (cycle_zero), .f_group (group), .f_plan_first (plan_first),
    .f_plan_group (plan_group)
  );

  logic       win_valid, win_first;
  logic [9:0] win_group;
  logic       access_first, bank_first;
  logic [9:0] access_group, bank_group;

  align_probe u_align (
    .clk, .rst_n, .scan_en (1'b0), .cap_rdata, .ref_rdata, .cap_read (cap_rd_en),
    .issue_valid, .issue_first, .issue_group, .issue_shift,
    .win_valid, .win_first, .win_group, .lane_rx (), .win_ref (),
    .f_access_first (access_first), .f_access_group (access_group), .f_bank_first (bank_first),
    .f_bank_group (bank_group)
  );

  logic started = 1'b0;
  logic seen_plan, seen_issue, seen_access, seen_bank, seen_win;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      seen_plan   <= 1'b0;
      seen_issue  <= 1'b0;
      seen_access <= 1'b0;
      seen_bank   <= 1'b0;
      seen_win    <= 1'b0;
    end else begin
      seen_plan   <= seen_plan | plan_first;
      seen_issue  <= seen_issue | issue_first;
      seen_access <= seen_access | access_first;
      seen_bank   <= seen_bank | bank_first;
      seen_win    <= seen_win | win_first;
    end
  end

  always @(*) begin
    if (!started) assume (!rst_n);
    if (started && rst_n) begin
      assert (seen_win || win_group == 10'd0);
`ifndef OUTPUTS_ONLY
      assert (!(group != 10'd0 || (search && !cycle_zero)) || seen_plan || plan_first);
      assert (!waiting || (cycle_zero && group == 10'd0));
      assert (seen_plan || plan_group == 10'd0);
      assert (seen_plan == (seen_issue | issue_first));
      assert (seen_issue || issue_group == 10'd0);
      assert (seen_issue == (seen_access | access_first));
      assert (seen_access || access_group == 10'd0);
      assert (seen_access == (seen_bank | bank_first));
      assert (seen_bank || bank_group == 10'd0);
      assert (seen_bank == (seen_win | win_first));
`endif
    end
  end

endmodule
