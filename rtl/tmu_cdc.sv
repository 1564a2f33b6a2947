// ------------------------------------------------------------------
// tmu_cdc.sv   ring access handshake and reset flags
// ------------------------------------------------------------------

module tmu_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        r_req,
  input  logic        r_write,
  input  logic [7:0]  r_addr,
  input  logic [31:0] r_wdata,
  output logic        r_ack,
  output logic        r_refused,
  output logic [31:0] r_rdata,
  output logic        r_core_down,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        c_valid,
  output logic        c_write,
  output logic [7:0]  c_addr,
  output logic [31:0] c_wdata,
  input  logic        c_done,
  input  logic        c_refused,
  input  logic [31:0] c_rdata
);

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  logic core_ack;
  logic core_rst_flag;
  logic core_flag_ack;
  logic ring_rst_flag;
  logic ring_flag_ack;

  logic req_seen;
  logic core_flag_seen;
  logic core_flag_ack_seen;
  logic ring_flag_seen;
  logic ring_flag_ack_seen;

  // The acknowledge reads as high after a ring reset, so the ring starts
  // nothing until it has seen it low.
  tmu_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (r_ack)
  );

  tmu_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_flag_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_flag),
    .q     (core_flag_seen)
  );

  tmu_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_flag_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ring_flag_ack),
    .q     (ring_flag_ack_seen)
  );

  // The request reads as high after a core reset, so the core executes
  // nothing until it has seen it low.
  tmu_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (r_req),
    .q     (req_seen)
  );

  tmu_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_flag_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_flag_ack),
    .q     (core_flag_ack_seen)
  );

  tmu_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_flag),
    .q     (ring_flag_seen)
  );

  // ------------------------------------------------------------------
  // Ring side reset flags
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rst_flag <= 1'b1;
    end else if (ring_flag_ack_seen) begin
      ring_rst_flag <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_flag_ack <= 1'b0;
    end else begin
      core_flag_ack <= core_flag_seen;
    end
  end

  // Until both flag handshakes are complete the ring raises no request.
  assign r_core_down = core_flag_seen || core_flag_ack || ring_rst_flag || ring_flag_ack_seen;

  // ------------------------------------------------------------------
  // Core side reset flags
  // ------------------------------------------------------------------

  // The acknowledge that the core sees after its reset may still be the
  // ring side's answer to the flag of an earlier reset, which the ring has
  // already seen fall. The flag therefore stays up for FLAG_HOLD cycles
  // after the reset, whatever the acknowledge reads. From the flag's rise
  // to the first acknowledge sample that may clear it lie at least
  // FLAG_HOLD - 1 cycles, 96.8 ns at the clk period of 6.45 ns: more than
  // two ring_clk periods of 40 ns, after which an old acknowledge has
  // fallen, and a high one answers this flag.
  localparam int FLAG_HOLD = 16;

  logic [$clog2(FLAG_HOLD+1)-1:0] flag_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_hold <= FLAG_HOLD;
    end else if (flag_hold != 0) begin
      flag_hold <= flag_hold - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rst_flag <= 1'b1;
    end else if (core_flag_ack_seen && flag_hold == 0) begin
      core_rst_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_flag_ack <= 1'b0;
    end else begin
      ring_flag_ack <= ring_flag_seen;
    end
  end

  // ------------------------------------------------------------------
  // Core side access
  // ------------------------------------------------------------------

  logic armed;
  logic executing;
  logic execute;

  assign execute = armed && req_seen && !executing;

  // Armed only by a low request seen with both reset flags clear, and
  // disarmed by each execution, so a request runs at most once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (core_rst_flag || ring_flag_seen || execute) begin
      armed <= 1'b0;
    end else if (!req_seen && !executing) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executing <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      c_valid <= execute;
      if (execute) begin
        executing <= 1'b1;
      end else if (c_done) begin
        executing <= 1'b0;
      end
    end
  end

  // The access fields are held stable by the ring under the request.
  logic access_enable;
  logic access_clk;

  assign access_enable = execute | ~rst_n;

  tmu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      c_write <= 1'b0;
      c_addr <= '0;
      c_wdata <= '0;
    end else begin
      c_write <= r_write;
      c_addr <= r_addr;
      c_wdata <= r_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (c_done) begin
      core_ack <= 1'b1;
    end else if (!req_seen) begin
      core_ack <= 1'b0;
    end
  end

  // The reply has no reset. It stays stable under an acknowledge that a
  // core reset withdraws while the ring may still be sampling it.
  logic reply_clk;

  tmu_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (c_done),
    .test_enable (scan_en),
    .gclk        (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    r_refused <= c_refused;
    r_rdata <= c_rdata;
  end

  // ------------------------------------------------------------------
  // Handshake assertions
  // ------------------------------------------------------------------

  a_valid_pulse : assert property (@(posedge clk) disable iff (!rst_n)
    c_valid |=> !c_valid);

  // one execution per request: rearmed only by a low request
  a_disarm_on_execute : assert property (@(posedge clk) disable iff (!rst_n)
    execute |=> !armed);

  a_rearm_on_low : assert property (@(posedge clk) disable iff (!rst_n)
    !armed && req_seen |=> !armed);

  a_done_answers : assert property (@(posedge clk) disable iff (!rst_n)
    c_done |-> executing);

  a_no_access_flagged : assert property (@(posedge clk) disable iff (!rst_n)
    c_valid |-> !core_rst_flag);

  a_flag_until_ack : assert property (@(posedge clk) disable iff (!rst_n)
    core_rst_flag && !core_flag_ack_seen |=> core_rst_flag);

  a_flag_held : assert property (@(posedge clk) disable iff (!rst_n)
    core_rst_flag && flag_hold != 0 |=> core_rst_flag);

  a_ack_after_request : assert property (@(posedge clk) disable iff (!rst_n)
    !core_ack && !c_done |=> !core_ack);

endmodule
