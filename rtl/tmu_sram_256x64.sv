// ------------------------------------------------------------------
// tmu_sram_256x64.sv   256x64 single-port SRAM wrapper
// ------------------------------------------------------------------

module tmu_sram_256x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic       memory_enable;
  logic       read_enable;
  logic [7:0] address;

  // a write wins over a read in the same cycle
  assign memory_enable = wr_en | rd_en;
  assign read_enable   = rd_en & ~wr_en;
  assign address       = wr_en ? wr_addr : rd_addr;

  // BIST port unused
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (wr_en),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

endmodule
