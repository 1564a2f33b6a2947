// ------------------------------------------------------------------
// tmu_pkg.sv   sizing, register map and result layout
// ------------------------------------------------------------------

package tmu_pkg;

  // Sizing
  localparam int LANES = 4;

  // Data widths
  localparam int SAMPLE_W = 16;
  localparam int BEAT_W   = 64;
  localparam int TS_W     = 48;
  localparam int ACC_W    = 32;
  localparam int LAG_W    = 24;
  localparam int GROUP_W  = 10;
  localparam int RAW_W    = 54;
  localparam int DELAY_W  = 40;
  localparam int GAIN_W   = 32;
  localparam int TARGET_W = 40;

  // Regression sum widths
  localparam int SUM_N_W  = 16;
  localparam int SUM_X_W  = 70;
  localparam int SUM_Y_W  = 56;
  localparam int SUM_XX_W = 122;
  localparam int SUM_XY_W = 109;

  // Register map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h01;
  localparam logic [7:0] REG_COMMAND      = 8'h02;
  localparam logic [7:0] REG_CAP_LEN      = 8'h04;
  localparam logic [7:0] REG_REF_LEN      = 8'h05;
  localparam logic [7:0] REG_LAG_FIRST    = 8'h06;
  localparam logic [7:0] REG_LAG_COUNT    = 8'h07;
  localparam logic [7:0] REG_SAMPLE_COUNT = 8'h08;
  localparam logic [7:0] REG_LAG_SHIFT    = 8'h09;
  localparam logic [7:0] REG_CABLE_LO     = 8'h0A;
  localparam logic [7:0] REG_CABLE_HI     = 8'h0B;
  localparam logic [7:0] REG_GAIN         = 8'h0C;
  localparam logic [7:0] REG_TARGET_LO    = 8'h0D;
  localparam logic [7:0] REG_TARGET_HI    = 8'h0E;
  localparam logic [7:0] REG_CONTROL      = 8'h0F;
  localparam logic [7:0] REG_SUM_N        = 8'h10;
  localparam logic [7:0] REG_SUM_X        = 8'h11;
  localparam logic [7:0] REG_SUM_Y        = 8'h14;
  localparam logic [7:0] REG_SUM_XX       = 8'h16;
  localparam logic [7:0] REG_SUM_XY       = 8'h1A;
  localparam logic [7:0] REG_LAST_RESULT  = 8'h1E;

  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4D, 8'h55, 4'd2, 4'(LANES)};

  // Status bits
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_PENDING    = 1;
  localparam int STATUS_BUSY       = 2;
  localparam int STATUS_RESULT     = 3;
  localparam int STATUS_CFG_ERROR  = 4;

  // Command bits
  localparam int COMMAND_COMMIT   = 0;
  localparam int COMMAND_SNAPSHOT = 1;
  localparam int COMMAND_CLEAR    = 2;

  // Result word flags
  localparam int FLAG_CFG_ERR   = 56;
  localparam int FLAG_LAG_SAT   = 57;
  localparam int FLAG_DELAY_SAT = 58;
  localparam int FLAG_CAL_ADDED = 59;
  localparam int FLAG_CAL_FULL  = 60;
  localparam int FLAG_EDGE      = 61;
  localparam int FLAG_LEVEL_SAT = 62;
  localparam int FLAG_RESTART   = 63;

  // Ring frame
  localparam int RING_FRAME_BYTES = 7;
  localparam int RING_LATENCY     = 16;

endpackage
