// ------------------------------------------------------------------
// core_model.sv   the core and the clocks of the crossing's proofs
// ------------------------------------------------------------------

// Shared by core_reset_check.sv and crossing_miter.sv. The core raises
// c_done at the edge that takes c_valid or at one of the next
// ANSWER_EDGES edges, as the free input answer chooses; the register file
// answers at the first (a local access) or the fourth (a bus read). From
// the second step on, every ring cycle holds RING_MIN to RING_MAX core
// edges, a core edge in the step of a ring edge counting in the cycle that
// the ring edge ends.

`ifndef RING_MIN
`define RING_MIN 6
`endif
`ifndef RING_MAX
`define RING_MAX 7
`endif
`ifndef ANSWER_EDGES
`define ANSWER_EDGES 6
`endif

module core_model (
  input  logic clk,
  input  logic core_tick,
  input  logic ring_tick,
  input  logic started,
  input  logic rst_n,
  input  logic answer,
  input  logic c_valid,
  output logic c_done
);

  // ------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------

  logic       answer_due = 1'b0;
  logic [2:0] answer_age = 3'd0;
  logic       answer_last;

  assign answer_last = answer || (answer_due ? answer_age + 3'd1 >= 3'(`ANSWER_EDGES) : `ANSWER_EDGES == 0);

  always @(posedge clk) begin
    if (core_tick) begin
      if (!rst_n) begin
        c_done <= 1'b0;
        answer_due <= 1'b0;
      end else if (c_valid || answer_due) begin
        c_done <= answer_last;
        answer_due <= !answer_last;
        answer_age <= c_valid ? 3'd0 : answer_age + 3'd1;
      end else begin
        c_done <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // core edges since the last ring edge
  logic [5:0] core_count = 6'd0;
  logic [5:0] core_in;

  assign core_in = core_count + 6'(core_tick);

  always @(posedge clk) begin
    if (ring_tick) begin
      core_count <= 6'd0;
    end else if (core_tick) begin
      core_count <= core_in;
    end
  end

  always @(*) begin
    if (started) begin
      if (ring_tick) assume (core_in >= 6'(`RING_MIN) && core_in <= 6'(`RING_MAX));
      else assume (core_in <= 6'(`RING_MAX));
    end
  end

endmodule
