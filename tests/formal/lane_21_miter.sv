// ------------------------------------------------------------------
// lane_21_miter.sv   tmu_lane and tmu_lag_writer against mutant 21
// ------------------------------------------------------------------

// Mutant 21 moves the reset of one partial-sum register of a lane to its
// neighbour, so that register keeps a stale value through a core reset.
// The miter sets the RTL's lane and its mutant, each with a lag writer,
// side by side as lane 1; lanes 0, 2 and 3 give the writers any values,
// the same to both. It asserts that the writers' outputs agree, the write
// data wherever its write enable is set. Ghost registers follow where the
// stale value can stand (stale_*) and whether a group's first cycle has
// passed each stage since the reset (seen_*); the lemmas tie them to the
// copies' registers so that the proof is inductive.
//
// The proof assumes that the lanes' group tag is 0 from a core reset until
// the first group starts, as the sequencer and aligner give it (proved by
// first_group_check.sv). NO_FIRST_GROUP_ASSUMPTION drops that assumption
// for the control, and OUTPUTS_ONLY drops the lemmas for its search.

module lane_21_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         win_valid,
  input logic         win_first,
  input logic [9:0]   win_group,
  input logic [127:0] rx,
  input logic [127:0] ref_data,
  input logic [9:0]   cfg_lag_count,
  input logic [4:0]   cfg_lag_shift,
  input logic         meas_start,
  input logic [95:0]  other_i,
  input logic [95:0]  other_q
);

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  logic         pass_valid_a, pass_valid_b;
  logic [9:0]   pass_group_a, pass_group_b;
  logic [31:0]  pass_i_a, pass_i_b, pass_q_a, pass_q_b;
  logic [95:0]  partial_a, partial_b;
  logic [75:0]  tree_a, tree_b;
  logic [63:0]  acc_a, acc_b;
  logic         data_enable, data_enable_b, pass_enable, pass_enable_b;
  logic         operand_first, operand_first_b, partial_first, partial_first_b, tree_first, tree_first_b;
  logic [9:0]   operand_group_a, operand_group_b, partial_group_a, partial_group_b;
  logic [9:0]   tree_group_a, tree_group_b;
  logic [437:0] lane_up_a, lane_up_b;

  lane_rtl u_lane_rtl (
    .clk, .rst_n, .scan_en (1'b0), .win_valid, .win_first, .win_group, .rx, .ref_data,
    .pass_valid (pass_valid_a), .pass_group (pass_group_a), .pass_i (pass_i_a), .pass_q (pass_q_a),
    .f_partial_sum (partial_a), .f_tree_rows (tree_a), .f_accumulator (acc_a),
    .f_data_enable (data_enable), .f_pass_enable (pass_enable), .f_operand_first (operand_first),
    .f_partial_first (partial_first), .f_tree_first (tree_first), .f_operand_group (operand_group_a),
    .f_partial_group (partial_group_a), .f_tree_group (tree_group_a), .f_upstream (lane_up_a)
  );

  lane_mutant u_lane_mutant (
    .clk, .rst_n, .scan_en (1'b0), .win_valid, .win_first, .win_group, .rx, .ref_data,
    .pass_valid (pass_valid_b), .pass_group (pass_group_b), .pass_i (pass_i_b), .pass_q (pass_q_b),
    .f_partial_sum (partial_b), .f_tree_rows (tree_b), .f_accumulator (acc_b),
    .f_data_enable (data_enable_b), .f_pass_enable (pass_enable_b), .f_operand_first (operand_first_b),
    .f_partial_first (partial_first_b), .f_tree_first (tree_first_b), .f_operand_group (operand_group_b),
    .f_partial_group (partial_group_b), .f_tree_group (tree_group_b), .f_upstream (lane_up_b)
  );

  // ------------------------------------------------------------------
  // Lag writers
  // ------------------------------------------------------------------

  logic [1:0]   wr_en_a, wr_en_b;
  logic [7:0]   wr_addr_a, wr_addr_b;
  logic [95:0]  wr_data_a, wr_data_b;
  logic         done_a, done_b, sat_a, sat_b;
  logic [255:0] hold_a, hold_b;
  logic [9:0]   hold_group_a, hold_group_b;
  logic         step_active_a, step_active_b;
  logic [1:0]   step_a, step_b, take_a, take_b;
  logic [131:0] shift_a, shift_b;
  logic [9:0]   writer_up_a, writer_up_b;

  writer_rtl u_writer_rtl (
    .clk, .rst_n, .scan_en (1'b0), .cfg_lag_count, .cfg_lag_shift, .meas_start,
    .pass_valid (pass_valid_a), .pass_group (pass_group_a),
    .pass_i ({other_i[95:32], pass_i_a, other_i[31:0]}), .pass_q ({other_q[95:32], pass_q_a, other_q[31:0]}),
    .wr_en (wr_en_a), .wr_addr (wr_addr_a), .wr_data (wr_data_a), .lags_done (done_a), .lag_sat (sat_a),
    .f_hold (hold_a), .f_hold_group (hold_group_a), .f_step_active (step_active_a), .f_step (step_a),
    .f_shift_data (shift_a), .f_shift_take (take_a), .f_writer_upstream (writer_up_a)
  );

  writer_mutant u_writer_mutant (
    .clk, .rst_n, .scan_en (1'b0), .cfg_lag_count, .cfg_lag_shift, .meas_start,
    .pass_valid (pass_valid_b), .pass_group (pass_group_b),
    .pass_i ({other_i[95:32], pass_i_b, other_i[31:0]}), .pass_q ({other_q[95:32], pass_q_b, other_q[31:0]}),
    .wr_en (wr_en_b), .wr_addr (wr_addr_b), .wr_data (wr_data_b), .lags_done (done_b), .lag_sat (sat_b),
    .f_hold (hold_b), .f_hold_group (hold_group_b), .f_step_active (step_active_b), .f_step (step_b),
    .f_shift_data (shift_b), .f_shift_take (take_b), .f_writer_upstream (writer_up_b)
  );

  // ------------------------------------------------------------------
  // Ghost state
  // ------------------------------------------------------------------

  logic started = 1'b0;
  logic seen_in, seen_operand, seen_partial, seen_tree;
  logic stale_partial, stale_tree, stale_acc, stale_pass;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      seen_in       <= 1'b0;
      seen_operand  <= 1'b0;
      seen_partial  <= 1'b0;
      seen_tree     <= 1'b0;
      stale_partial <= 1'b1;
      stale_tree    <= 1'b0;
      stale_acc     <= 1'b0;
      stale_pass    <= 1'b0;
    end else begin
      seen_in      <= seen_in | win_first;
      seen_operand <= seen_operand | operand_first;
      seen_partial <= seen_partial | partial_first;
      seen_tree    <= seen_tree | tree_first;
      if (data_enable) begin
        stale_partial <= 1'b0;
        stale_tree    <= stale_partial;
        stale_acc     <= stale_tree | (stale_acc & !tree_first);
      end
      if (pass_enable) stale_pass <= stale_acc;
    end
  end

  // ------------------------------------------------------------------
  // Assumptions and assertions
  // ------------------------------------------------------------------

  always @(*) begin
    if (!started) assume (!rst_n);
`ifndef NO_FIRST_GROUP_ASSUMPTION
    if (rst_n && !seen_in) assume (win_group == 10'd0);
`endif
    if (started) begin
      // what the writers give the lag banks and the peak search
      assert (wr_en_a == wr_en_b && wr_addr_a == wr_addr_b && done_a == done_b && sat_a == sat_b);
      assert (wr_data_a[47:0] == wr_data_b[47:0] || !wr_en_a[0]);
      assert (wr_data_a[95:48] == wr_data_b[95:48] || !wr_en_a[1]);
`ifndef OUTPUTS_ONLY
      // registers that the mutant does not reach
      assert (lane_up_a == lane_up_b && operand_group_a == operand_group_b
              && partial_group_a == partial_group_b && tree_group_a == tree_group_b
              && pass_valid_a == pass_valid_b && pass_group_a == pass_group_b);
      assert (hold_group_a == hold_group_b && step_active_a == step_active_b && step_a == step_b
              && take_a == take_b && writer_up_a == writer_up_b);
      // the group tag is 0 at each stage until a group's first cycle has passed it
      assert (seen_in == (seen_operand | operand_first));
      assert (seen_operand == (seen_partial | partial_first));
      assert (seen_partial == (seen_tree | tree_first));
      assert (seen_operand || operand_group_a == 10'd0);
      assert (seen_partial || partial_group_a == 10'd0);
      assert (seen_tree || tree_group_a == 10'd0);
      // where the stale value can stand
      assert (partial_a == partial_b || stale_partial);
      assert (tree_a == tree_b || stale_tree);
      assert (acc_a == acc_b || stale_acc);
      assert ((pass_i_a == pass_i_b && pass_q_a == pass_q_b) || stale_pass);
      assert (!stale_partial || !(stale_tree || stale_acc || stale_pass || seen_in));
      assert (!stale_tree || !(stale_acc || stale_pass || partial_first || seen_partial));
      assert (!(stale_partial || stale_tree || stale_acc) || !seen_tree);
      // the stale pass carries group 0, which the writer does not step through
      assert (!stale_pass || pass_group_a == 10'd0);
      assert (hold_a == hold_b || !step_active_a);
      assert (shift_a == shift_b || take_a == 2'b00);
`endif
    end
  end

endmodule
