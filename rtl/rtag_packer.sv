// Output packer

module rtag_packer (
  input  logic         clk_bx,
  input  logic         clk_out,
  input  logic         rst_bx_n,
  input  logic         rst_out_n,
  input  logic         test_mode,
  input  logic         out_phase,

  // Kept stream
  input  logic         kept_valid,
  input  logic [31:0]  kept_hit,
  input  logic         kept_frame_end,
  output logic         drain_hold,

  // Output bus
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_mask,
  output logic         out_last,
  input  logic         out_ready,

  // Events
  output logic         ev_frames_done
);

  logic         word_write;
  logic [127:0] word_data;
  logic [3:0]   word_mask;
  logic         word_last;

  rtag_word_packer u_word (
    .clk_bx         (clk_bx),
    .rst_bx_n       (rst_bx_n),
    .test_mode      (test_mode),
    .kept_valid     (kept_valid),
    .kept_hit       (kept_hit),
    .kept_frame_end (kept_frame_end),
    .word_write     (word_write),
    .word_data      (word_data),
    .word_mask      (word_mask),
    .word_last      (word_last)
  );

  rtag_out_fifo u_fifo (
    .clk_bx     (clk_bx),
    .clk_out    (clk_out),
    .rst_bx_n   (rst_bx_n),
    .rst_out_n  (rst_out_n),
    .test_mode  (test_mode),
    .out_phase  (out_phase),
    .word_write (word_write),
    .word_data  (word_data),
    .word_mask  (word_mask),
    .word_last  (word_last),
    .drain_hold (drain_hold),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_mask   (out_mask),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

  // Count a frame when its last word enters the FIFO
  assign ev_frames_done = word_write & word_last;

endmodule
