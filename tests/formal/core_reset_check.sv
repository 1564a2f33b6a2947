// ------------------------------------------------------------------
// core_reset_check.sv   ring accesses around core and ring resets
// ------------------------------------------------------------------

// The ring node and the crossing, unabstracted, with a core that answers
// each access within ANSWER_EDGES core edges of taking it. Both domains
// run on the solver's clock, each register loading at the steps where its
// domain's enable (core_tick, ring_tick) is high, and every ring cycle
// holds RING_MIN to RING_MAX core edges. rst_n is the core's reset after
// the pin register (core_rst_n), so that its first high edge after a low
// one is edge m + 2 of the guaviare-tmu Interface, section 7.1.
//
// Ghost registers parse the frames for this node at the ring ports, as
// sections 4.1 and 7.2 describe them, give every frame that the node
// decides a window from the edge at which its valid falls (E) to the edge
// at which byte 1 of its reply is sampled at the output (E + 10), and
// count the accesses that the core executes in the window. The checks are
// made on the reply's flags at E + 10. REACH=n replaces them by the
// statement that case n of the checks never occurs, which must fail.
// CORE_RESETS_ONLY leaves out ring resets after the first step.
// ACCESS_BYTES adds the checks of the bytes: the access that the core
// executes is its frame's, and bits 5 to 0 of byte 1 and bytes 2 to 6 of
// the reply are the frame's, with the core's read data for a read
// returned done.

module core_reset_check (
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

`ifndef RING_QUIET
`define RING_QUIET 9
`endif
`ifndef FRAME_GAP
`define FRAME_GAP 16
`endif
`ifndef IN_FLIGHT
`define IN_FLIGHT 5
`endif
`ifndef LIVE_AFTER
`define LIVE_AFTER 8
`endif

  // ------------------------------------------------------------------
  // Ring node and crossing
  // ------------------------------------------------------------------

  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         ring_rst_q_n;
  logic         req, write, ack, refused, core_down;
  logic [7:0]   addr;
  logic [31:0]  wdata, rdata;
  logic [158:0] ring_control;
  logic [7:0]   pipe_mark;
  logic [1:0]   access_state;
  logic [3:0]   access_flags;
  logic [6:0]   frame;
  logic         start, decide;

  ring_node u_ring (
    .ring_clk (clk), .ring_tick, .ring_rst_n, .scan_en (1'b0), .ring_in_valid, .ring_in_data,
    .ring_out_valid, .ring_out_data, .ring_rst_q_n,
    .req, .write, .addr, .wdata, .ack, .refused, .rdata, .core_down,
    .f_ring_control (ring_control), .f_reply_path (), .f_access_rdata (), .f_pipe_mark (pipe_mark),
    .f_access_state (access_state), .f_access_flags (access_flags), .f_frame (frame), .f_start (start),
    .f_decide (decide)
  );

  logic         c_valid, c_write, c_done;
  logic [7:0]   c_addr;
  logic [31:0]  c_wdata;
  logic [11:0]  syncs;
  logic [3:0]   flags;
  logic [4:0]   access;
  logic [4:0]   flag_hold;

  cdc_tick u_cdc (
    .ring_clk (clk), .ring_tick, .core_tick, .ring_rst_n (ring_rst_q_n),
    .r_req (req), .r_write (write), .r_addr (addr), .r_wdata (wdata),
    .r_ack (ack), .r_refused (refused), .r_rdata (rdata), .r_core_down (core_down),
    .clk, .rst_n, .scan_en (1'b0), .c_valid, .c_write, .c_addr, .c_wdata, .c_done, .c_refused, .c_rdata,
    .f_syncs (syncs), .f_flags (flags), .f_access (access), .f_fields (), .f_r_rdata (),
    .f_flag_hold (flag_hold)
  );

  // ------------------------------------------------------------------
  // Core and clocks (core_model.sv)
  // ------------------------------------------------------------------

  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  core_model u_core (.clk, .core_tick, .ring_tick, .started, .rst_n, .answer, .c_valid, .c_done);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Ring edges since edge m + 2 of the last core reset, not counting one
  // in the same step, saturating: 0 from the reset's first edge to the
  // first ring edge after edge m + 2, which is ring edge 1.
  logic       core_in_reset = 1'b1;
  logic [3:0] core_quiet = 4'd0;
  logic       core_reset_edge;
  logic       core_release_edge;

  assign core_reset_edge = core_tick && !rst_n;
  assign core_release_edge = core_tick && rst_n && core_in_reset;

  logic tail_reset = 1'b0;

  always @(posedge clk) begin
    if (core_tick) begin
      core_in_reset <= !rst_n;
    end
    if (core_reset_edge && !core_in_reset) begin
      tail_reset <= flags[2];
    end
    if (core_reset_edge || core_release_edge) begin
      core_quiet <= 4'd0;
    end else if (ring_tick && core_quiet != 4'd15) begin
      core_quiet <= core_quiet + 4'd1;
    end
  end

  // Active ring edges since the ring logic was last in reset: a frame that
  // ends at ring edge m + q of section 7.2 finds q - 1.
  logic [3:0] ring_quiet = 4'd0;

  always @(posedge clk) begin
    if (ring_tick) begin
      ring_quiet <= !ring_rst_q_n ? 4'd0 : ring_quiet + 4'(ring_quiet != 4'd15);
    end
  end

  // ------------------------------------------------------------------
  // Frames for this node, parsed at the ring input
  // ------------------------------------------------------------------

  // A frame is taken after a low sample at an active edge, and ends at
  // the active edge E that samples valid low after seven bytes, the first
  // of them 1.
  logic       parse_ready = 1'b0;
  logic       parse_clean = 1'b0;
  logic       parse_hop = 1'b0;
  logic [3:0] parse_count = 4'd0;
  logic [5:0]  parse_control;
  logic [7:0]  parse_addr;
  logic [31:0] parse_data;
  logic       frame_end;

  assign frame_end = ring_tick && ring_rst_q_n && !ring_in_valid && parse_count == 4'd7 && parse_clean && parse_hop;

  always @(posedge clk) begin
    if (ring_tick) begin
      if (!ring_rst_q_n) begin
        parse_ready <= 1'b0;
        parse_count <= 4'd0;
      end else if (!ring_in_valid) begin
        parse_ready <= 1'b1;
        parse_count <= 4'd0;
      end else begin
        if (parse_count == 4'd0) begin
          parse_clean <= parse_ready;
          parse_hop <= ring_in_data == 8'd1;
        end
        if (parse_count == 4'd1) begin
          parse_control <= ring_in_data[5:0];
        end
        if (parse_count == 4'd2) begin
          parse_addr <= ring_in_data;
        end
        if (parse_count >= 4'd3 && parse_count <= 4'd6) begin
          parse_data <= {ring_in_data, parse_data[31:8]};
        end
        parse_count <= parse_count + 4'(parse_count != 4'd8);
        parse_ready <= 1'b0;
      end
    end
  end

  // ring edges since the last frame end, saturating
  logic [3:0] frame_since = 4'd15;

  always @(posedge clk) begin
    if (frame_end) begin
      frame_since <= 4'd0;
    end else if (ring_tick && frame_since != 4'd15) begin
      frame_since <= frame_since + 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Frame windows
  // ------------------------------------------------------------------

  // Slot 0 holds the last frame, slot 1 the one before. A window is open
  // from the step after E to the step of E + 10; age counts the ring edges
  // after E in earlier steps, so the reply is checked at age 9. Frames end
  // at least eight ring edges apart, so at most two windows are open.
  //   zone     E lies from the core reset's first edge to the first ring
  //            edge after its edge m + 2 (section 7.3: refused)
  //   live     E is ring edge 8 or later after edge m + 2, RING_QUIET or
  //            more after the ring reset's edge m, and FRAME_GAP or more
  //            after the last frame's E (section 7.3: executed)
  //   lost     the ring logic was in reset at an edge after E
  //   upset    a reset of either domain after E
  //   execs    core executions in the window, saturating at 2
  //   answered the core has answered the execution; refusal is its answer
  //   undone   a core reset after the execution
  //   early    such a reset began IN_FLIGHT or more ring edges before
  //            byte 1 leaves the node at E + 9
  //   tail     the core reset began with the ring's acknowledge of the
  //            previous core flag still high
  //   control, address, data
  //            bits 5 to 0 of byte 1, byte 2 and bytes 3 to 6 (byte 3
  //            lowest) as the frame gave them
  //   read_data
  //            c_rdata at the core's answer, which is its read data
  logic [1:0] open = '0;
  logic [1:0][3:0] age;
  logic [1:0] zone, live, lost, upset, answered, refusal, undone, early, tail;
  logic [1:0][1:0] execs;
  logic [1:0][5:0] control;
  logic [1:0][7:0] address;
  logic [1:0][31:0] data, read_data;

  logic       done_flag, refused_flag;
  logic       execute_edge;
  logic       answer_edge;
  logic [1:0] in_window;
  logic       stray;
  logic       owner;
  logic       answer_owner;
  logic       answer_found;
  logic [1:0] reply_step;

  assign done_flag = ring_out_data[6];
  assign refused_flag = ring_out_data[7];
  assign execute_edge = core_tick && rst_n && c_valid;
  assign answer_edge = core_tick && rst_n && c_done;

  always @(*) begin
    for (int slot = 0; slot < 2; slot++) begin
      // from the step after E to the step of E + 9, at which byte 1 leaves
      in_window[slot] = open[slot] && age[slot] <= 4'd8;
      reply_step[slot] = ring_tick && open[slot] && age[slot] == 4'd9;
    end
    stray = !in_window[0] && !in_window[1];
    owner = in_window[1];
    answer_found = 1'b1;
    if (open[0] && execs[0] != 2'd0 && !answered[0]) begin
      answer_owner = 1'b0;
    end else if (open[1] && execs[1] != 2'd0 && !answered[1]) begin
      answer_owner = 1'b1;
    end else begin
      answer_owner = 1'b0;
      answer_found = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (open[slot]) begin
        if (execute_edge && !stray && owner == 1'(slot)) begin
          execs[slot] <= execs[slot] + 2'(execs[slot] != 2'd2);
          answered[slot] <= 1'b0;
          undone[slot] <= 1'b0;
          early[slot] <= 1'b0;
        end
        if (answer_edge && answer_found && answer_owner == 1'(slot)) begin
          answered[slot] <= 1'b1;
          refusal[slot] <= c_refused;
          read_data[slot] <= c_rdata;
        end
        if (core_reset_edge) begin
          upset[slot] <= 1'b1;
          if (execs[slot] != 2'd0) begin
            undone[slot] <= 1'b1;
            if (age[slot] <= 4'(9 - `IN_FLIGHT)) begin
              early[slot] <= 1'b1;
            end
          end
        end
        if (ring_tick) begin
          age[slot] <= age[slot] + 4'd1;
          if (!ring_rst_q_n) begin
            lost[slot] <= 1'b1;
            upset[slot] <= 1'b1;
          end
          if (age[slot] == 4'd9) begin
            open[slot] <= 1'b0;
          end
        end
      end
    end

    if (frame_end) begin
      open[1] <= open[0] && !reply_step[0];
      age[1] <= age[0] + 4'd1;
      zone[1] <= zone[0];
      live[1] <= live[0];
      lost[1] <= lost[0] || !ring_rst_q_n;
      upset[1] <= upset[0] || !ring_rst_q_n || core_reset_edge;
      execs[1] <= execs[0] + 2'(execute_edge && !stray && !owner && execs[0] != 2'd2);
      answered[1] <= answered[0] || (answer_edge && answer_found && !answer_owner);
      refusal[1] <= answer_edge && answer_found && !answer_owner ? c_refused : refusal[0];
      undone[1] <= undone[0] || (core_reset_edge && execs[0] != 2'd0);
      early[1] <= early[0] || (core_reset_edge && execs[0] != 2'd0 && age[0] <= 4'(9 - `IN_FLIGHT));
      tail[1] <= tail[0];
      control[1] <= control[0];
      address[1] <= address[0];
      data[1] <= data[0];
      read_data[1] <= answer_edge && answer_found && !answer_owner ? c_rdata : read_data[0];

      open[0] <= 1'b1;
      age[0] <= 4'd0;
      zone[0] <= core_reset_edge || core_quiet == 4'd0;
      live[0] <= !core_reset_edge && core_quiet >= 4'(`LIVE_AFTER - 1) && ring_quiet >= 4'(`RING_QUIET - 1)
                 && frame_since >= 4'(`FRAME_GAP - 1);
      lost[0] <= 1'b0;
      upset[0] <= 1'b0;
      execs[0] <= 2'd0;
      answered[0] <= 1'b0;
      refusal[0] <= 1'b0;
      undone[0] <= 1'b0;
      early[0] <= 1'b0;
      tail[0] <= tail_reset;
      control[0] <= parse_control;
      address[0] <= parse_addr;
      data[0] <= parse_data;
    end
  end

  // ------------------------------------------------------------------
  // Reply bytes 2 to 6
  // ------------------------------------------------------------------

  // The five ring edges after E + 10 sample bytes 2 to 6 of the reply. The
  // data bytes carry the core's read data for a read returned done, and
  // the frame's own bytes otherwise.
  logic [2:0]  expect_count = 3'd0;
  logic [39:0] expect_bytes;
  logic        expect_read;
  logic        expect_lost;
  logic [1:0]  read_done;

  always @(*) begin
    for (int slot = 0; slot < 2; slot++) begin
      read_done[slot] = done_flag && !control[slot][0];
    end
  end

  always @(posedge clk) begin
    if (ring_tick) begin
      if (expect_count != 3'd0) begin
        expect_count <= expect_count - 3'd1;
        expect_bytes <= expect_bytes >> 8;
        expect_lost <= expect_lost || !ring_rst_q_n;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (reply_step[slot] && !lost[slot] && ring_rst_q_n) begin
          expect_count <= 3'd5;
          expect_bytes <= {read_done[slot] ? read_data[slot] : data[slot], address[slot]};
          expect_read <= read_done[slot];
          expect_lost <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Assumptions and assertions
  // ------------------------------------------------------------------

  always @(*) begin
    assume (core_tick || ring_tick);
    if (!started) begin
      // both domains in reset at the first step, from any state
      assume (core_tick && ring_tick && !rst_n && !ring_rst_q_n);
    end else begin
`ifdef CORE_RESETS_ONLY
      // the ring reset of the first step only, for the controls' traces
      assume (ring_rst_n);
`endif
    end

    if (started) begin
`ifndef REACH
      // the node decides exactly the frames parsed at its ports
      if (ring_tick) assert (decide == (open[0] && age[0] == 4'd0 && ring_rst_q_n));

      // an execution belongs to the window of a frame, and to one
      // execution in it; none in a window that section 7.3 refuses
      if (execute_edge) begin
        assert (!stray);
        assert (stray || execs[owner] == 2'd0);
        assert (stray || !zone[owner]);
`ifdef ACCESS_BYTES
        // the frame's own access
        assert (stray || (c_write == control[owner][0] && c_addr == address[owner] && c_wdata == data[owner]));
`endif
      end

`ifdef ACCESS_BYTES
      // bytes 2 to 6 of the reply
      if (ring_tick && expect_count != 3'd0 && !expect_lost && ring_rst_q_n)
        assert (ring_out_valid && ring_out_data == expect_bytes[7:0]);
`endif

      for (int slot = 0; slot < 2; slot++) begin
        if (reply_step[slot] && !lost[slot] && ring_rst_q_n) begin
          // forwarded, with exactly one flag
          assert (ring_out_valid && done_flag != refused_flag);
          // done: executed and accepted by the core
          assert (!done_flag || (execs[slot] == 2'd1 && answered[slot] && !refusal[slot]));
          // refused: not executed, or refused by the core, or undone
          assert (!refused_flag || execs[slot] == 2'd0 || (answered[slot] && refusal[slot]) || undone[slot]);
          // executed with no core reset after it: the core's answer
          if (execs[slot] == 2'd1 && !undone[slot] && !core_reset_edge)
            assert (answered[slot] && done_flag == !refusal[slot]);
          // the first ring cycle after edge m + 2: refused
          assert (!zone[slot] || refused_flag);
          // long after both resets, and no reset since: executed
          assert (!live[slot] || upset[slot] || core_reset_edge || execs[slot] == 2'd1);
          // in flight when the core reset began: refused
          assert (!early[slot] || refused_flag);
`ifdef ACCESS_BYTES
          // bits 5 to 0 of byte 1 forwarded
          assert (ring_out_data[5:0] == control[slot]);
`endif
        end
        // lost in a ring reset after E: not forwarded
        if (reply_step[slot] && lost[slot] && ring_rst_q_n)
          assert (!ring_out_valid);
      end
`endif

`ifdef REACH
      // REACH=n states that case n is never reached, which must fail
      for (int slot = 0; slot < 2; slot++) begin
        if (reply_step[slot] && !lost[slot] && ring_rst_q_n) begin
          if (`REACH == 1) assert (!(zone[slot] && refused_flag));
          if (`REACH == 2) assert (!(live[slot] && !upset[slot] && done_flag));
          if (`REACH == 3) assert (!(live[slot] && !upset[slot] && refused_flag));
          if (`REACH == 4) assert (!(!zone[slot] && !live[slot] && execs[slot] == 2'd1 && done_flag));
          if (`REACH == 5) assert (!(!zone[slot] && !live[slot] && execs[slot] == 2'd0 && refused_flag));
          if (`REACH == 6) assert (!(execs[slot] == 2'd1 && undone[slot] && refused_flag));
          if (`REACH == 7) assert (!(execs[slot] == 2'd1 && undone[slot] && done_flag));
          if (`REACH == 8) assert (!(execs[slot] == 2'd1 && early[slot] && refused_flag));
        end
      end
      if (`REACH == 9) assert (!(reply_step[1] && open[0]));
      for (int slot = 0; slot < 2; slot++) begin
        if (`REACH == 10 && reply_step[slot] && !lost[slot] && ring_rst_q_n)
          assert (!(zone[slot] && tail[slot] && refused_flag));
        if (`REACH == 12 && reply_step[slot] && ring_rst_q_n)
          assert (!(lost[slot] && execs[slot] == 2'd1));
      end
      if (`REACH == 11) assert (!(ring_tick && expect_count == 3'd1 && expect_read && !expect_lost && ring_rst_q_n));
`endif
    end
  end

endmodule
