// ------------------------------------------------------------------
// tmu_ring.sv   ring node, framing and forwarding
// ------------------------------------------------------------------

module tmu_ring
  import tmu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        ring_rst_q_n,

  output logic        req,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic        refused,
  input  logic [31:0] rdata,
  input  logic        core_down
);

  // Byte positions and pipeline stages
  localparam int FRAME      = RING_FRAME_BYTES;
  localparam int LAST       = RING_LATENCY - 1;
  localparam int DATA_FIRST = 3;

  // ------------------------------------------------------------------
  // Reset and input registers
  // ------------------------------------------------------------------

  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk) begin
    ring_rst_q_n <= ring_rst_n;
  end

  // The valid register reads as high through the reset, so only a low
  // sample taken at an active edge releases the parser.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      in_valid <= 1'b1;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // ------------------------------------------------------------------
  // Frame parser
  // ------------------------------------------------------------------

  logic       hunt;
  logic       discard;
  logic [2:0] byte_count;
  logic       frame_exec;
  logic       frame_byte;
  logic       first_byte;
  logic       frame_long;
  logic       frame_short;
  logic       frame_end;
  logic       decide;

  assign frame_byte = in_valid && !hunt && !discard;
  assign first_byte = frame_byte && byte_count == 3'd0;
  assign frame_long = frame_byte && byte_count == 3'(FRAME);
  assign frame_short = !in_valid && byte_count != 3'd0 && byte_count != 3'(FRAME);
  assign frame_end = !in_valid && byte_count == 3'(FRAME);
  assign decide = frame_end && frame_exec && ring_rst_q_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      hunt <= 1'b1;
      discard <= 1'b0;
      byte_count <= 3'd0;
    end else if (!in_valid) begin
      hunt <= 1'b0;
      discard <= 1'b0;
      byte_count <= 3'd0;
    end else if (frame_long) begin
      discard <= 1'b1;
      byte_count <= 3'd0;
    end else if (frame_byte) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // hop count 1 executes here
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      frame_exec <= 1'b0;
    end else if (first_byte) begin
      frame_exec <= in_data == 8'd1;
    end
  end

  // The bytes of the current frame sit in stages 1 to byte_count. A frame
  // that ends early or runs long is removed from there.
  logic [LAST-1:1] kill;

  always_comb begin
    for (int stage = 1; stage < LAST; stage++) begin
      kill[stage] = (frame_short || frame_long) && stage <= int'(byte_count);
    end
  end

  // ------------------------------------------------------------------
  // Fixed-latency byte pipeline
  // ------------------------------------------------------------------

  logic [LAST:1]       pipe_valid;
  logic [7:0]          pipe_data [1:LAST-1];
  logic [LAST-1:FRAME] pipe_mark;
  logic [7:0]          out_data;
  logic [7:0]          hop_next;
  logic                deadline;
  logic                grant;
  logic                reply_read;

  logic                frame_refused;
  logic                access_done;
  logic                access_refused;
  logic                access_lost;
  logic [31:0]         access_rdata;

  assign hop_next = (in_data == 8'd0) ? 8'd0 : in_data - 8'd1;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[1] <= frame_byte && !frame_long;
      for (int stage = 2; stage <= LAST; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1] && !kill[stage-1];
      end
    end
  end

  // Byte 1 of a frame that this node executes is marked at the decision
  // and reaches the stage before the output at the reply deadline.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      pipe_mark <= '0;
    end else begin
      pipe_mark[FRAME] <= decide;
      for (int stage = FRAME + 1; stage < LAST; stage++) begin
        pipe_mark[stage] <= pipe_mark[stage-1];
      end
    end
  end

  assign deadline = pipe_valid[LAST-1] && pipe_mark[LAST-1];
  assign grant = !frame_refused && access_done && !access_refused && !access_lost;
  assign reply_read = grant && !pipe_data[LAST-1][0];

  // The byte pipeline shifts only while a byte enters or any stage holds
  // one. The data of an empty stage is never read.
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = in_valid | (|pipe_valid[LAST-1:1]);

  tmu_clock_gate u_pipe_gate (
    .clk         (ring_clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // Read data replaces data bytes 3 to 6 at the deadline, while they are
  // still on their way to the output.
  always_ff @(posedge pipe_clk) begin
    pipe_data[1] <= first_byte ? hop_next : in_data;
    for (int stage = 2; stage < LAST; stage++) begin
      pipe_data[stage] <= pipe_data[stage-1];
    end
    if (deadline && reply_read) begin
      for (int position = DATA_FIRST; position < FRAME; position++) begin
        pipe_data[RING_LATENCY-position] <= access_rdata[8*(position-DATA_FIRST) +: 8];
      end
    end
  end

  // output register, with the refused and done bits of byte 1
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n || !pipe_valid[LAST-1]) begin
      out_data <= 8'd0;
    end else if (deadline) begin
      out_data <= {!grant, grant, pipe_data[LAST-1][5:0]};
    end else begin
      out_data <= pipe_data[LAST-1];
    end
  end

  assign ring_out_valid = pipe_valid[LAST];
  assign ring_out_data = out_data;

  // ------------------------------------------------------------------
  // Access handshake
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic          can_start;
  logic          start;

  assign can_start = access_state == ACCESS_IDLE && !ack && !core_down;
  assign start = decide && can_start;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      access_state <= ACCESS_IDLE;
      req <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (start) begin
            access_state <= ACCESS_REQUEST;
            req <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (ack || core_down) begin
            access_state <= ACCESS_RELEASE;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // The access fields and the reply data load only from the decision to
  // the acknowledge.
  logic access_enable;
  logic access_clk;

  assign access_enable = start | (access_state == ACCESS_REQUEST) | ~ring_rst_q_n;

  tmu_clock_gate u_access_gate (
    .clk         (ring_clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // The access fields have no reset. They stay stable under a request that
  // a ring reset withdraws while the core may still be sampling it.
  always_ff @(posedge access_clk) begin
    if (start) begin
      write <= pipe_data[FRAME-1][0];
      addr <= pipe_data[FRAME-2];
      for (int position = DATA_FIRST; position < FRAME; position++) begin
        wdata[8*(position-DATA_FIRST) +: 8] <= pipe_data[FRAME-position];
      end
    end
  end

  // reply of the current access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q_n) begin
      frame_refused <= 1'b0;
      access_done <= 1'b0;
      access_refused <= 1'b0;
      access_lost <= 1'b0;
    end else begin
      if (decide) begin
        frame_refused <= !can_start;
      end
      if (start) begin
        access_done <= 1'b0;
        access_lost <= 1'b0;
      end else begin
        if (access_state == ACCESS_REQUEST && ack && !core_down) begin
          access_done <= 1'b1;
          access_refused <= refused;
        end
        if (core_down) begin
          access_lost <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (!ring_rst_q_n) begin
      access_rdata <= '0;
    end else if (!start && access_state == ACCESS_REQUEST && ack && !core_down) begin
      access_rdata <= rdata;
    end
  end

  // ------------------------------------------------------------------
  // Handshake assertions
  // ------------------------------------------------------------------

  // a ring reset withdraws the request at the edge after the pin register
  a_req_held : assert property (@(posedge ring_clk) disable iff (!ring_rst_q_n)
    ring_rst_q_n && req && !ack && !core_down |=> req || !ring_rst_q_n);

  a_req_withdrawn : assert property (@(posedge ring_clk) disable iff (!ring_rst_q_n)
    req && core_down |=> !req);

  a_req_not_raised : assert property (@(posedge ring_clk) disable iff (!ring_rst_q_n)
    !req && (ack || core_down) |=> !req);

endmodule
