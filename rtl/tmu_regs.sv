// ------------------------------------------------------------------
// tmu_regs.sv   host register file and register bus
// ------------------------------------------------------------------

module tmu_regs
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_refused,
  output logic [31:0] acc_rdata,

  output logic [10:0] cfg_cap_len,
  output logic [9:0]  cfg_ref_len,
  output logic [11:0] cfg_lag_first,
  output logic [9:0]  cfg_lag_count,
  output logic [11:0] cfg_sample_count,
  output logic [4:0]  cfg_lag_shift,
  output logic [53:0] cfg_cable_delay,
  output logic [31:0] cfg_gain,
  output logic        cfg_cal_shot,
  output logic [39:0] cfg_cal_target,

  output logic        commit_pending,
  input  logic        commit_apply,
  input  logic        configured,
  input  logic        busy,
  input  logic        cfg_error,
  input  logic        result_waiting,
  output logic        snapshot,
  output logic        clear_sums,

  output logic        bus_read,
  output logic [7:0]  bus_addr,
  input  logic [31:0] calib_rdata,
  input  logic [31:0] result_rdata
);

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic staging_address;
  logic command_address;
  logic bus_address;
  logic write_refused;
  logic write_enable;
  logic command_write;
  logic bus_access;
  logic local_access;

  assign staging_address = acc_addr >= REG_CAP_LEN && acc_addr <= REG_CONTROL;
  assign command_address = acc_addr == REG_COMMAND;
  assign bus_address = acc_addr[7:4] == 4'h1;

  // A pending commit locks the staging set and a second commit.
  assign write_refused = commit_pending && (staging_address || (command_address && acc_wdata[COMMAND_COMMIT]));
  assign write_enable = acc_valid && acc_write && !write_refused;
  assign command_write = write_enable && command_address;
  assign bus_access = acc_valid && !acc_write && bus_address;
  assign local_access = acc_valid && !bus_access;

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  // The bus wait register stays on clk, so the access gate opens for the
  // reply of a bus read as well.
  logic [1:0] bus_wait;
  logic       access_enable;
  logic       access_clk;
  logic       working_enable;
  logic       working_clk;

  assign access_enable  = acc_valid | bus_wait[1] | ~rst_n;
  assign working_enable = commit_apply | ~rst_n;

  tmu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  tmu_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (working_enable),
    .test_enable (scan_en),
    .gclk        (working_clk)
  );

  // ------------------------------------------------------------------
  // Staging set
  // ------------------------------------------------------------------

  logic [10:0] staged_cap_len;
  logic [9:0]  staged_ref_len;
  logic [11:0] staged_lag_first;
  logic [9:0]  staged_lag_count;
  logic [11:0] staged_sample_count;
  logic [4:0]  staged_lag_shift;
  logic [31:0] staged_cable_lo;
  logic [21:0] staged_cable_hi;
  logic [31:0] staged_gain;
  logic [31:0] staged_target_lo;
  logic [7:0]  staged_target_hi;
  logic        staged_cal_shot;

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      staged_cap_len <= '0;
      staged_ref_len <= '0;
      staged_lag_first <= '0;
      staged_lag_count <= '0;
      staged_sample_count <= '0;
      staged_lag_shift <= '0;
      staged_cable_lo <= '0;
      staged_cable_hi <= '0;
      staged_gain <= '0;
      staged_target_lo <= '0;
      staged_target_hi <= '0;
      staged_cal_shot <= 1'b0;
    end else if (write_enable) begin
      case (acc_addr)
        REG_CAP_LEN      : staged_cap_len <= acc_wdata[10:0];
        REG_REF_LEN      : staged_ref_len <= acc_wdata[9:0];
        REG_LAG_FIRST    : staged_lag_first <= acc_wdata[11:0];
        REG_LAG_COUNT    : staged_lag_count <= acc_wdata[9:0];
        REG_SAMPLE_COUNT : staged_sample_count <= acc_wdata[11:0];
        REG_LAG_SHIFT    : staged_lag_shift <= acc_wdata[4:0];
        REG_CABLE_LO     : staged_cable_lo <= acc_wdata;
        REG_CABLE_HI     : staged_cable_hi <= acc_wdata[21:0];
        REG_GAIN         : staged_gain <= acc_wdata;
        REG_TARGET_LO    : staged_target_lo <= acc_wdata;
        REG_TARGET_HI    : staged_target_hi <= acc_wdata[7:0];
        REG_CONTROL      : staged_cal_shot <= acc_wdata[0];
        default          : ;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Commit and working set
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_apply) begin
      commit_pending <= 1'b0;
    end else if (command_write && acc_wdata[COMMAND_COMMIT]) begin
      commit_pending <= 1'b1;
    end
  end

  always_ff @(posedge working_clk) begin
    if (!rst_n) begin
      cfg_cap_len <= '0;
      cfg_ref_len <= '0;
      cfg_lag_first <= '0;
      cfg_lag_count <= '0;
      cfg_sample_count <= '0;
      cfg_lag_shift <= '0;
      cfg_cable_delay <= '0;
      cfg_gain <= '0;
      cfg_cal_shot <= 1'b0;
      cfg_cal_target <= '0;
    end else begin
      cfg_cap_len <= staged_cap_len;
      cfg_ref_len <= staged_ref_len;
      cfg_lag_first <= staged_lag_first;
      cfg_lag_count <= staged_lag_count;
      cfg_sample_count <= staged_sample_count;
      cfg_lag_shift <= staged_lag_shift;
      cfg_cable_delay <= {staged_cable_hi, staged_cable_lo};
      cfg_gain <= staged_gain;
      cfg_cal_shot <= staged_cal_shot;
      cfg_cal_target <= {staged_target_hi, staged_target_lo};
    end
  end

  // snapshot and clear pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= 1'b0;
      clear_sums <= 1'b0;
    end else begin
      snapshot <= command_write && acc_wdata[COMMAND_SNAPSHOT];
      clear_sums <= command_write && acc_wdata[COMMAND_CLEAR];
    end
  end

  // ------------------------------------------------------------------
  // Local read data
  // ------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] local_rdata;

  always_comb begin
    status = '0;
    status[STATUS_CONFIGURED] = configured;
    status[STATUS_PENDING] = commit_pending;
    status[STATUS_BUSY] = busy;
    status[STATUS_RESULT] = result_waiting;
    status[STATUS_CFG_ERROR] = cfg_error;
  end

  always_comb begin
    case (acc_addr)
      REG_ID           : local_rdata = ID_VALUE;
      REG_STATUS       : local_rdata = status;
      REG_CAP_LEN      : local_rdata = 32'(staged_cap_len);
      REG_REF_LEN      : local_rdata = 32'(staged_ref_len);
      REG_LAG_FIRST    : local_rdata = 32'(staged_lag_first);
      REG_LAG_COUNT    : local_rdata = 32'(staged_lag_count);
      REG_SAMPLE_COUNT : local_rdata = 32'(staged_sample_count);
      REG_LAG_SHIFT    : local_rdata = 32'(staged_lag_shift);
      REG_CABLE_LO     : local_rdata = staged_cable_lo;
      REG_CABLE_HI     : local_rdata = 32'(staged_cable_hi);
      REG_GAIN         : local_rdata = staged_gain;
      REG_TARGET_LO    : local_rdata = staged_target_lo;
      REG_TARGET_HI    : local_rdata = 32'(staged_target_hi);
      REG_CONTROL      : local_rdata = 32'(staged_cal_shot);
      default          : local_rdata = '0;
    endcase
  end

  // ------------------------------------------------------------------
  // Register bus and reply
  // ------------------------------------------------------------------

  // The units return bus data exactly two cycles after bus_read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_read <= 1'b0;
      bus_wait <= '0;
      acc_done <= 1'b0;
    end else begin
      bus_read <= bus_access;
      bus_wait <= {bus_wait[0], bus_read};
      acc_done <= local_access || bus_wait[1];
    end
  end

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      bus_addr <= '0;
    end else if (bus_access) begin
      bus_addr <= acc_addr;
    end
  end

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      acc_refused <= 1'b0;
      acc_rdata <= '0;
    end else begin
      if (local_access) begin
        acc_refused <= acc_write && write_refused;
        acc_rdata <= acc_write ? '0 : local_rdata;
      end else if (bus_wait[1]) begin
        acc_refused <= 1'b0;
        acc_rdata <= calib_rdata | result_rdata;
      end
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  a_one_access : assert property (@(posedge clk) disable iff (!rst_n)
    acc_valid |-> !bus_read && bus_wait == 2'b00);

  a_apply_pending : assert property (@(posedge clk) disable iff (!rst_n)
    commit_apply |-> commit_pending);

endmodule
