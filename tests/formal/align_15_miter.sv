// ------------------------------------------------------------------
// align_15_miter.sv   tmu_align against mutant 15
// ------------------------------------------------------------------

// Mutant 15 ties the test enable of capture bank 3's read register gate
// high, so that register loads at every edge instead of after the bank's
// read. The miter drives the RTL's aligner and the mutant from one
// sequencer, whose configuration and handshakes are free, and asserts that
// their outputs agree. Bank 3's read data change only at an edge at which
// the bank reads, as in the kit's SRAM model; the other banks' read data
// are free. A read at an edge in core reset is not followed by a load of
// the RTL's register, which then lags the bank (stale). Ghost registers
// follow the first plan, issue and access after each reset (wait_*); the
// lemmas tie them to the stale flag so that the proof is inductive.
// ANY_READ_DATA lets bank 3's read data change at every edge for the
// control, and OUTPUTS_ONLY leaves the lemmas out for the controls' search.

module align_15_miter (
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
  input logic [191:0] other_rdata,
  input logic [63:0]  read_word,
  input logic [127:0] ref_rdata
);

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic [3:0] cap_rd_en;
  logic       issue_valid, issue_first;
  logic [9:0] issue_group;
  logic [3:0] issue_shift;
  logic       search, waiting, cycle_zero, plan_valid, plan_first;

  sequencer_probe u_sequencer (
    .clk, .rst_n, .scan_en (1'b0), .cfg_cap_len, .cfg_ref_len, .cfg_lag_first, .cfg_lag_count, .cfg_sample_count,
    .commit_pending, .commit_apply (), .configured (), .busy (), .cfg_error (), .meas_start (),
    .rx_open (), .ref_open (), .rx_accepted, .ref_accepted, .rx_done, .ref_done,
    .rd_en (), .cap_rd_en, .cap_addr (), .ref_addr (), .issue_valid, .issue_first, .issue_group, .issue_shift,
    .error_result (), .result_taken,
    .f_search (search), .f_waiting (waiting), .f_cycle_zero (cycle_zero), .f_plan_valid (plan_valid),
    .f_plan_first (plan_first)
  );

  // ------------------------------------------------------------------
  // Bank 3 read data
  // ------------------------------------------------------------------

  logic [63:0] bank_3_rdata;

  always @(posedge clk) begin
`ifdef ANY_READ_DATA
    bank_3_rdata <= read_word;
`else
    if (cap_rd_en[3]) bank_3_rdata <= read_word;
`endif
  end

  // ------------------------------------------------------------------
  // Aligners
  // ------------------------------------------------------------------

  logic                 win_valid_a, win_valid_b, win_first_a, win_first_b;
  logic [9:0]           win_group_a, win_group_b;
  logic [511:0]         lane_rx_a, lane_rx_b;
  logic [127:0]         win_ref_a, win_ref_b;
  logic [63:0]          bank_3_a, bank_3_b;
  logic [3:0]           access_read_a, access_read_b;
  logic                 access_valid, access_valid_b, bank_valid, bank_valid_b;
  logic [581:0]         registers_a, registers_b;

  align_rtl u_align_rtl (
    .clk, .rst_n, .scan_en (1'b0), .cap_rdata ({bank_3_rdata, other_rdata}), .ref_rdata, .cap_read (cap_rd_en),
    .issue_valid, .issue_first, .issue_group, .issue_shift,
    .win_valid (win_valid_a), .win_first (win_first_a), .win_group (win_group_a), .lane_rx (lane_rx_a),
    .win_ref (win_ref_a),
    .f_bank_3 (bank_3_a), .f_access_read (access_read_a), .f_access_valid (access_valid),
    .f_bank_valid (bank_valid), .f_registers (registers_a)
  );

  align_mutant u_align_mutant (
    .clk, .rst_n, .scan_en (1'b0), .cap_rdata ({bank_3_rdata, other_rdata}), .ref_rdata, .cap_read (cap_rd_en),
    .issue_valid, .issue_first, .issue_group, .issue_shift,
    .win_valid (win_valid_b), .win_first (win_first_b), .win_group (win_group_b), .lane_rx (lane_rx_b),
    .win_ref (win_ref_b),
    .f_bank_3 (bank_3_b), .f_access_read (access_read_b), .f_access_valid (access_valid_b),
    .f_bank_valid (bank_valid_b), .f_registers (registers_b)
  );

  // ------------------------------------------------------------------
  // Ghost state
  // ------------------------------------------------------------------

  logic started = 1'b0;
  logic stale, wait_plan, wait_issue, wait_access;

  always @(posedge clk) begin
    started <= 1'b1;
    stale   <= !started || (!rst_n && cap_rd_en[3]) || (stale && !access_read_a[3]);
    if (!rst_n) begin
      wait_plan   <= 1'b1;
      wait_issue  <= 1'b1;
      wait_access <= 1'b1;
    end else begin
      if (plan_valid) wait_plan <= 1'b0;
      if (issue_valid) wait_issue <= 1'b0;
      if (access_valid) wait_access <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Assumptions and assertions
  // ------------------------------------------------------------------

  always @(*) begin
    // in reset, every register the same in both copies
    if (!started) begin
      assume (!rst_n);
      assume (bank_3_a == bank_3_b && registers_a == registers_b);
      assume (win_valid_a == win_valid_b && win_first_a == win_first_b && win_group_a == win_group_b
              && win_ref_a == win_ref_b);
    end

    if (started) begin
      // what the aligner gives the lanes
      assert (win_valid_a == win_valid_b && win_first_a == win_first_b && win_group_a == win_group_b);
      assert (lane_rx_a == lane_rx_b && win_ref_a == win_ref_b);
`ifndef OUTPUTS_ONLY
      // registers that the mutant does not reach
      assert (registers_a == registers_b);

      // bank 3's register, current unless a read was cut by a reset
      assert (stale || (bank_3_a == bank_3_b && (access_read_a[3] || bank_3_rdata == bank_3_b)));
      assert (!stale || wait_access);

      // the first plan after a reset is a first cycle, which reads every bank
      assert (!waiting || cycle_zero);
      assert (!wait_plan || !search || cycle_zero || (plan_valid && plan_first));
      assert (!wait_plan || !plan_valid || plan_first);
      assert (!wait_plan || (wait_issue && !issue_valid));
      assert (!wait_issue || (wait_access && !access_valid));
      assert (!wait_access || !bank_valid);
      assert (wait_plan || !wait_issue || (issue_valid && cap_rd_en[3]));
      assert (wait_issue || !wait_access || (access_valid && access_read_a[3]));
`endif
    end
  end

endmodule
