// ------------------------------------------------------------------
// tmu_sync.sv   two-flop synchronizer
// ------------------------------------------------------------------

module tmu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_q1;
  logic sync_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q1 <= RESET_VALUE;
      sync_q2 <= RESET_VALUE;
    end else begin
      sync_q1 <= d;
      sync_q2 <= sync_q1;
    end
  end

  assign q = sync_q2;

endmodule
