// ------------------------------------------------------------------
// reply_109_miter.sv   ring node and crossing against mutant 109
// ------------------------------------------------------------------

// Mutant 109 loads the reply data register of the crossing in every core
// cycle except the one in which the access completes. The miter sets the
// RTL's crossing and its mutant side by side, each with its own ring node,
// and one register file answers both (their access outputs are asserted
// equal). It asserts that the ring nodes' outputs and the crossings'
// outputs to the core agree.
//
// Both domains run on the solver's clock, each register loading at the
// steps where its domain's enable (core_tick, ring_tick) is high. A ring
// edge comes only after at least CORE_EDGES core edges, which the proof
// needs at 3. Ghost registers count the edges of each domain since the
// access started, since the core executed it and since each reset; the
// lemmas tie them to the copies' registers so that the proof is inductive.
// OUTPUTS_ONLY leaves the lemmas out for the controls' search.

module reply_109_miter (
  input logic        clk,
  input logic        core_tick,
  input logic        ring_tick,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic        commit_apply,
  input logic        configured,
  input logic        busy,
  input logic        cfg_error,
  input logic        result_waiting,
  input logic [31:0] calib_rdata,
  input logic [31:0] result_rdata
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
  logic [31:0]  access_rdata_a, access_rdata_b;
  logic [14:7]  pipe_mark;
  logic [1:0]   access_state;
  logic [3:0]   access_flags;
  logic [6:0]   frame;
  logic         start;

  ring_node u_ring_a (
    .ring_clk (clk), .ring_tick, .ring_rst_n, .scan_en (1'b0), .ring_in_valid, .ring_in_data,
    .ring_out_valid (out_valid_a), .ring_out_data (out_data_a), .ring_rst_q_n (ring_rst_q_n_a),
    .req (req_a), .write (write_a), .addr (addr_a), .wdata (wdata_a),
    .ack (ack_a), .refused (refused_a), .rdata (rdata_a), .core_down (core_down_a),
    .f_ring_control (ring_control_a), .f_reply_path (reply_path_a), .f_access_rdata (access_rdata_a),
    .f_pipe_mark (pipe_mark), .f_access_state (access_state),
    .f_access_flags (access_flags), .f_frame (frame), .f_start (start)
  );

  ring_node u_ring_b (
    .ring_clk (clk), .ring_tick, .ring_rst_n, .scan_en (1'b0), .ring_in_valid, .ring_in_data,
    .ring_out_valid (out_valid_b), .ring_out_data (out_data_b), .ring_rst_q_n (ring_rst_q_n_b),
    .req (req_b), .write (write_b), .addr (addr_b), .wdata (wdata_b),
    .ack (ack_b), .refused (refused_b), .rdata (rdata_b), .core_down (core_down_b),
    .f_ring_control (ring_control_b), .f_reply_path (reply_path_b), .f_access_rdata (access_rdata_b),
    .f_pipe_mark (), .f_access_state (), .f_access_flags (), .f_frame (), .f_start ()
  );

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  logic         c_valid_a, c_valid_b, c_write_a, c_write_b;
  logic [7:0]   c_addr_a, c_addr_b;
  logic [31:0]  c_wdata_a, c_wdata_b;
  logic         c_done, c_refused;
  logic [31:0]  c_rdata;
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
  // Register file
  // ------------------------------------------------------------------

  // One register file serves both crossings. Their access outputs are
  // asserted equal below, so a second copy would see the same inputs.
  logic [2:0] bus;

  regs_tick u_regs (
    .clk, .core_tick, .rst_n, .scan_en (1'b0),
    .acc_valid (c_valid_a), .acc_write (c_write_a), .acc_addr (c_addr_a), .acc_wdata (c_wdata_a),
    .acc_done (c_done), .acc_refused (c_refused), .acc_rdata (c_rdata),
    .cfg_cap_len (), .cfg_ref_len (), .cfg_lag_first (), .cfg_lag_count (), .cfg_sample_count (),
    .cfg_lag_shift (), .cfg_cable_delay (), .cfg_gain (), .cfg_cal_shot (), .cfg_cal_target (),
    .commit_pending (), .commit_apply, .configured, .busy, .cfg_error, .result_waiting,
    .snapshot (), .clear_sums (), .bus_read (), .bus_addr (), .calib_rdata, .result_rdata,
    .f_bus (bus)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

`ifndef CORE_EDGES
`define CORE_EDGES 3
`endif

  // core edges since the last ring edge, saturating
  logic [1:0] core_count;

  always @(posedge clk) begin
    if (ring_tick) begin
      core_count <= 2'd0;
    end else if (core_tick && core_count != 2'd3) begin
      core_count <= core_count + 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Ghost state
  // ------------------------------------------------------------------

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;

  logic ack_q1, ack_seen, core_flag_q1, core_flag_seen, ring_flag_ack_q1, ring_flag_ack_seen;
  logic req_q1, req_seen, core_flag_ack_q1, core_flag_ack_seen, ring_flag_q1, ring_flag_seen;
  logic ring_rst_flag, core_flag_ack, core_rst_flag, ring_flag_ack;
  logic armed, executing, c_valid, core_ack, execute;
  logic frame_refused, access_done, access_refused, access_lost;
  logic in_valid, hunt;
  logic [2:0] byte_count;
  logic local, exec_idle;

  assign {ack_q1, ack_seen, core_flag_q1, core_flag_seen, ring_flag_ack_q1, ring_flag_ack_seen,
          req_q1, req_seen, core_flag_ack_q1, core_flag_ack_seen, ring_flag_q1, ring_flag_seen} = syncs_a;
  assign {ring_rst_flag, core_flag_ack, core_rst_flag, ring_flag_ack} = flags_a;
  assign {armed, executing, c_valid, core_ack} = access_a[4:1];
  assign {frame_refused, access_done, access_refused, access_lost} = access_flags;
  assign {in_valid, hunt} = frame[6:5];
  assign byte_count = frame[3:1];
  assign execute = armed && req_seen && !executing;
  assign local = c_write_a || c_addr_a[7:4] != 4'h1;
  assign exec_idle = !executing && !c_valid && !c_done && bus == 3'b000;

  // ring edges since the access started, 8 once its deadline has passed
  logic [3:0] since_start;
  // core edges since the access started, saturating
  logic [3:0] core_since;
  // the core executed an access since it started, with no core reset since
  logic       executed;
  // core edges since the core last executed an access, saturating at 14,
  // and 15 after a core reset
  logic [3:0] exec_age;
  // core and ring edges since the request was last high or the ring reset,
  // saturating
  logic [3:0] req_low;
  logic [3:0] req_low_ring;
  // core and ring edges since each reset, saturating
  logic [1:0] core_live;
  logic [3:0] ring_live;
  // ring outputs to the core before the last ring edge
  logic       req_prev, core_flag_ack_prev, ring_rst_flag_prev;
  // the core out of reset for three edges at the last ring edge
  logic       core_settled;
  // a core reset since the last edge with c_done, and that edge just past
  logic       reset_since_done;
  logic       done_last;
  logic [7:0] mark;

  assign mark = since_start <= 4'd7 ? 8'd1 << since_start : 8'd0;

  always @(posedge clk) begin
    if (ring_tick) begin
      if (!ring_rst_q_n_a) begin
        since_start <= 4'd8;
      end else if (start) begin
        since_start <= 4'd0;
      end else if (since_start < 4'd8) begin
        since_start <= since_start + 4'd1;
      end
      ring_live <= !ring_rst_q_n_a ? 4'd0 : ring_live + 4'(ring_live != 4'd15);
      req_low_ring <= req_a || !ring_rst_q_n_a ? 4'd0 : req_low_ring + 4'(req_low_ring != 4'd15);
      req_prev <= req_a;
      core_flag_ack_prev <= core_flag_ack;
      ring_rst_flag_prev <= ring_rst_flag;
      core_settled <= core_live == 2'd3;
    end

    if (ring_tick && start) begin
      core_since <= 4'd0;
    end else if (core_tick && core_since != 4'd15) begin
      core_since <= core_since + 4'd1;
    end

    if ((ring_tick && start) || (core_tick && !rst_n)) begin
      executed <= 1'b0;
    end else if (core_tick && execute) begin
      executed <= 1'b1;
    end

    if (req_a || (ring_tick && !ring_rst_q_n_a)) begin
      req_low <= 4'd0;
    end else if (core_tick && req_low != 4'd15) begin
      req_low <= req_low + 4'd1;
    end

    if (core_tick) begin
      core_live <= !rst_n ? 2'd0 : core_live + 2'(core_live != 2'd3);
      exec_age <= !rst_n ? 4'd15 : execute ? 4'd0 : exec_age + 4'(exec_age < 4'd14);
      done_last <= c_done;
      reset_since_done <= !rst_n || (reset_since_done && !c_done);
    end
  end

  // ------------------------------------------------------------------
  // Assumptions and assertions
  // ------------------------------------------------------------------

  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    assume (core_tick || ring_tick);
    if (ring_tick) assume (core_count >= `CORE_EDGES);

    // both domains in reset, every register the same in both copies
    if (!started) begin
      assume (core_tick && ring_tick && !rst_n && !ring_rst_q_n_a);
      assume (ring_control_a == ring_control_b && reply_path_a == reply_path_b);
      assume (syncs_a == syncs_b && flags_a == flags_b && access_a == access_b && fields_a == fields_b);
      assume (r_rdata_a == r_rdata_b && flag_hold_a == flag_hold_b);
    end

    if (started) begin
      // the ring node's outputs and the crossing's outputs to the core
      assert (out_valid_a == out_valid_b && out_data_a == out_data_b);
      assert (c_valid_a == c_valid_b && c_write_a == c_write_b && c_addr_a == c_addr_b
              && c_wdata_a == c_wdata_b);
`ifndef OUTPUTS_ONLY
      // registers that the mutant does not reach
      assert (ring_control_a == ring_control_b && reply_path_a[47:0] == reply_path_b[47:0]);
      assert (syncs_a == syncs_b && flags_a == flags_b && access_a == access_b && fields_a == fields_b);
      assert (flag_hold_a == flag_hold_b);

      // clock counts
      assert (since_start < 4'd4 || (since_start == 4'd8 && access_state != REQUEST) || core_since >= 4'd12);
      assert (since_start > 4'd4 || core_since >= 4'(`CORE_EDGES * since_start) + 4'(core_count));
      assert (req_a || req_low_ring > 4'd4 || req_low >= 4'(`CORE_EDGES * req_low_ring) + 4'(core_count));
      assert (req_a || req_low_ring <= 4'd4 || req_low >= 4'd12);
      assert (req_a || req_low_ring != 4'd0 || core_count == 2'd3 || req_low == 4'(core_count));
      assert (req_a || !req_prev || req_low_ring == 4'd0);

      // ring outputs seen by the core
      assert (core_live == 2'd0 ? req_q1 : core_count == 2'd0 ? req_q1 == req_prev : req_q1 == req_a);
      assert (core_live <= 2'd1 ? req_seen : core_count <= 2'd1 ? req_seen == req_prev : req_seen == req_a);
      assert (core_live == 2'd0 ? !core_flag_ack_q1
              : core_count == 2'd0 ? core_flag_ack_q1 == core_flag_ack_prev : core_flag_ack_q1 == core_flag_ack);
      assert (core_live <= 2'd1 ? !core_flag_ack_seen
              : core_count <= 2'd1 ? core_flag_ack_seen == core_flag_ack_prev : core_flag_ack_seen == core_flag_ack);
      assert (core_live == 2'd0 ? !ring_flag_q1
              : core_count == 2'd0 ? ring_flag_q1 == ring_rst_flag_prev : ring_flag_q1 == ring_rst_flag);
      assert (core_live <= 2'd1 ? !ring_flag_seen
              : core_count <= 2'd1 ? ring_flag_seen == ring_rst_flag_prev : ring_flag_seen == ring_rst_flag);
      assert (ring_live == 4'd0 || !core_settled || ring_flag_ack_q1 == ring_rst_flag_prev);

      // core access, by edges since its execution
      assert (exec_age != 4'd0 || (c_valid && executing && !c_done && bus == 3'b000 && !core_ack && !armed));
      assert (exec_age != 4'd1 || (executing && !c_valid && !core_ack
                                   && (local ? c_done && bus == 3'b000 : !c_done && bus == 3'b100)));
      assert (exec_age != 4'd2 || (local ? exec_idle : executing && !c_valid && bus == 3'b001 && !c_done && !core_ack));
      assert (exec_age != 4'd3 || (local ? exec_idle : executing && !c_valid && bus == 3'b010 && !c_done && !core_ack));
      assert (exec_age != 4'd4 || (local ? exec_idle : executing && !c_valid && c_done && bus == 3'b000 && !core_ack));
      assert (exec_age < 4'd5 || exec_idle);
      assert (!(armed && executing));
      assert (!core_ack || (!armed && exec_age >= (local ? 4'd2 : 4'd5) && exec_age != 4'd15));
      assert (!executed || core_since >= 4'd3);
      assert (!executed || exec_age == 4'd15
              || (core_since == 4'd15 ? exec_age >= 4'd12 : exec_age == core_since - 4'd3));
      assert (executed || exec_age >= 4'd14 || exec_age >= core_since);
      assert (req_a || exec_age >= 4'd13 || exec_age + 4'd2 >= req_low);

      // reset flags
      assert (core_live == 2'd3 || core_rst_flag);
      assert (!core_rst_flag || (!core_ack && exec_idle && !armed && exec_age == 4'd15));

      // ring reset and frame parser
      assert (ring_live > 4'd1 || (hunt && byte_count == 3'd0 && (ring_live != 4'd0 || in_valid)));
      assert (ring_live > 4'd9 || hunt || {1'b0, byte_count} + 4'd2 <= ring_live);
      assert (!hunt || byte_count == 3'd0);
      assert (ring_live > 4'd9 || (access_state == IDLE && since_start == 4'd8 && req_low_ring >= ring_live));
      assert (req_a || req_low_ring < 4'd5 || ring_live == 4'd0 || !ack_q1);

      // ring node
      assert (req_a == (access_state == REQUEST));
      assert (frame_refused || pipe_mark == mark);
      for (int stage = 0; stage < 8; stage++) begin
        assert (!pipe_mark[7 + stage] || byte_count <= 3'(stage));
      end
      assert (since_start > 4'd7 || {1'b0, byte_count} <= since_start);

      // quiet before the next access
      if (access_state != REQUEST && since_start >= 4'd6 && ring_live >= 4'd5) begin
        assert (!core_ack && exec_idle);
        assert (since_start < 4'd7 || !ack_q1);
      end

      // reply data of each copy
      assert (exec_age == 4'd15 || exec_age < (local ? 4'd2 : 4'd5) || !reset_since_done);
      assert (reset_since_done || c_done || c_rdata == r_rdata_a);
      assert (reset_since_done || done_last || r_rdata_a == r_rdata_b);

      // acknowledge in time
      if (access_state == REQUEST) begin
        assert (!core_flag_ack && !core_flag_ack_prev);
        assert (core_since < 4'd3 || !armed);
        assert (core_since < 4'd2 || req_seen);
        assert (since_start < 4'd3 || ack_q1 || (!core_ack && exec_idle));
        assert (since_start < 4'd4 || ack_seen || (!ack_q1 && !core_ack && exec_idle));
        assert (since_start < 4'd5 || (!ack_seen && !ack_q1 && !core_ack && exec_idle));
        assert (since_start != 4'd0 || (!ack_seen && !ack_q1));
        assert (!ack_q1 || core_ack || core_rst_flag);
        assert (!ack_seen || ack_q1 || core_rst_flag);
      end

      // a reply that differs is lost before its deadline
      if (access_rdata_a != access_rdata_b && access_done && !access_lost && !access_refused && !frame_refused
          && since_start <= 4'd7)
        assert ((core_flag_seen && since_start <= 4'd6) || (core_flag_q1 && since_start <= 4'd5)
                || (core_rst_flag && !core_flag_ack && !core_flag_ack_prev && since_start <= 4'd4));
      if (access_state == REQUEST && ack_seen && !core_down_a && r_rdata_a != r_rdata_b)
        assert (core_rst_flag || core_flag_q1);
`endif
    end
  end

endmodule
