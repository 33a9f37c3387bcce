// Configuration apply

module rtag_cfg_apply
  import ludvika_pkg::*;
(
  input  logic    clk_bx,
  input  logic    rst_bx_n,
  input  logic    cfg_req,
  input  config_t cfg_hold,
  output logic    cfg_ack,
  output logic    cfg_need,
  input  logic    frame_start,
  input  logic    running,
  output config_t cfg_active,
  output logic    cfg_applied
);

  logic    request;
  logic    apply;
  logic    ack_q;
  logic    need_q;
  config_t active_q;

  // Synchronise the request
  rtag_sync u_request_sync (
    .clk   (clk_bx),
    .rst_n (rst_bx_n),
    .d     (cfg_req),
    .q     (request)
  );

  // Apply at a frame boundary, or at once before frame 0
  assign apply = request & ~ack_q & (frame_start | ~running);

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      ack_q <= 1'b0;
      need_q <= 1'b1;
    end else begin
      ack_q <= request & (ack_q | apply);
      need_q <= need_q & ~apply;
    end
  end

  // Copy the hold register, which the request keeps stable
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      active_q <= config_default();
    end else if (apply) begin
      active_q <= cfg_hold;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_need = need_q;
  assign cfg_applied = ~need_q;
  assign cfg_active = active_q;

endmodule
