// ------------------------------------------------------------------
// tmu_align.sv   capture window rotation and lane sample select
// ------------------------------------------------------------------

module tmu_align
  import tmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [255:0]         cap_rdata,
  input  logic [127:0]         ref_rdata,

  input  logic [3:0]           cap_read,
  input  logic                 issue_valid,
  input  logic                 issue_first,
  input  logic [9:0]           issue_group,
  input  logic [3:0]           issue_shift,

  output logic                 win_valid,
  output logic                 win_first,
  output logic [9:0]           win_group,
  output logic [LANES*128-1:0] lane_rx,
  output logic [127:0]         win_ref
);

  // ------------------------------------------------------------------
  // Edges 1 and 2: control delay
  // ------------------------------------------------------------------

  logic       access_valid;
  logic [3:0] access_read;
  logic       access_first;
  logic [9:0] access_group;
  logic [3:0] access_shift;
  logic       bank_valid;
  logic       bank_first;
  logic [9:0] bank_group;
  logic [3:0] bank_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_read  <= '0;
      access_first <= 1'b0;
      access_group <= '0;
      access_shift <= '0;
      bank_valid   <= 1'b0;
      bank_first   <= 1'b0;
      bank_group   <= '0;
      bank_shift   <= '0;
    end else begin
      access_valid <= issue_valid;
      access_read  <= cap_read;
      access_first <= issue_first;
      access_group <= issue_group;
      access_shift <= issue_shift;
      bank_valid   <= access_valid;
      bank_first   <= access_first;
      bank_group   <= access_group;
      bank_shift   <= access_shift;
    end
  end

  // ------------------------------------------------------------------
  // Edge 2: bank read registers
  // ------------------------------------------------------------------

  // No reset and no other logic in front of these registers: the SRAM
  // clock-to-output leaves only the wire to the register pins. Each bank's
  // register has its own gate, which opens only after the bank's read, so
  // a bank that skips a read keeps its word.
  logic [255:0] cap_word;
  logic [127:0] ref_word;

  for (genvar b = 0; b < 4; b++) begin : g_cap_gate
    logic bank_clk;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (access_read[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      cap_word[64*b +: 64] <= cap_rdata[64*b +: 64];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_ref_gate
    logic bank_clk;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (access_valid),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      ref_word[64*k +: 64] <= ref_rdata[64*k +: 64];
    end
  end

  // ------------------------------------------------------------------
  // Edge 3: window and reference registers
  // ------------------------------------------------------------------

  // Lane l reads window samples up to o + l + 7 with o at most 3, so the
  // window keeps samples 0 to LANES + 9 only.
  localparam int WINDOW_SAMPLES = LANES + 10;
  localparam int SELECT_SAMPLES = LANES + 7;

  // window sample n lies in word n/4 of the window, which is bank (s/4 + n/4) mod 4
  logic [16*WINDOW_SAMPLES-1:0] rotated;

  for (genvar n = 0; n < WINDOW_SAMPLES; n++) begin : g_rotate
    always_comb begin
      case (bank_shift[3:2])
        2'd0:    rotated[16*n +: 16] = cap_word[64*((n/4 + 0) % 4) + 16*(n % 4) +: 16];
        2'd1:    rotated[16*n +: 16] = cap_word[64*((n/4 + 1) % 4) + 16*(n % 4) +: 16];
        2'd2:    rotated[16*n +: 16] = cap_word[64*((n/4 + 2) % 4) + 16*(n % 4) +: 16];
        default: rotated[16*n +: 16] = cap_word[64*((n/4 + 3) % 4) + 16*(n % 4) +: 16];
      endcase
    end
  end

  logic [16*WINDOW_SAMPLES-1:0] window;
  logic [1:0]                   window_offset;
  logic                         window_enable;
  logic                         window_clk;
  logic                         reference_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_group <= '0;
    end else begin
      win_valid <= bank_valid;
      win_first <= bank_first;
      win_group <= bank_group;
    end
  end

  // The lanes read the window only behind a valid flag, and the flush
  // pass ignores its data.
  assign window_enable = bank_valid | ~rst_n;

  tmu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  tmu_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_offset <= '0;
      window        <= '0;
    end else begin
      window_offset <= bank_shift[1:0];
      window        <= rotated;
    end
  end

  always_ff @(posedge reference_clk) begin
    if (!rst_n) begin
      win_ref <= '0;
    end else begin
      win_ref <= ref_word;
    end
  end

  // ------------------------------------------------------------------
  // Lane sample select
  // ------------------------------------------------------------------

  // The offset o is applied once to the whole window; every lane then
  // takes a fixed slice.
  logic [16*SELECT_SAMPLES-1:0] shifted;

  always_comb begin
    case (window_offset)
      2'd0:    shifted = window[0  +: 16*SELECT_SAMPLES];
      2'd1:    shifted = window[16 +: 16*SELECT_SAMPLES];
      2'd2:    shifted = window[32 +: 16*SELECT_SAMPLES];
      default: shifted = window[48 +: 16*SELECT_SAMPLES];
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_rx[128*l +: 128] = shifted[16*l +: 128];
  end

endmodule
