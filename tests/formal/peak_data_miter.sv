// ------------------------------------------------------------------
// peak_data_miter.sv   tmu_peak reads write data only where enabled
// ------------------------------------------------------------------

// Two copies of tmu_peak see the same inputs except the lag write data,
// which may differ in each half whose write enable is low. The miter
// asserts that their outputs agree. The lemmas state, stage by stage, that
// a register that differs is disabled.
//
// The copies' squarers are the same function of the snooped data. So that
// the solver need not prove two multipliers equal, the second copy takes
// the first copy's squares wherever its snooped half equals the first
// copy's (an equal function of equal inputs), and its own otherwise. The
// control lets a pair count as valid in every cycle in both copies; with
// OUTPUTS_ONLY the lemmas are left out for its search.

module peak_data_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        meas_start,
  input logic [1:0]  lag_wr_en,
  input logic [7:0]  lag_wr_addr,
  input logic [95:0] data_a,
  input logic [95:0] data_b,
  input logic        lags_done
);

  logic         valid_a, valid_b;
  logic [8:0]   index_a, index_b;
  logic [1:0]   snoop_en_a, snoop_en_b, save_en_a, save_en_b, magnitude_en_a, magnitude_en_b;
  logic [95:0]  snoop_a, snoop_b, sum_a, sum_b, carry_a, carry_b, magnitude_a, magnitude_b;
  logic [191:0] square_a, square_b;
  logic         pair_valid_a, pair_valid_b;
  logic [8:0]   pair_index_a, pair_index_b;
  logic [47:0]  pair_magnitude_a, pair_magnitude_b, best_a, best_b;
  logic [26:0]  upstream_a, upstream_b;

  peak_rtl u_rtl (
    .clk, .rst_n, .scan_en (1'b0), .meas_start, .lag_wr_en, .lag_wr_addr, .lag_wr_data (data_a), .lags_done,
    .peak_valid (valid_a), .peak_index (index_a),
    .f_snoop_en (snoop_en_a), .f_snoop_data (snoop_a), .f_square (square_a), .f_save_sum (sum_a),
    .f_save_carry (carry_a), .f_save_en (save_en_a), .f_magnitude (magnitude_a),
    .f_magnitude_en (magnitude_en_a), .f_pair_valid (pair_valid_a), .f_pair_index (pair_index_a),
    .f_pair_magnitude (pair_magnitude_a), .f_best_magnitude (best_a), .f_upstream (upstream_a)
  );

  peak_twin u_twin (
    .clk, .rst_n, .scan_en (1'b0), .meas_start, .lag_wr_en, .lag_wr_addr, .lag_wr_data (data_b), .lags_done,
    .peak_valid (valid_b), .peak_index (index_b),
    .f_snoop_en (snoop_en_b), .f_snoop_data (snoop_b), .f_square (square_b), .f_save_sum (sum_b),
    .f_save_carry (carry_b), .f_save_en (save_en_b), .f_magnitude (magnitude_b),
    .f_magnitude_en (magnitude_en_b), .f_pair_valid (pair_valid_b), .f_pair_index (pair_index_b),
    .f_pair_magnitude (pair_magnitude_b), .f_best_magnitude (best_b), .f_upstream (upstream_b),
    .f_twin_data (snoop_a), .f_twin_square (square_a)
  );

  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
    // a half of the write data is the same wherever its write enable is high
    for (int b = 0; b < 2; b++)
      if (lag_wr_en[b]) assume (data_a[48*b +: 48] == data_b[48*b +: 48]);
    if (started) begin
      assert (valid_a == valid_b && index_a == index_b);
`ifndef OUTPUTS_ONLY
      assert (upstream_a == upstream_b && snoop_en_a == snoop_en_b && save_en_a == save_en_b
              && magnitude_en_a == magnitude_en_b && pair_valid_a == pair_valid_b);
      for (int b = 0; b < 2; b++) begin
        assert (snoop_a[48*b +: 48] == snoop_b[48*b +: 48] || !snoop_en_a[b]);
        assert ((sum_a[48*b +: 48] == sum_b[48*b +: 48] && carry_a[48*b +: 48] == carry_b[48*b +: 48])
                || !save_en_a[b]);
        assert (magnitude_a[48*b +: 48] == magnitude_b[48*b +: 48] || !magnitude_en_a[b]);
      end
      assert ((pair_index_a == pair_index_b && pair_magnitude_a == pair_magnitude_b) || !pair_valid_a);
      assert (best_a == best_b);
`endif
    end
  end

endmodule
