// ------------------------------------------------------------------
// tmu_calib.sv   delay calibration and regression sums
// ------------------------------------------------------------------

module tmu_calib (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] cfg_lag_first,
  input  logic [53:0] cfg_cable_delay,
  input  logic [31:0] cfg_gain,
  input  logic        cfg_cal_shot,
  input  logic [39:0] cfg_cal_target,

  input  logic [47:0] rx_ts,
  input  logic [47:0] ref_ts,
  input  logic [8:0]  peak_index,
  input  logic        interp_valid,
  input  logic [6:0]  interp_k,

  output logic        calib_valid,
  output logic [39:0] delay,
  output logic        delay_sat,
  output logic        cal_added,
  output logic        cal_full,

  input  logic        clear_sums,
  input  logic        snapshot,

  input  logic        bus_read,
  input  logic [7:0]  bus_addr,
  output logic [31:0] bus_rdata
);

  // One 55 x 16 bit radix-4 Booth array serves the three products. Each pass
  // takes eight digits of the multiplier with the running sum as a ninth row,
  // resolves it in a carry-select add and shifts 16 finished bits out. Four
  // passes give a 120-bit product {acc[55:0], low}.
  localparam int WIDTH     = 72;
  localparam int ROWS      = 10;
  localparam int A_WIDTH   = 55;

  localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < 8; digit++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * digit));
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

  localparam int LEVELS = levels_to_two(ROWS);

  typedef enum logic [3:0] {
    IDLE,
    RAW,
    OFFSET,
    TREE,
    ADD,
    SCALE,
    SQUARE,
    SUM_SQUARE,
    CROSS,
    SUM_REST,
    COMMIT,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    JOB_GAIN,
    JOB_SQUARE,
    JOB_CROSS
  } job_t;

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  logic   gclk;
  state_t state;
  logic   read_pending;

  // reset needs clock edges, so the gate opens while reset is asserted
  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || interp_valid || state != IDLE || calib_valid || clear_sums || snapshot || bus_read || read_pending),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ------------------------------------------------------------------
  // Raw delay
  // ------------------------------------------------------------------

  // D = 32 * (tsdiff + lag_first + p + k div 32 - 1) + k mod 32
  logic signed [47:0] ts_diff;
  logic signed [13:0] lag_offset;
  logic [4:0]         fraction;
  logic signed [53:0] raw;
  logic signed [48:0] raw_whole;

  assign raw_whole = 49'(ts_diff) + 49'(lag_offset);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ts_diff <= '0;
      lag_offset <= '0;
      fraction <= '0;
      raw <= '0;
    end
    else begin
      if (interp_valid) begin
        ts_diff <= rx_ts - ref_ts;
        lag_offset <= signed'(14'(cfg_lag_first) + 14'(peak_index) + 14'(interp_k[6:5]) - 14'd1);
        fraction <= interp_k[4:0];
      end
      if (state == RAW)
        raw <= {raw_whole, fraction};
    end
  end

  // ------------------------------------------------------------------
  // Shared multiplier
  // ------------------------------------------------------------------

  logic signed [A_WIDTH-1:0] mul_a;
  logic [63:0]               mul_b;
  logic                      b_below;
  logic [WIDTH-1:0]          acc;
  logic [63:0]               low;
  logic [1:0]                pass;
  job_t                      job;
  logic [WIDTH-1:0]          partial [ROWS];

  always_comb begin
    logic [2:0]  digit;
    logic [55:0] selected;
    for (int row = 0; row < ROWS; row++) begin
      partial[row] = '0;
    end
    for (int place = 0; place < 8; place++) begin
      if (place == 0)
        digit = booth_digit({mul_b[1:0], b_below});
      else
        digit = booth_digit(mul_b[2*place-1 +: 3]);
      selected = '0;
      if (digit[1])
        selected = {mul_a, 1'b0};
      else if (digit[0])
        selected = {mul_a[A_WIDTH-1], mul_a};
      selected = selected ^ {56{digit[2]}};
      partial[place][2*place +: 56] = {!selected[55], selected[54:0]};

      // the +1 of a negative digit goes below the next row
      if (place < 7)
        partial[place+1][2*place] = digit[2];
      else
        partial[9][14] = digit[2];
    end
    partial[8] = acc;

    // rounding half up of the gain product, at bit 29
    partial[9] = partial[9] | SIGN_CORRECTION;
    if (job == JOB_GAIN && pass == 2'd0)
      partial[9][29] = 1'b1;
  end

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

  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;

  // 72-bit carry-select add of the saved pair
  logic [36:0] add_low;
  logic [35:0] add_high;
  logic [35:0] add_high_carry;
  logic [WIDTH-1:0] pass_value;
  logic [119:0] product;

  assign add_low = {1'b0, save_sum[35:0]} + {1'b0, save_carry[35:0]};
  assign add_high = save_sum[71:36] + save_carry[71:36];
  assign add_high_carry = save_sum[71:36] + save_carry[71:36] + 36'd1;
  assign pass_value = {add_low[36] ? add_high_carry : add_high, add_low[35:0]};
  assign product = {acc[55:0], low};

  // ------------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------------

  logic [15:0]  sum_n;
  logic [69:0]  sum_x;
  logic [55:0]  sum_y;
  logic [121:0] sum_xx;
  logic [108:0] sum_xy;

  logic [15:0]  next_n;
  logic [69:0]  next_x;
  logic [55:0]  next_y;
  logic [121:0] next_xx;
  logic [108:0] next_xy;

  logic [15:0]  snap_n;
  logic [69:0]  snap_x;
  logic [55:0]  snap_y;
  logic [121:0] snap_xx;
  logic [108:0] snap_xy;

  // One 32-bit add a cycle builds the updated sums in the next registers,
  // and the commit then copies all five in one cycle. Chunks 0 N, 1-3 SX,
  // 4-5 SY, 6-9 SXX, 10-13 SXY.
  logic [3:0]   chunk;
  logic         chunk_carry;
  logic [31:0]  live_word;
  logic [31:0]  term_word;
  logic         carry_in;
  logic [32:0]  chunk_sum;
  logic [127:0] term_square;
  logic [127:0] term_cross;
  logic [95:0]  term_x;
  logic [63:0]  term_y;

  assign term_square = {8'd0, product};
  assign term_cross = {{8{product[119]}}, product};
  assign term_x = 96'(signed'(raw));
  assign term_y = 64'(signed'(cfg_cal_target));

  always_comb begin
    live_word = '0;
    term_word = '0;
    carry_in = chunk_carry;
    case (chunk)
      4'd0: begin
        live_word = {16'd0, sum_n};
        term_word = 32'd1;
        carry_in = 1'b0;
      end
      4'd1: begin
        live_word = sum_x[31:0];
        term_word = term_x[31:0];
        carry_in = 1'b0;
      end
      4'd2: begin
        live_word = sum_x[63:32];
        term_word = term_x[63:32];
      end
      4'd3: begin
        live_word = {26'd0, sum_x[69:64]};
        term_word = term_x[95:64];
      end
      4'd4: begin
        live_word = sum_y[31:0];
        term_word = term_y[31:0];
        carry_in = 1'b0;
      end
      4'd5: begin
        live_word = {8'd0, sum_y[55:32]};
        term_word = term_y[63:32];
      end
      4'd6: begin
        live_word = sum_xx[31:0];
        term_word = term_square[31:0];
        carry_in = 1'b0;
      end
      4'd7: begin
        live_word = sum_xx[63:32];
        term_word = term_square[63:32];
      end
      4'd8: begin
        live_word = sum_xx[95:64];
        term_word = term_square[95:64];
      end
      4'd9: begin
        live_word = {6'd0, sum_xx[121:96]};
        term_word = term_square[127:96];
      end
      4'd10: begin
        live_word = sum_xy[31:0];
        term_word = term_cross[31:0];
        carry_in = 1'b0;
      end
      4'd11: begin
        live_word = sum_xy[63:32];
        term_word = term_cross[63:32];
      end
      4'd12: begin
        live_word = sum_xy[95:64];
        term_word = term_cross[95:64];
      end
      4'd13: begin
        live_word = {19'd0, sum_xy[108:96]};
        term_word = term_cross[127:96];
      end
      default: begin
        live_word = '0;
        term_word = '0;
      end
    endcase
  end

  assign chunk_sum = {1'b0, live_word} + {1'b0, term_word} + 33'(carry_in);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      next_n <= '0;
      next_x <= '0;
      next_y <= '0;
      next_xx <= '0;
      next_xy <= '0;
      chunk_carry <= 1'b0;
    end
    else if (state == SUM_SQUARE || state == SUM_REST) begin
      chunk_carry <= chunk_sum[32];
      case (chunk)
        4'd0: next_n <= chunk_sum[15:0];
        4'd1: next_x[31:0] <= chunk_sum[31:0];
        4'd2: next_x[63:32] <= chunk_sum[31:0];
        4'd3: next_x[69:64] <= chunk_sum[5:0];
        4'd4: next_y[31:0] <= chunk_sum[31:0];
        4'd5: next_y[55:32] <= chunk_sum[23:0];
        4'd6: next_xx[31:0] <= chunk_sum[31:0];
        4'd7: next_xx[63:32] <= chunk_sum[31:0];
        4'd8: next_xx[95:64] <= chunk_sum[31:0];
        4'd9: next_xx[121:96] <= chunk_sum[25:0];
        4'd10: next_xy[31:0] <= chunk_sum[31:0];
        4'd11: next_xy[63:32] <= chunk_sum[31:0];
        4'd12: next_xy[95:64] <= chunk_sum[31:0];
        4'd13: next_xy[108:96] <= chunk_sum[12:0];
        default: chunk_carry <= 1'b0;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  logic shot;
  logic counted_full;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      job <= JOB_GAIN;
      pass <= '0;
      chunk <= '0;
      mul_a <= '0;
      mul_b <= '0;
      b_below <= 1'b0;
      acc <= '0;
      low <= '0;
      save_sum <= '0;
      save_carry <= '0;
      shot <= 1'b0;
      calib_valid <= 1'b0;
      delay <= '0;
      delay_sat <= 1'b0;
      cal_added <= 1'b0;
      cal_full <= 1'b0;
    end
    else begin
      calib_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (interp_valid) begin
            shot <= cfg_cal_shot;
            state <= RAW;
          end
        end

        RAW: begin
          state <= OFFSET;
        end

        // (D - C) x G first
        OFFSET: begin
          mul_a <= 55'(raw) - 55'(signed'(cfg_cable_delay));
          mul_b <= 64'(signed'(cfg_gain));
          b_below <= 1'b0;
          acc <= '0;
          job <= JOB_GAIN;
          pass <= '0;
          state <= TREE;
        end

        TREE: begin
          save_sum <= g_depth[LEVELS-1].rows_out[0];
          save_carry <= g_depth[LEVELS-1].rows_out[1];
          state <= ADD;
        end

        ADD: begin
          acc <= WIDTH'(signed'(pass_value) >>> 16);
          low <= {pass_value[15:0], low[63:16]};
          mul_b <= {16'd0, mul_b[63:16]};
          b_below <= mul_b[15];
          pass <= pass + 2'd1;
          if (pass != 2'd3)
            state <= TREE;
          else if (job == JOB_GAIN)
            state <= SCALE;
          else if (job == JOB_SQUARE)
            state <= SUM_SQUARE;
          else
            state <= SUM_REST;
          if (job == JOB_SQUARE)
            chunk <= 4'd6;
          else
            chunk <= 4'd0;
        end

        // the product already holds the rounding bit
        SCALE: begin
          if (product[119:69] == {51{product[119]}}) begin
            delay <= product[69:30];
            delay_sat <= 1'b0;
          end
          else begin
            delay <= {product[119], {39{!product[119]}}};
            delay_sat <= 1'b1;
          end
          cal_added <= 1'b0;
          cal_full <= 1'b0;
          if (shot)
            state <= SQUARE;
          else
            state <= FINISH;
        end

        SQUARE: begin
          mul_a <= 55'(raw);
          mul_b <= 64'(raw);
          b_below <= 1'b0;
          acc <= '0;
          job <= JOB_SQUARE;
          pass <= '0;
          state <= TREE;
        end

        SUM_SQUARE: begin
          chunk <= chunk + 4'd1;
          if (chunk == 4'd9)
            state <= CROSS;
        end

        CROSS: begin
          mul_a <= 55'(raw);
          mul_b <= 64'(signed'(cfg_cal_target));
          b_below <= 1'b0;
          acc <= '0;
          job <= JOB_CROSS;
          pass <= '0;
          state <= TREE;
        end

        SUM_REST: begin
          if (chunk == 4'd5)
            chunk <= 4'd10;
          else
            chunk <= chunk + 4'd1;
          if (chunk == 4'd13)
            state <= COMMIT;
        end

        COMMIT: begin
          cal_added <= !counted_full;
          cal_full <= counted_full;
          state <= FINISH;
        end

        FINISH: begin
          calib_valid <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A clear before the commit invalidates the next sums, so they are
      // built again from the cleared values.
      if (clear_sums && (state == SUM_SQUARE || state == CROSS || state == SUM_REST || ((state == TREE || state == ADD) && job == JOB_CROSS)))
        state <= SQUARE;
    end
  end

  // ------------------------------------------------------------------
  // Live sums and their copies
  // ------------------------------------------------------------------

  assign counted_full = sum_n == 16'hFFFF;

  // a clear in the commit cycle wins, and a snapshot takes the old values
  always_ff @(posedge gclk) begin
    if (!rst_n || clear_sums) begin
      sum_n <= '0;
      sum_x <= '0;
      sum_y <= '0;
      sum_xx <= '0;
      sum_xy <= '0;
    end
    else if (state == COMMIT && !counted_full) begin
      sum_n <= next_n;
      sum_x <= next_x;
      sum_y <= next_y;
      sum_xx <= next_xx;
      sum_xy <= next_xy;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      snap_n <= '0;
      snap_x <= '0;
      snap_y <= '0;
      snap_xx <= '0;
      snap_xy <= '0;
    end
    else if (snapshot) begin
      snap_n <= sum_n;
      snap_x <= sum_x;
      snap_y <= sum_y;
      snap_xx <= sum_xx;
      snap_xy <= sum_xy;
    end
  end

  // ------------------------------------------------------------------
  // Register bus reads
  // ------------------------------------------------------------------

  logic [7:0]  read_addr;
  logic [31:0] read_word;

  always_comb begin
    case (read_addr)
      8'h10: read_word = {16'd0, snap_n};
      8'h11: read_word = snap_x[31:0];
      8'h12: read_word = snap_x[63:32];
      8'h13: read_word = 32'(signed'(snap_x[69:64]));
      8'h14: read_word = snap_y[31:0];
      8'h15: read_word = 32'(signed'(snap_y[55:32]));
      8'h16: read_word = snap_xx[31:0];
      8'h17: read_word = snap_xx[63:32];
      8'h18: read_word = snap_xx[95:64];
      8'h19: read_word = {6'd0, snap_xx[121:96]};
      8'h1A: read_word = snap_xy[31:0];
      8'h1B: read_word = snap_xy[63:32];
      8'h1C: read_word = snap_xy[95:64];
      8'h1D: read_word = 32'(signed'(snap_xy[108:96]));
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr <= '0;
      bus_rdata <= '0;
    end
    else begin
      read_pending <= bus_read;
      if (bus_read)
        read_addr <= bus_addr;
      if (read_pending)
        bus_rdata <= read_word;
    end
  end

endmodule
