// ------------------------------------------------------------------
// crossing_miter.sv   ring node and crossing against a changed crossing
// ------------------------------------------------------------------

// The miter sets the RTL's crossing (cdc_rtl) and a changed copy of it
// (cdc_mutant) side by side, each with its own ring node, and one core
// answers both (their access outputs are asserted equal). It asserts that
// the ring nodes' outputs and the crossings' outputs to the core agree.
// mutant_proofs.py fills cdc_mutant with mutant 7, which leaves the first
// flop of the core's synchronizer of the ring's reset flag out of the core
// reset, and reset_proofs.py with the ring side's synchronizer of the
// core's acknowledge of that flag left out of the ring reset, or with the
// ring's reset flag left out of r_core_down and of the core's disarm.
//
// Both domains run on the solver's clock, each register loading at the
// steps where its domain's enable (core_tick, ring_tick) is high, and
// every ring cycle holds RING_MIN to RING_MAX core edges. The core raises
// c_done at the edge that takes c_valid or at one of the next ANSWER_EDGES
// edges. Core and clocks are those of core_reset_check.sv (core_model.sv).
//
// Each change makes the miter fail after core resets, inside the window in
// which the interface allows either outcome, and reset_proofs.py proves
// each changed crossing against the interface. RING_RESETS_ONLY leaves out
// core resets after the first step.

module crossing_miter (
  input logic        clk,
  input logic        core_tick,
  input logic        ring_tick,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic        answer,
  input logic        c_refused,
  input logic [31:0] c_rdata
);


  // ------------------------------------------------------------------
  // Ring nodes
  // ------------------------------------------------------------------

  logic         out_valid_a, out_valid_b;
  logic [7:0]   out_data_a, out_data_b;
  logic         ring_rst_q_n_a, ring_rst_q_n_b;
  logic         req_a, req_b, write_a, write_b;
  logic [7:0]   addr_a, addr_b;
  logic [31:0]  wdata_a, wdata_b;
  logic         ack_a, ack_b, refused_a, refused_b, core_down_a, core_down_b;
  logic [31:0]  rdata_a, rdata_b;
  logic [158:0] ring_control_a, ring_control_b;
  logic [79:0]  reply_path_a, reply_path_b;

  ring_node u_ring_a (
    .ring_clk (clk), .ring_tick, .ring_rst_n, .scan_en (1'b0), .ring_in_valid, .ring_in_data,
    .ring_out_valid (out_valid_a), .ring_out_data (out_data_a), .ring_rst_q_n (ring_rst_q_n_a),
    .req (req_a), .write (write_a), .addr (addr_a), .wdata (wdata_a),
    .ack (ack_a), .refused (refused_a), .rdata (rdata_a), .core_down (core_down_a),
    .f_ring_control (ring_control_a), .f_reply_path (reply_path_a), .f_access_rdata (),
    .f_pipe_mark (), .f_access_state (), .f_access_flags (), .f_frame (), .f_start ()
  );

  ring_node u_ring_b (
    .ring_clk (clk), .ring_tick, .ring_rst_n, .scan_en (1'b0), .ring_in_valid, .ring_in_data,
    .ring_out_valid (out_valid_b), .ring_out_data (out_data_b), .ring_rst_q_n (ring_rst_q_n_b),
    .req (req_b), .write (write_b), .addr (addr_b), .wdata (wdata_b),
    .ack (ack_b), .refused (refused_b), .rdata (rdata_b), .core_down (core_down_b),
    .f_ring_control (ring_control_b), .f_reply_path (reply_path_b), .f_access_rdata (),
    .f_pipe_mark (), .f_access_state (), .f_access_flags (), .f_frame (), .f_start ()
  );

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  logic         c_valid_a, c_valid_b, c_write_a, c_write_b;
  logic [7:0]   c_addr_a, c_addr_b;
  logic [31:0]  c_wdata_a, c_wdata_b;
  logic         c_done;
  logic [11:0]  syncs_a, syncs_b;
  logic [3:0]   flags_a, flags_b;
  logic [4:0]   access_a, access_b;
  logic [40:0]  fields_a, fields_b;
  logic [31:0]  r_rdata_a, r_rdata_b;
  logic [4:0]   flag_hold_a, flag_hold_b;

  cdc_rtl u_cdc_a (
    .ring_clk (clk), .ring_tick, .core_tick, .ring_rst_n (ring_rst_q_n_a),
    .r_req (req_a), .r_write (write_a), .r_addr (addr_a), .r_wdata (wdata_a),
    .r_ack (ack_a), .r_refused (refused_a), .r_rdata (rdata_a), .r_core_down (core_down_a),
    .clk, .rst_n, .scan_en (1'b0), .c_valid (c_valid_a), .c_write (c_write_a), .c_addr (c_addr_a), .c_wdata (c_wdata_a),
    .c_done, .c_refused, .c_rdata,
    .f_syncs (syncs_a), .f_flags (flags_a), .f_access (access_a), .f_fields (fields_a), .f_r_rdata (r_rdata_a),
    .f_flag_hold (flag_hold_a)
  );

  cdc_mutant u_cdc_b (
    .ring_clk (clk), .ring_tick, .core_tick, .ring_rst_n (ring_rst_q_n_b),
    .r_req (req_b), .r_write (write_b), .r_addr (addr_b), .r_wdata (wdata_b),
    .r_ack (ack_b), .r_refused (refused_b), .r_rdata (rdata_b), .r_core_down (core_down_b),
    .clk, .rst_n, .scan_en (1'b0), .c_valid (c_valid_b), .c_write (c_write_b), .c_addr (c_addr_b), .c_wdata (c_wdata_b),
    .c_done, .c_refused, .c_rdata,
    .f_syncs (syncs_b), .f_flags (flags_b), .f_access (access_b), .f_fields (fields_b), .f_r_rdata (r_rdata_b),
    .f_flag_hold (flag_hold_b)
  );

  // ------------------------------------------------------------------
  // Core and clocks (core_model.sv)
  // ------------------------------------------------------------------

  // One core answers both crossings, whose access outputs are asserted
  // equal below.
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  core_model u_core (.clk, .core_tick, .ring_tick, .started, .rst_n, .answer, .c_valid (c_valid_a), .c_done);

  // ------------------------------------------------------------------
  // Assumptions and assertions
  // ------------------------------------------------------------------

  always @(*) begin
    assume (core_tick || ring_tick);

    // both domains in reset, every register the same in both copies
    if (!started) begin
      assume (core_tick && ring_tick && !rst_n && !ring_rst_q_n_a);
      assume (ring_control_a == ring_control_b && reply_path_a == reply_path_b);
      assume (syncs_a == syncs_b && flags_a == flags_b && access_a == access_b && fields_a == fields_b);
      assume (r_rdata_a == r_rdata_b && flag_hold_a == flag_hold_b);
    end

`ifdef RING_RESETS_ONLY
    // the core reset of the first step only
    if (started) assume (rst_n);
`endif

    if (started) begin
      // the ring node's outputs and the crossing's outputs to the core
      assert (out_valid_a == out_valid_b && out_data_a == out_data_b);
      assert (c_valid_a == c_valid_b && c_write_a == c_write_b && c_addr_a == c_addr_b
              && c_wdata_a == c_wdata_b);
    end
  end

endmodule
