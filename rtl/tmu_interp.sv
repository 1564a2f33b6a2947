// ------------------------------------------------------------------
// tmu_interp.sv   polyphase peak interpolation at 1/32 sample
// ------------------------------------------------------------------

module tmu_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [9:0]  cfg_lag_count,
  input  logic        peak_valid,
  input  logic [8:0]  peak_index,

  output logic [1:0]  rd_en,
  output logic [15:0] rd_addr,
  input  logic [95:0] rd_data,

  output logic        interp_valid,
  output logic [6:0]  interp_k,
  output logic [15:0] level,
  output logic        level_sat,
  output logic        edge_flag
);

  // One eight-tap sum a cycle, I then Q of each position, on eight Booth
  // multipliers that share one carry-save tree. Rows have their sign bit
  // inverted and the weights come back in a constant row, with the rounding
  // bit 2^13 of the tap sum.
  localparam int TAP_WIDTH   = 40;
  localparam int TAP_ROWS    = 72;
  localparam int TAP_CUT     = 7;
  localparam int SQ_WIDTH    = 52;
  localparam int SQ_DIGITS   = 13;
  localparam int SQ_ROWS     = SQ_DIGITS + 1;

  localparam logic [TAP_WIDTH-1:0] TAP_CONSTANT = tap_constant();
  localparam logic [SQ_WIDTH-1:0]  SQ_CONSTANT  = square_constant();

  function automatic logic [TAP_WIDTH-1:0] tap_constant();
    logic [TAP_WIDTH-1:0] value;
    value = TAP_WIDTH'(1) << 13;
    for (int digit = 0; digit < 8; digit++) begin
      value = value - (TAP_WIDTH'(8) << (24 + 2 * digit));
    end
    return value;
  endfunction

  function automatic logic [SQ_WIDTH-1:0] square_constant();
    logic [SQ_WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < SQ_DIGITS; digit++) begin
      value = value - (SQ_WIDTH'(1) << (26 + 2 * digit));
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

  localparam int TAP_LEVELS   = levels_to_two(TAP_ROWS);
  localparam int TAP_SAVED    = rows_after(TAP_ROWS, TAP_CUT);
  localparam int SQ_LEVELS    = levels_to_two(SQ_ROWS);

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  logic gclk;
  logic busy;

  // reset needs clock edges, so the gate opens while reset is asserted
  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || peak_valid || busy || interp_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ------------------------------------------------------------------
  // Lag reads
  // ------------------------------------------------------------------

  logic signed [10:0] first_lag;
  logic               reading;
  logic [2:0]         read_step;
  logic signed [10:0] half_first;
  logic [7:0]         odd_addr;
  logic [7:0]         even_addr;

  // lags p-4 .. p+5, a pair per read, the odd bank one address behind
  // when p is odd
  assign half_first = first_lag >>> 1;
  assign odd_addr = 8'(half_first + 11'(read_step));
  assign even_addr = 8'(half_first + 11'(read_step) + 11'(first_lag[0]));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      first_lag <= '0;
      reading <= 1'b0;
      read_step <= '0;
      rd_en <= '0;
      rd_addr <= '0;
    end
    else begin
      if (peak_valid) begin
        first_lag <= signed'({2'b00, peak_index}) - 11'sd4;
        reading <= 1'b1;
        read_step <= '0;
      end
      else if (reading) begin
        reading <= read_step != 3'd4;
        read_step <= read_step + 3'd1;
      end
      rd_en <= {2{reading}};
      rd_addr <= {odd_addr, even_addr};
    end
  end

  // read data straight into registers at the bank pins
  logic [95:0] fetch_data;
  logic [1:0]  fetch_valid;
  logic [2:0]  fetch_step [2];
  logic        window_full;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_data <= '0;
      fetch_valid <= '0;
      fetch_step[0] <= '0;
      fetch_step[1] <= '0;
    end
    else begin
      fetch_data <= rd_data;
      fetch_valid <= {fetch_valid[0], rd_en[0]};
      fetch_step[0] <= read_step - 3'd1;
      fetch_step[1] <= fetch_step[0];
    end
  end

  assign window_full = fetch_valid[1] && fetch_step[1] == 3'd4;

  // ------------------------------------------------------------------
  // Lag window
  // ------------------------------------------------------------------

  logic signed [11:0] low_lag;
  logic signed [11:0] high_lag;
  logic               low_inside;
  logic               high_inside;
  logic [47:0]        low_word;
  logic [47:0]        high_word;
  logic [47:0]        window [10];
  logic               advance;

  assign low_lag = 12'(first_lag) + 12'({fetch_step[1], 1'b0});
  assign high_lag = low_lag + 12'sd1;
  assign low_inside = low_lag >= 0 && low_lag < signed'({2'b00, cfg_lag_count});
  assign high_inside = high_lag >= 0 && high_lag < signed'({2'b00, cfg_lag_count});
  assign low_word = !low_inside ? '0 : first_lag[0] ? fetch_data[95:48] : fetch_data[47:0];
  assign high_word = !high_inside ? '0 : first_lag[0] ? fetch_data[47:0] : fetch_data[95:48];

  // Reads enter at the top two places, and the window then steps by one
  // lag as the position passes p and p+1.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int place = 0; place < 10; place++) begin
        window[place] <= '0;
      end
    end
    else if (fetch_valid[1]) begin
      for (int place = 0; place < 8; place++) begin
        window[place] <= window[place+2];
      end
      window[8] <= low_word;
      window[9] <= high_word;
    end
    else if (advance) begin
      for (int place = 0; place < 9; place++) begin
        window[place] <= window[place+1];
      end
      window[9] <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Position counter and coefficients
  // ------------------------------------------------------------------

  logic         counting;
  logic [6:0]   count_k;
  logic         count_q;
  logic [127:0] coeff;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count_k <= '0;
      count_q <= 1'b0;
    end
    else if (window_full) begin
      counting <= 1'b1;
      count_k <= '0;
      count_q <= 1'b0;
    end
    else if (counting) begin
      counting <= !(count_q && count_k == 7'd64);
      count_q <= !count_q;
      if (count_q)
        count_k <= count_k + 7'd1;
    end
  end

  tmu_interp_coeff u_coeff (
    .phase (count_k[4:0]),
    .coeff (coeff)
  );

  // Booth digits of the eight coefficients, tap j digit i at 3*(8j+i)
  logic [191:0] digits;
  logic         digits_valid;
  logic [6:0]   digits_k;
  logic         digits_q;
  logic         digits_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      digits <= '0;
      digits_valid <= 1'b0;
      digits_k <= '0;
      digits_q <= 1'b0;
      digits_last <= 1'b0;
    end
    else begin
      for (int tap = 0; tap < 8; tap++) begin
        for (int digit = 0; digit < 8; digit++) begin
          if (digit == 0)
            digits[3*(8*tap+digit) +: 3] <= booth_digit({coeff[16*tap +: 2], 1'b0});
          else
            digits[3*(8*tap+digit) +: 3] <= booth_digit(coeff[16*tap+2*digit-1 +: 3]);
        end
      end
      digits_valid <= counting;
      digits_k <= count_k;
      digits_q <= count_q;
      digits_last <= count_q && count_k == 7'd64;
    end
  end

  // the window steps once the last sum at a centre lag is in the tree
  assign advance = digits_valid && digits_q && (digits_k == 7'd31 || digits_k == 7'd63);

  // ------------------------------------------------------------------
  // Tap products, first tree stage
  // ------------------------------------------------------------------

  logic [TAP_WIDTH-1:0] tap_partial [TAP_ROWS];

  always_comb begin
    logic [23:0] operand;
    logic [2:0]  digit;
    logic [24:0] selected;
    for (int row = 0; row < TAP_ROWS; row++) begin
      tap_partial[row] = '0;
    end
    for (int tap = 0; tap < 8; tap++) begin
      operand = digits_q ? window[tap][23:0] : window[tap][47:24];
      for (int place = 0; place < 8; place++) begin
        digit = digits[3*(8*tap+place) +: 3];
        selected = '0;
        if (digit[1])
          selected = {operand, 1'b0};
        else if (digit[0])
          selected = {operand[23], operand};
        selected = selected ^ {25{digit[2]}};
        tap_partial[8*tap+place][2*place +: 25] = {!selected[24], selected[23:0]};

        // the +1 of a negative digit goes below the next row
        if (place < 7)
          tap_partial[8*tap+place+1][2*place] = digit[2];
        else
          tap_partial[64+tap][14] = digit[2];
      end
    end
    tap_partial[64] = tap_partial[64] | TAP_CONSTANT;
  end

  for (genvar depth = 0; depth < TAP_CUT; depth++) begin : g_tap_depth
    localparam int INPUTS = rows_after(TAP_ROWS, depth);
    localparam int GROUPS = INPUTS / 3;

    logic [TAP_WIDTH-1:0] rows_in [INPUTS];
    logic [TAP_WIDTH-1:0] rows_out [INPUTS-GROUPS];

    if (depth == 0) begin : g_first
      for (genvar row = 0; row < INPUTS; row++) begin : g_row
        assign rows_in[row] = tap_partial[row];
      end
    end
    else begin : g_next
      for (genvar row = 0; row < INPUTS; row++) begin : g_row
        assign rows_in[row] = g_tap_depth[depth-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [TAP_WIDTH-1:0] a;
      logic [TAP_WIDTH-1:0] b;
      logic [TAP_WIDTH-1:0] c;
      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign rows_out[2*group] = a ^ b ^ c;
      assign rows_out[2*group+1] = {(a[TAP_WIDTH-2:0] & b[TAP_WIDTH-2:0]) | (a[TAP_WIDTH-2:0] & c[TAP_WIDTH-2:0]) | (b[TAP_WIDTH-2:0] & c[TAP_WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign rows_out[row-GROUPS] = rows_in[row];
    end
  end

  logic [TAP_WIDTH-1:0] tap_saved [TAP_SAVED];
  logic                 tap_valid;
  logic [6:0]           tap_k;
  logic                 tap_q;
  logic                 tap_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int row = 0; row < TAP_SAVED; row++) begin
        tap_saved[row] <= '0;
      end
      tap_valid <= 1'b0;
      tap_k <= '0;
      tap_q <= 1'b0;
      tap_last <= 1'b0;
    end
    else begin
      for (int row = 0; row < TAP_SAVED; row++) begin
        tap_saved[row] <= g_tap_depth[TAP_CUT-1].rows_out[row];
      end
      tap_valid <= digits_valid;
      tap_k <= digits_k;
      tap_q <= digits_q;
      tap_last <= digits_last;
    end
  end

  // ------------------------------------------------------------------
  // Second tree stage and the interpolated value
  // ------------------------------------------------------------------

  for (genvar depth = TAP_CUT; depth < TAP_LEVELS; depth++) begin : g_tap_final
    localparam int INPUTS = rows_after(TAP_ROWS, depth);
    localparam int GROUPS = INPUTS / 3;

    logic [TAP_WIDTH-1:0] rows_in [INPUTS];
    logic [TAP_WIDTH-1:0] rows_out [INPUTS-GROUPS];

    if (depth == TAP_CUT) begin : g_first
      for (genvar row = 0; row < INPUTS; row++) begin : g_row
        assign rows_in[row] = tap_saved[row];
      end
    end
    else begin : g_next
      for (genvar row = 0; row < INPUTS; row++) begin : g_row
        assign rows_in[row] = g_tap_final[depth-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [TAP_WIDTH-1:0] a;
      logic [TAP_WIDTH-1:0] b;
      logic [TAP_WIDTH-1:0] c;
      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign rows_out[2*group] = a ^ b ^ c;
      assign rows_out[2*group+1] = {(a[TAP_WIDTH-2:0] & b[TAP_WIDTH-2:0]) | (a[TAP_WIDTH-2:0] & c[TAP_WIDTH-2:0]) | (b[TAP_WIDTH-2:0] & c[TAP_WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign rows_out[row-GROUPS] = rows_in[row];
    end
  end

  logic [25:0]          tap_sum;
  logic [25:0]          value;
  logic                 value_valid;
  logic [6:0]           value_k;
  logic                 value_q;
  logic                 value_last;

  assign tap_sum = 26'((g_tap_final[TAP_LEVELS-1].rows_out[0] + g_tap_final[TAP_LEVELS-1].rows_out[1]) >> 14);

  // the rounding bit is already in the sum, so the shift is a bit select
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      value <= '0;
      value_valid <= 1'b0;
      value_k <= '0;
      value_q <= 1'b0;
      value_last <= 1'b0;
    end
    else begin
      value <= tap_sum;
      value_valid <= tap_valid;
      value_k <= tap_k;
      value_q <= tap_q;
      value_last <= tap_last;
    end
  end

  // ------------------------------------------------------------------
  // Square of the value
  // ------------------------------------------------------------------

  logic [SQ_WIDTH-1:0] square_partial [SQ_ROWS];

  always_comb begin
    logic [2:0]  bits;
    logic [2:0]  digit;
    logic [26:0] selected;
    for (int row = 0; row < SQ_ROWS; row++) begin
      square_partial[row] = '0;
    end
    for (int place = 0; place < SQ_DIGITS; place++) begin
      if (place == 0)
        bits = {value[1:0], 1'b0};
      else
        bits = value[2*place-1 +: 3];
      digit = booth_digit(bits);
      selected = '0;
      if (digit[1])
        selected = {value, 1'b0};
      else if (digit[0])
        selected = {value[25], value};
      selected = selected ^ {27{digit[2]}};
      square_partial[place][2*place +: 27] = {!selected[26], selected[25:0]};
      if (place < SQ_DIGITS - 1)
        square_partial[place+1][2*place] = digit[2];
      else
        square_partial[SQ_DIGITS][2*place] = digit[2];
    end
    square_partial[SQ_DIGITS] = square_partial[SQ_DIGITS] | SQ_CONSTANT;
  end

  for (genvar depth = 0; depth < SQ_LEVELS; depth++) begin : g_square_depth
    localparam int INPUTS = rows_after(SQ_ROWS, depth);
    localparam int GROUPS = INPUTS / 3;

    logic [SQ_WIDTH-1:0] rows_in [INPUTS];
    logic [SQ_WIDTH-1:0] rows_out [INPUTS-GROUPS];

    if (depth == 0) begin : g_first
      for (genvar row = 0; row < INPUTS; row++) begin : g_row
        assign rows_in[row] = square_partial[row];
      end
    end
    else begin : g_next
      for (genvar row = 0; row < INPUTS; row++) begin : g_row
        assign rows_in[row] = g_square_depth[depth-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [SQ_WIDTH-1:0] a;
      logic [SQ_WIDTH-1:0] b;
      logic [SQ_WIDTH-1:0] c;
      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign rows_out[2*group] = a ^ b ^ c;
      assign rows_out[2*group+1] = {(a[SQ_WIDTH-2:0] & b[SQ_WIDTH-2:0]) | (a[SQ_WIDTH-2:0] & c[SQ_WIDTH-2:0]) | (b[SQ_WIDTH-2:0] & c[SQ_WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign rows_out[row-GROUPS] = rows_in[row];
    end
  end

  logic [SQ_WIDTH-1:0] square_sum;
  logic [SQ_WIDTH-1:0] square_carry;
  logic                square_valid;
  logic [6:0]          square_k;
  logic                square_q;
  logic                square_last;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      square_sum <= '0;
      square_carry <= '0;
      square_valid <= 1'b0;
      square_k <= '0;
      square_q <= 1'b0;
      square_last <= 1'b0;
    end
    else begin
      square_sum <= g_square_depth[SQ_LEVELS-1].rows_out[0];
      square_carry <= g_square_depth[SQ_LEVELS-1].rows_out[1];
      square_valid <= value_valid;
      square_k <= value_k;
      square_q <= value_q;
      square_last <= value_last;
    end
  end

  // ------------------------------------------------------------------
  // Fine magnitude, vI^2 held for the Q sum
  // ------------------------------------------------------------------

  logic [SQ_WIDTH-1:0] held_i;
  logic [SQ_WIDTH-1:0] addend;
  logic [SQ_WIDTH-1:0] merge_sum;
  logic [SQ_WIDTH-1:0] merge_carry;
  logic [SQ_WIDTH-1:0] total;
  logic [SQ_WIDTH-1:0] fine;
  logic                fine_valid;
  logic [6:0]          fine_k;
  logic                fine_last;

  assign addend = square_q ? held_i : '0;
  assign merge_sum = square_sum ^ square_carry ^ addend;
  assign merge_carry = {(square_sum[SQ_WIDTH-2:0] & square_carry[SQ_WIDTH-2:0]) | (square_sum[SQ_WIDTH-2:0] & addend[SQ_WIDTH-2:0]) | (square_carry[SQ_WIDTH-2:0] & addend[SQ_WIDTH-2:0]), 1'b0};
  assign total = merge_sum + merge_carry;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_i <= '0;
      fine <= '0;
      fine_valid <= 1'b0;
      fine_k <= '0;
      fine_last <= 1'b0;
    end
    else begin
      if (square_valid && !square_q)
        held_i <= total;
      fine <= total;
      fine_valid <= square_valid && square_q;
      fine_k <= square_k;
      fine_last <= square_last;
    end
  end

  // ------------------------------------------------------------------
  // First largest position
  // ------------------------------------------------------------------

  logic [SQ_WIDTH-1:0] best;
  logic [6:0]          best_k;
  logic                best_done;

  always_ff @(posedge gclk) begin
    if (!rst_n || peak_valid) begin
      best <= '0;
      best_k <= '0;
      best_done <= 1'b0;
    end
    else begin
      if (fine_valid && fine > best) begin
        best <= fine;
        best_k <= fine_k;
      end
      best_done <= fine_valid && fine_last;
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  logic peak_edge;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      peak_edge <= 1'b0;
      interp_valid <= 1'b0;
      interp_k <= '0;
      level <= '0;
      level_sat <= 1'b0;
      edge_flag <= 1'b0;
    end
    else begin
      if (peak_valid) begin
        busy <= 1'b1;
        peak_edge <= peak_index == 9'd0 || {1'b0, peak_index} == cfg_lag_count - 10'd1;
      end
      else if (best_done) begin
        busy <= 1'b0;
      end
      interp_valid <= best_done;
      if (best_done) begin
        interp_k <= best_k;
        level <= |best[51:48] ? 16'hFFFF : best[47:32];
        level_sat <= |best[51:48];
        edge_flag <= peak_edge;
      end
    end
  end

endmodule
