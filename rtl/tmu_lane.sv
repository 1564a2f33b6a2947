// ------------------------------------------------------------------
// tmu_lane.sv   complex multipliers, carry-save trees and accumulators
// ------------------------------------------------------------------

module tmu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         win_valid,
  input  logic         win_first,
  input  logic [9:0]   win_group,
  input  logic [127:0] rx,
  input  logic [127:0] ref_data,

  output logic         pass_valid,
  output logic [9:0]   pass_group,
  output logic [31:0]  pass_i,
  output logic [31:0]  pass_q
);

  // ------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------

  // Every partial product row is kept non-negative by inverting its sign
  // bit, which adds 2^8 at the row's weight (348,160 over the 64 rows of a
  // component). ROW_BIAS is 2^19 less those offsets, so the tree total is
  // the correlation plus 2^19 and always lies in [0, 2^20). No carry out of
  // a tree row can then be lost, and flipping bit 19 of the final sum row
  // recovers the signed value.
  localparam logic [19:0] ROW_BIAS = 20'h2B000;

  // radix-4 Booth digit of bits {2j+1, 2j, 2j-1}, as {neg, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // digit times x, ones' complement when negative, sign bit inverted
  function automatic logic [8:0] booth_row(input logic [7:0] x, input logic [2:0] digit);
    logic [8:0] magnitude;
    logic [8:0] row;
    magnitude = ({x[7], x} & {9{digit[0]}}) | ({x, 1'b0} & {9{digit[1]}});
    row = magnitude ^ {9{digit[2]}};
    return {~row[8], row[7:0]};
  endfunction

  // 3:2 compressor on one digit group, {carry, sum}. The free carry-in
  // position takes one of the group's negation bits.
  function automatic logic [25:0] group_compress(input logic [12:0] x, input logic [12:0] y,
                                                 input logic [12:0] z, input logic slot);
    return {(x[11:0] & y[11:0]) | (x[11:0] & z[11:0]) | (y[11:0] & z[11:0]), slot, x ^ y ^ z};
  endfunction

  // 3:2 compressor on the 20-bit tree rows, {carry, sum}
  function automatic logic [39:0] tree_compress(input logic [19:0] x, input logic [19:0] y,
                                                input logic [19:0] z);
    return {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), 1'b0, x ^ y ^ z};
  endfunction

  // ------------------------------------------------------------------
  // Control pipeline
  // ------------------------------------------------------------------

  logic operand_valid;
  logic operand_first;
  logic partial_valid;
  logic partial_first;
  logic tree_valid;
  logic tree_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      tree_valid    <= 1'b0;
      tree_first    <= 1'b0;
      pass_valid    <= 1'b0;
    end else begin
      operand_valid <= win_valid;
      operand_first <= win_first;
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      tree_valid    <= partial_valid;
      tree_first    <= partial_first;
      pass_valid    <= tree_first;
    end
  end

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  // The gates open during reset so that the synchronous reset reaches the
  // gated registers.
  logic data_enable;
  logic data_clk;
  logic pass_enable;
  logic pass_clk;

  assign data_enable = win_valid | win_first | operand_valid | operand_first | partial_valid | partial_first
                     | tree_valid | tree_first | ~rst_n;
  assign pass_enable = tree_first | ~rst_n;

  tmu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  tmu_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  // ------------------------------------------------------------------
  // Edge 4: operand register
  // ------------------------------------------------------------------

  // reference recoding
  logic [11:0] ref_i_digits [8];
  logic [11:0] ref_q_digits [8];

  for (genvar m = 0; m < 8; m++) begin : g_recode
    logic [8:0] ref_i_bits;
    logic [8:0] ref_q_bits;

    assign ref_i_bits = {ref_data[16*m +: 8], 1'b0};
    assign ref_q_bits = {ref_data[16*m+8 +: 8], 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_digit
      assign ref_i_digits[m][3*j +: 3] = booth_digit(ref_i_bits[2*j +: 3]);
      assign ref_q_digits[m][3*j +: 3] = booth_digit(ref_q_bits[2*j +: 3]);
    end
  end

  logic [127:0] operand_rx;
  logic [11:0]  operand_c [8];
  logic [11:0]  operand_d [8];
  logic [9:0]   operand_group;

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      operand_rx    <= '0;
      operand_group <= '0;
      for (int m = 0; m < 8; m++) begin
        operand_c[m] <= '0;
        operand_d[m] <= '0;
      end
    end else begin
      operand_rx    <= rx;
      operand_group <= win_group;
      for (int m = 0; m < 8; m++) begin
        operand_c[m] <= ref_i_digits[m];
        operand_d[m] <= ref_q_digits[m];
      end
    end
  end

  // ------------------------------------------------------------------
  // Edge 5: partial-sum register
  // ------------------------------------------------------------------

  // Rows are grouped by Booth digit j (weight 4^j), 16 rows a group: the
  // two products of each of the 8 samples. Component 0 is I = ac + bd,
  // component 1 is Q = bc - ad with the digits of d negated.
  logic [8:0]  booth_rows [2][4][16];
  logic [13:0] booth_negs [2][4];

  for (genvar m = 0; m < 8; m++) begin : g_select
    logic [7:0] a;
    logic [7:0] b;

    assign a = operand_rx[16*m +: 8];
    assign b = operand_rx[16*m+8 +: 8];

    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [2:0] c_digit;
      logic [2:0] d_digit;
      logic [2:0] minus_d_digit;

      assign c_digit       = operand_c[m][3*j +: 3];
      assign d_digit       = operand_d[m][3*j +: 3];
      assign minus_d_digit = {~d_digit[2], d_digit[1:0]};

      // I: ac + bd
      assign booth_rows[0][j][2*m]   = booth_row(a, c_digit);
      assign booth_rows[0][j][2*m+1] = booth_row(b, d_digit);

      // Q: bc + a(-d)
      assign booth_rows[1][j][2*m]   = booth_row(b, c_digit);
      assign booth_rows[1][j][2*m+1] = booth_row(a, minus_d_digit);

      if (m < 7) begin : g_negs
        assign booth_negs[0][j][2*m]   = c_digit[2];
        assign booth_negs[0][j][2*m+1] = d_digit[2];
        assign booth_negs[1][j][2*m]   = c_digit[2];
        assign booth_negs[1][j][2*m+1] = minus_d_digit[2];
      end
    end
  end

  // Wallace reduction of each digit group, 16 rows to 2 in six levels.
  // Fourteen of the sixteen negation bits ride in the empty carry-in
  // positions. The other two are the signs of the last sample's digits,
  // registered once for both components.
  logic [12:0] group_sum_row   [2][4];
  logic [12:0] group_carry_row [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_component
    for (genvar j = 0; j < 4; j++) begin : g_group
      logic [12:0] level0 [16];
      logic [12:0] level1 [11];
      logic [12:0] level2 [8];
      logic [12:0] level3 [6];
      logic [12:0] level4 [4];
      logic [12:0] level5 [3];
      logic [13:0] negs;

      assign negs = booth_negs[p][j];

      for (genvar k = 0; k < 16; k++) begin : g_row
        assign level0[k] = {4'b0, booth_rows[p][j][k]};
      end

      // 16 to 11
      for (genvar f = 0; f < 5; f++) begin : g_level1
        assign {level1[5 + f], level1[f]} = group_compress(level0[3*f], level0[3*f+1], level0[3*f+2], negs[f]);
      end
      assign level1[10] = level0[15];

      // 11 to 8
      for (genvar f = 0; f < 3; f++) begin : g_level2
        assign {level2[3 + f], level2[f]} = group_compress(level1[3*f], level1[3*f+1], level1[3*f+2], negs[5 + f]);
      end
      assign level2[6] = level1[9];
      assign level2[7] = level1[10];

      // 8 to 6
      for (genvar f = 0; f < 2; f++) begin : g_level3
        assign {level3[2 + f], level3[f]} = group_compress(level2[3*f], level2[3*f+1], level2[3*f+2], negs[8 + f]);
      end
      assign level3[4] = level2[6];
      assign level3[5] = level2[7];

      // 6 to 4
      for (genvar f = 0; f < 2; f++) begin : g_level4
        assign {level4[2 + f], level4[f]} = group_compress(level3[3*f], level3[3*f+1], level3[3*f+2], negs[10 + f]);
      end

      // 4 to 3
      assign {level5[1], level5[0]} = group_compress(level4[0], level4[1], level4[2], negs[12]);
      assign level5[2] = level4[3];

      // 3 to 2
      assign {group_carry_row[p][j], group_sum_row[p][j]} = group_compress(level5[0], level5[1], level5[2], negs[13]);
    end
  end

  // The top bit of a group's sum row is always zero: only one carry
  // reaches column 12 of the last level.
  logic [11:0] partial_sum   [2][4];
  logic [12:0] partial_carry [2][4];
  logic [3:0]  partial_c_sign;
  logic [3:0]  partial_d_sign;
  logic [9:0]  partial_group;

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      partial_group  <= '0;
      partial_c_sign <= '0;
      partial_d_sign <= '0;
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 4; j++) begin
          partial_sum[p][j]   <= '0;
          partial_carry[p][j] <= '0;
        end
      end
    end else begin
      partial_group <= operand_group;
      for (int j = 0; j < 4; j++) begin
        partial_c_sign[j] <= operand_c[7][3*j+2];
        partial_d_sign[j] <= operand_d[7][3*j+2];
      end
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 4; j++) begin
          partial_sum[p][j]   <= group_sum_row[p][j][11:0];
          partial_carry[p][j] <= group_carry_row[p][j];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Edge 6: tree register
  // ------------------------------------------------------------------

  logic [19:0] final_sum   [2];
  logic [19:0] final_carry [2];

  for (genvar p = 0; p < 2; p++) begin : g_tree
    logic [19:0] level0 [10];
    logic [19:0] level1 [7];
    logic [19:0] level2 [5];
    logic [19:0] level3 [4];
    logic [19:0] level4 [3];
    logic [6:0]  spare_low;
    logic [6:0]  spare_high;

    // groups at weight 4^j
    for (genvar j = 0; j < 4; j++) begin : g_align
      assign level0[2*j]   = 20'(partial_sum[p][j]) << (2*j);
      assign level0[2*j+1] = 20'(partial_carry[p][j]) << (2*j);
    end

    // spare negation bits at weights 4^j, with the bias in the free columns
    for (genvar j = 0; j < 4; j++) begin : g_spare
      assign spare_low[2*j] = partial_c_sign[j];
    end
    if (p == 0) begin : g_spare_i
      for (genvar j = 0; j < 4; j++) begin : g_digit
        assign spare_high[2*j] = partial_d_sign[j];
      end
    end else begin : g_spare_q
      for (genvar j = 0; j < 4; j++) begin : g_digit
        assign spare_high[2*j] = ~partial_d_sign[j];
      end
    end
    for (genvar j = 0; j < 3; j++) begin : g_spare_gap
      assign spare_low[2*j+1]  = 1'b0;
      assign spare_high[2*j+1] = 1'b0;
    end
    assign level0[8] = ROW_BIAS | 20'(spare_low);
    assign level0[9] = 20'(spare_high);

    // 10 to 7
    for (genvar f = 0; f < 3; f++) begin : g_level1
      assign {level1[3 + f], level1[f]} = tree_compress(level0[3*f], level0[3*f+1], level0[3*f+2]);
    end
    assign level1[6] = level0[9];

    // 7 to 5
    for (genvar f = 0; f < 2; f++) begin : g_level2
      assign {level2[2 + f], level2[f]} = tree_compress(level1[3*f], level1[3*f+1], level1[3*f+2]);
    end
    assign level2[4] = level1[6];

    // 5 to 4
    assign {level3[1], level3[0]} = tree_compress(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];
    assign level3[3] = level2[4];

    // 4 to 3
    assign {level4[1], level4[0]} = tree_compress(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    // 3 to 2
    assign {final_carry[p], final_sum[p]} = tree_compress(level4[0], level4[1], level4[2]);
  end

  // The sum row is stored with bit 19 inverted, which removes the 2^19
  // bias and makes it a 20-bit two's complement value. Bit 2 of the carry
  // row is always zero because column 1 holds a single bit after the first
  // level. The high carry part holds bits 19 to 3, indexed from 0 so that
  // every reader of the RTL numbers its bits alike.
  logic [19:0] tree_sum_row   [2];
  logic [16:0] tree_carry_high [2];
  logic        tree_carry_low  [2];
  logic [9:0]  tree_group;

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      tree_group <= '0;
      for (int p = 0; p < 2; p++) begin
        tree_sum_row[p]    <= '0;
        tree_carry_high[p] <= '0;
        tree_carry_low[p]  <= 1'b0;
      end
    end else begin
      tree_group <= partial_group;
      for (int p = 0; p < 2; p++) begin
        tree_sum_row[p]    <= {~final_sum[p][19], final_sum[p][18:0]};
        tree_carry_high[p] <= final_carry[p][19:3];
        tree_carry_low[p]  <= final_carry[p][1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Edge 7: accumulators and pass registers
  // ------------------------------------------------------------------

  logic [31:0] accumulator [2];
  logic [31:0] passed      [2];
  logic [31:0] acc_next    [2];

  for (genvar p = 0; p < 2; p++) begin : g_accumulate
    logic [31:0] acc_base;
    logic [31:0] addend_sum;
    logic [31:0] addend_carry;
    logic [31:0] step_sum;
    logic [31:0] step_carry;

    // load on the first cycle of a group
    assign acc_base     = accumulator[p] & {32{~tree_first}};
    assign addend_sum   = {{12{tree_sum_row[p][19]}}, tree_sum_row[p]};
    assign addend_carry = {12'b0, tree_carry_high[p], 1'b0, tree_carry_low[p], 1'b0};

    assign step_sum   = acc_base ^ addend_sum ^ addend_carry;
    assign step_carry = {(acc_base[30:0] & addend_sum[30:0]) | (acc_base[30:0] & addend_carry[30:0])
                         | (addend_sum[30:0] & addend_carry[30:0]), 1'b0};
    assign acc_next[p] = step_sum + step_carry;
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        accumulator[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        accumulator[p] <= acc_next[p];
      end
    end
  end

  // old value out on the first cycle of a group
  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_group <= '0;
      for (int p = 0; p < 2; p++) begin
        passed[p] <= '0;
      end
    end else begin
      pass_group <= tree_group;
      for (int p = 0; p < 2; p++) begin
        passed[p] <= accumulator[p];
      end
    end
  end

  assign pass_i = passed[0];
  assign pass_q = passed[1];

endmodule
