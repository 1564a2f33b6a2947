// ------------------------------------------------------------------
// tmu_peak.sv   lag magnitudes and first largest peak
// ------------------------------------------------------------------

module tmu_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        meas_start,
  input  logic [1:0]  lag_wr_en,
  input  logic [7:0]  lag_wr_addr,
  input  logic [95:0] lag_wr_data,
  input  logic        lags_done,

  output logic        peak_valid,
  output logic [8:0]  peak_index
);

  // Each magnitude is I^2 + Q^2 from radix-4 Booth rows of both squares in
  // one carry-save tree. A row's sign bit is inverted and the sum of their
  // weights is added back as one constant row, so no row is sign extended.
  localparam int WIDTH  = 48;
  localparam int DIGITS = 12;
  localparam int ROWS   = 2 * DIGITS + 2;

  localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(2) << (24 + 2 * digit));
    end
    return value;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int steps;
    count = rows;
    steps = 0;
    while (count > 2) begin
      count = count - count / 3;
      steps++;
    end
    return steps;
  endfunction

  function automatic int rows_after(input int rows, input int steps);
    int count;
    count = rows;
    for (int step = 0; step < steps; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // {neg, two, one} of one radix-4 digit
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic neg;
    logic two;
    logic one;
    neg = bits[2];
    one = bits[1] ^ bits[0];
    two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    return {neg, two, one};
  endfunction

  // digit times the multiplicand, ones' complement when negative
  function automatic logic [24:0] booth_select(input logic [23:0] value, input logic [2:0] digit);
    logic [24:0] selected;
    selected = '0;
    if (digit[1])
      selected = {value, 1'b0};
    else if (digit[0])
      selected = {value[23], value};
    return selected ^ {25{digit[2]}};
  endfunction

  localparam int LEVELS = levels_to_two(ROWS);

  // ------------------------------------------------------------------
  // Snooped writes
  // ------------------------------------------------------------------

  logic [1:0]  snoop_en;
  logic [7:0]  snoop_addr;
  logic [95:0] snoop_data;
  logic        snoop_enable;
  logic        snoop_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      snoop_en <= '0;
    end
    else begin
      snoop_en <= lag_wr_en;
    end
  end

  // Each stage's data loads only behind its write enables, the only
  // place where the next stage reads it.
  assign snoop_enable = |lag_wr_en | meas_start | ~rst_n;

  tmu_clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (snoop_enable),
    .test_enable (scan_en),
    .gclk        (snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    if (!rst_n || meas_start) begin
      snoop_addr <= '0;
      snoop_data <= '0;
    end
    else begin
      snoop_addr <= lag_wr_addr;
      snoop_data <= lag_wr_data;
    end
  end

  // ------------------------------------------------------------------
  // Squares of both lags of a write
  // ------------------------------------------------------------------

  logic [WIDTH-1:0] square_sum [2];
  logic [WIDTH-1:0] square_carry [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [23:0]      lag_i;
    logic [23:0]      lag_q;
    logic [WIDTH-1:0] partial [ROWS];

    assign lag_i = snoop_data[48*bank+24 +: 24];
    assign lag_q = snoop_data[48*bank +: 24];

    // partial product rows, I digits then Q digits
    always_comb begin
      logic [2:0]  digit_i;
      logic [2:0]  digit_q;
      logic [24:0] product_i;
      logic [24:0] product_q;
      logic [2:0]  bits_i;
      logic [2:0]  bits_q;
      for (int row = 0; row < ROWS; row++) begin
        partial[row] = '0;
      end
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (digit == 0) begin
          bits_i = {lag_i[1:0], 1'b0};
          bits_q = {lag_q[1:0], 1'b0};
        end
        else begin
          bits_i = lag_i[2*digit-1 +: 3];
          bits_q = lag_q[2*digit-1 +: 3];
        end
        digit_i = booth_digit(bits_i);
        digit_q = booth_digit(bits_q);
        product_i = booth_select(lag_i, digit_i);
        product_q = booth_select(lag_q, digit_q);
        partial[digit][2*digit +: 25] = {!product_i[24], product_i[23:0]};
        partial[DIGITS+digit][2*digit +: 25] = {!product_q[24], product_q[23:0]};

        // the +1 of a negative digit goes below the next row
        if (digit < DIGITS - 1) begin
          partial[digit+1][2*digit] = digit_i[2];
          partial[DIGITS+digit+1][2*digit] = digit_q[2];
        end
        else begin
          partial[2*DIGITS][2*digit] = digit_i[2];
          partial[2*DIGITS+1][2*digit] = digit_q[2];
        end
      end
      partial[2*DIGITS+1] = partial[2*DIGITS+1] | SIGN_CORRECTION;
    end

    // carry-save reduction
    for (genvar depth = 0; depth < LEVELS; depth++) begin : g_depth
      localparam int INPUTS = rows_after(ROWS, depth);
      localparam int GROUPS = INPUTS / 3;

      logic [WIDTH-1:0] rows_in [INPUTS];
      logic [WIDTH-1:0] rows_out [INPUTS-GROUPS];

      if (depth == 0) begin : g_first
        for (genvar row = 0; row < INPUTS; row++) begin : g_row
          assign rows_in[row] = partial[row];
        end
      end
      else begin : g_next
        for (genvar row = 0; row < INPUTS; row++) begin : g_row
          assign rows_in[row] = g_depth[depth-1].rows_out[row];
        end
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = rows_in[3*group];
        assign b = rows_in[3*group+1];
        assign c = rows_in[3*group+2];
        assign rows_out[2*group] = a ^ b ^ c;
        assign rows_out[2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign rows_out[row-GROUPS] = rows_in[row];
      end
    end

    assign square_sum[bank] = g_depth[LEVELS-1].rows_out[0];
    assign square_carry[bank] = g_depth[LEVELS-1].rows_out[1];
  end

  // ------------------------------------------------------------------
  // Carry-save register and final add
  // ------------------------------------------------------------------

  logic [WIDTH-1:0] save_sum [2];
  logic [WIDTH-1:0] save_carry [2];
  logic [1:0]       save_en;
  logic [7:0]       save_addr;
  logic             save_enable;
  logic             save_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      save_en <= '0;
    end
    else begin
      save_en <= snoop_en;
    end
  end

  assign save_enable = |snoop_en | meas_start | ~rst_n;

  tmu_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_enable),
    .test_enable (scan_en),
    .gclk        (save_clk)
  );

  always_ff @(posedge save_clk) begin
    if (!rst_n || meas_start) begin
      save_addr <= '0;
      save_sum[0] <= '0;
      save_sum[1] <= '0;
      save_carry[0] <= '0;
      save_carry[1] <= '0;
    end
    else begin
      save_addr <= snoop_addr;
      save_sum[0] <= square_sum[0];
      save_sum[1] <= square_sum[1];
      save_carry[0] <= square_carry[0];
      save_carry[1] <= square_carry[1];
    end
  end

  logic [WIDTH-1:0] magnitude [2];
  logic [1:0]       magnitude_en;
  logic [7:0]       magnitude_addr;
  logic             magnitude_enable;
  logic             magnitude_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      magnitude_en <= '0;
    end
    else begin
      magnitude_en <= save_en;
    end
  end

  assign magnitude_enable = |save_en | meas_start | ~rst_n;

  tmu_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (!rst_n || meas_start) begin
      magnitude_addr <= '0;
      magnitude[0] <= '0;
      magnitude[1] <= '0;
    end
    else begin
      magnitude_addr <= save_addr;
      magnitude[0] <= save_sum[0] + save_carry[0];
      magnitude[1] <= save_sum[1] + save_carry[1];
    end
  end

  // ------------------------------------------------------------------
  // Larger of the pair, even lag on a tie
  // ------------------------------------------------------------------

  logic             pair_valid;
  logic [8:0]       pair_index;
  logic [WIDTH-1:0] pair_magnitude;
  logic             take_odd;
  logic             maximum_enable;
  logic             maximum_clk;

  assign take_odd = magnitude_en[1] && (!magnitude_en[0] || magnitude[1] > magnitude[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      pair_valid <= 1'b0;
    end
    else begin
      pair_valid <= |magnitude_en;
    end
  end

  // pair and running maximum registers
  assign maximum_enable = |magnitude_en | pair_valid | meas_start | ~rst_n;

  tmu_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (maximum_enable),
    .test_enable (scan_en),
    .gclk        (maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    if (!rst_n || meas_start) begin
      pair_index <= '0;
      pair_magnitude <= '0;
    end
    else begin
      pair_index <= {magnitude_addr, take_odd};
      pair_magnitude <= take_odd ? magnitude[1] : magnitude[0];
    end
  end

  // ------------------------------------------------------------------
  // Running maximum
  // ------------------------------------------------------------------

  // Lag 0 is always the first lag in, so a zero start value with a strictly
  // larger test gives the first largest lag.
  logic [WIDTH-1:0] best_magnitude;
  logic [2:0]       done_delay;

  always_ff @(posedge maximum_clk) begin
    if (!rst_n || meas_start) begin
      best_magnitude <= '0;
      peak_index <= '0;
    end
    else if (pair_valid && pair_magnitude > best_magnitude) begin
      best_magnitude <= pair_magnitude;
      peak_index <= pair_index;
    end
  end

  // lags_done follows the last write by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n || meas_start) begin
      done_delay <= '0;
      peak_valid <= 1'b0;
    end
    else begin
      done_delay <= {done_delay[1:0], lags_done};
      peak_valid <= done_delay[2];
    end
  end

endmodule
