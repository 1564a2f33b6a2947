// ------------------------------------------------------------------
// tmu_result.sv   result word register and handshake
// ------------------------------------------------------------------

module tmu_result
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        calib_valid,
  input  logic [39:0] delay,
  input  logic        delay_sat,
  input  logic        cal_added,
  input  logic        cal_full,
  input  logic [15:0] level,
  input  logic        level_sat,
  input  logic        edge_flag,
  input  logic        lag_sat,
  input  logic        rx_restarted,
  input  logic        ref_restarted,
  input  logic        error_result,

  output logic        result_taken,
  output logic        result_waiting,

  input  logic        snapshot,
  input  logic        bus_read,
  input  logic [7:0]  bus_addr,
  output logic [31:0] bus_rdata
);

  // ------------------------------------------------------------------
  // Result word
  // ------------------------------------------------------------------

  logic [63:0] measured;
  logic [63:0] failed;

  always_comb begin
    measured = '0;
    measured[39:0] = delay;
    measured[55:40] = level;
    measured[FLAG_LAG_SAT] = lag_sat;
    measured[FLAG_DELAY_SAT] = delay_sat;
    measured[FLAG_CAL_ADDED] = cal_added;
    measured[FLAG_CAL_FULL] = cal_full;
    measured[FLAG_EDGE] = edge_flag;
    measured[FLAG_LEVEL_SAT] = level_sat;
    measured[FLAG_RESTART] = rx_restarted || ref_restarted;
  end

  always_comb begin
    failed = '0;
    failed[FLAG_CFG_ERR] = 1'b1;
  end

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  logic result_valid;
  logic result_moved;
  logic word_enable;
  logic word_clk;

  assign result_moved = result_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_taken <= 1'b0;
    end
    else begin
      result_taken <= result_moved;
      if (calib_valid || error_result) begin
        result_valid <= 1'b1;
      end
      else if (result_moved) begin
        result_valid <= 1'b0;
      end
    end
  end

  // The word stays in res_data after it is taken: it is the last result.
  assign word_enable = calib_valid | error_result | ~rst_n;

  tmu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end
    else if (calib_valid) begin
      res_data <= measured;
    end
    else begin
      res_data <= failed;
    end
  end

  // no result is offered at an edge at which this logic is reset
  assign res_valid = result_valid && rst_n;
  assign result_waiting = result_valid;

  // ------------------------------------------------------------------
  // Last result copy and its register bus reads
  // ------------------------------------------------------------------

  logic [63:0] snap_result;
  logic        read_pending;
  logic [7:0]  read_addr;
  logic        copy_enable;
  logic        copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= bus_read;
    end
  end

  assign copy_enable = snapshot | bus_read | read_pending | ~rst_n;

  tmu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      snap_result <= '0;
      read_addr <= '0;
      bus_rdata <= '0;
    end
    else begin
      if (snapshot)
        snap_result <= res_data;
      if (bus_read)
        read_addr <= bus_addr;
      if (read_pending) begin
        if (read_addr == REG_LAST_RESULT)
          bus_rdata <= snap_result[31:0];
        else if (read_addr == REG_LAST_RESULT + 8'd1)
          bus_rdata <= snap_result[63:32];
        else
          bus_rdata <= '0;
      end
    end
  end

endmodule
