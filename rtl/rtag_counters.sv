// Event counters

module rtag_counters
  import ludvika_pkg::*;
(
  input  logic                    clk_bx,
  input  logic                    rst_bx_n,
  input  logic                    test_mode,
  input  logic [EVENTS-1:0]       events,
  input  logic                    snap_req,
  output logic                    snap_ack,
  output logic [EVENTS-1:0][31:0] snapshot,
  output logic                    readout_alive
);

  logic [EVENTS-1:0]       event_q;
  logic [EVENTS-1:0][31:0] count;
  logic [EVENTS-1:0][31:0] snapshot_q;
  logic                    request;
  logic                    copy;
  logic                    ack_q;
  logic                    alive_q;
  logic                    snapshot_clk;

  // Register the event pulses, which come from every unit
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end
  end

  // Count each event, wrapping at 2^32. The upper half takes the carry that
  // low_full_q predicts one cycle ahead, so each adder is only 16 bits long.
  for (genvar i = 0; i < EVENTS; i++) begin : g_count
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;

    always_ff @(posedge clk_bx or negedge rst_bx_n) begin
      if (!rst_bx_n) begin
        low_q <= '0;
        high_q <= '0;
        low_full_q <= 1'b0;
      end else if (event_q[i]) begin
        low_q <= low_q + 16'd1;
        low_full_q <= low_q == 16'hFFFE;
        if (low_full_q) begin
          high_q <= high_q + 16'd1;
        end
      end
    end

    assign count[i] = {high_q, low_q};
  end

  // Answer a snapshot request
  rtag_sync u_request_sync (
    .clk   (clk_bx),
    .rst_n (rst_bx_n),
    .d     (snap_req),
    .q     (request)
  );

  assign copy = request & ~ack_q;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      ack_q <= 1'b0;
      alive_q <= 1'b0;
    end else begin
      ack_q <= request;
      alive_q <= 1'b1;
    end
  end

  // Copy all counters at one edge. The snapshot has no reset because rst_n
  // may arrive while hclk samples it, and no read returns it before a new copy.
  rtag_clock_gate u_snapshot_gate (
    .clk         (clk_bx),
    .enable      (copy),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= count;
  end

  assign snap_ack = ack_q;
  assign snapshot = snapshot_q;
  assign readout_alive = alive_q;

endmodule
