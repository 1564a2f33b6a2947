// ------------------------------------------------------------------
// clock_gate_stub.sv   tmu_clock_gate for the proofs
// ------------------------------------------------------------------

// The proofs rewrite each register on a gated clock as a register on the
// gate's input clock that loads only while the gate's enable or test
// enable is high, which is what the latch-based gate passes. The miters
// hold scan_en low. The gated clock that this stub drives is left unread.

module tmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
