// ------------------------------------------------------------------
// peak_93_miter.sv   tmu_peak against its mutant 93
// ------------------------------------------------------------------

// Mutant 93 leaves the carry rows of the carry-save register uncleared at
// meas_start. The clear of save_en in the same cycle disables them, and
// each register after them holds a value that differs only while its own
// enable is low. The lemmas state that, stage by stage, so that the proof
// is inductive; OUTPUTS_ONLY leaves them out for the control's search.

module peak_93_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        meas_start,
  input logic [1:0]  lag_wr_en,
  input logic [7:0]  lag_wr_addr,
  input logic [95:0] lag_wr_data,
  input logic        lags_done
);

  logic         valid_a, valid_b;
  logic [8:0]   index_a, index_b;
  logic [95:0]  carry_a, carry_b, magnitude_a, magnitude_b;
  logic [1:0]   save_en_a, save_en_b, magnitude_en_a, magnitude_en_b;
  logic         pair_valid_a, pair_valid_b;
  logic [8:0]   pair_index_a, pair_index_b;
  logic [47:0]  pair_magnitude_a, pair_magnitude_b, best_a, best_b;
  logic [220:0] upstream_a, upstream_b;

  peak_rtl u_rtl (
    .clk, .rst_n, .scan_en (1'b0), .meas_start, .lag_wr_en, .lag_wr_addr, .lag_wr_data, .lags_done,
    .peak_valid (valid_a), .peak_index (index_a),
    .f_save_carry (carry_a), .f_save_en (save_en_a), .f_magnitude (magnitude_a),
    .f_magnitude_en (magnitude_en_a), .f_pair_valid (pair_valid_a), .f_pair_index (pair_index_a),
    .f_pair_magnitude (pair_magnitude_a), .f_best_magnitude (best_a), .f_upstream (upstream_a)
  );

  peak_mutant u_mutant (
    .clk, .rst_n, .scan_en (1'b0), .meas_start, .lag_wr_en, .lag_wr_addr, .lag_wr_data, .lags_done,
    .peak_valid (valid_b), .peak_index (index_b),
    .f_save_carry (carry_b), .f_save_en (save_en_b), .f_magnitude (magnitude_b),
    .f_magnitude_en (magnitude_en_b), .f_pair_valid (pair_valid_b), .f_pair_index (pair_index_b),
    .f_pair_magnitude (pair_magnitude_b), .f_best_magnitude (best_b), .f_upstream (upstream_b)
  );

  // Both copies start in reset; any state before that is allowed.
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
    if (started) begin
      // the outputs
      assert (valid_a == valid_b && index_a == index_b);
`ifndef OUTPUTS_ONLY
      // registers that the mutant does not reach
      assert (upstream_a == upstream_b && save_en_a == save_en_b && magnitude_en_a == magnitude_en_b
              && pair_valid_a == pair_valid_b);
      // a stale carry row, magnitude or pair only while it is disabled
      assert (carry_a == carry_b || save_en_a == 2'b00);
      assert (magnitude_a == magnitude_b || magnitude_en_a == 2'b00);
      assert ((pair_index_a == pair_index_b && pair_magnitude_a == pair_magnitude_b) || !pair_valid_a);
      assert (best_a == best_b);
`endif
    end
  end

endmodule
