// Word packer

module rtag_word_packer (
  input  logic         clk_bx,
  input  logic         rst_bx_n,
  input  logic         test_mode,

  // Kept stream
  input  logic         kept_valid,
  input  logic [31:0]  kept_hit,
  input  logic         kept_frame_end,

  // Closed word
  output logic         word_write,
  output logic [127:0] word_data,
  output logic [3:0]   word_mask,
  output logic         word_last
);

  localparam logic [2:0] TIMEOUT_LAST = 3'd7;

  logic [1:0]       fill;
  logic [2:0]       idle_cycles;
  logic [2:0][31:0] lane;
  logic [3:0]       lane_new;
  logic [3:0]       lane_held;
  logic             word_full;
  logic             word_timeout;

  // Select each lane's source
  for (genvar i = 0; i < 4; i++) begin : g_source
    assign lane_new[i] = kept_valid & (fill == 2'(i));
    assign lane_held[i] = (3'(i) < {1'b0, fill});
  end

  // Close a full word, a frame's last word, or a word idle for eight cycles
  assign word_full = kept_valid & (fill == 2'd3);
  assign word_timeout = ~kept_valid & (fill != 2'd0) & (idle_cycles == TIMEOUT_LAST);
  assign word_write = word_full | kept_frame_end | word_timeout;
  assign word_last = kept_frame_end;

  // Assemble the word with unused lanes at zero
  for (genvar i = 0; i < 3; i++) begin : g_assemble
    assign word_data[32*i +: 32] = lane_new[i] ? kept_hit : (lane_held[i] ? lane[i] : 32'h0);
  end

  assign word_data[127:96] = lane_new[3] ? kept_hit : 32'h0;
  assign word_mask = lane_new | lane_held;

  // Track the fill and the idle time
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      fill <= 2'd0;
      idle_cycles <= 3'd0;
    end else if (word_write) begin
      fill <= 2'd0;
      idle_cycles <= 3'd0;
    end else if (kept_valid) begin
      fill <= fill + 2'd1;
      idle_cycles <= 3'd0;
    end else if (fill != 2'd0) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  // Hold lanes 0 to 2, each behind its own clock gate
  for (genvar i = 0; i < 3; i++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_q;

    rtag_clock_gate u_gate (
      .clk         (clk_bx),
      .enable      (lane_new[i]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= kept_hit;
    end

    assign lane[i] = lane_q;
  end

endmodule
