// Clocks and resets

module rtag_clock_reset (
  input  logic clk_bx,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic clk_mem,
  output logic clk_out,
  output logic out_clk,
  output logic clk_host,
  output logic rst_bx_n,
  output logic rst_mem_n,
  output logic rst_out_n,
  output logic rst_h_n,
  output logic mem_phase,
  output logic out_phase,
  output logic out_domain_up
);

  logic run_meta_q;
  logic run_sync_q;
  logic div_run_q;
  logic div_mem_q;
  logic div_out_q;
  logic mem_phase_q;
  logic out_phase_q;
  logic out_level_q;

  // Hold the dividers from a synchroniser without reset, so that their clear
  // is synchronous to clk_bx at both edges of rst_n and no clock pulse is cut
  always_ff @(posedge clk_bx) begin
    run_meta_q <= rst_n;
    run_sync_q <= run_meta_q;
    div_run_q <= run_sync_q;
  end

  // Divide by 2 and by 4
  always_ff @(posedge clk_bx) begin
    div_mem_q <= div_run_q & ~div_mem_q;
    div_out_q <= div_run_q & (div_out_q ^ mem_phase_q);
  end

  // Predict the divider edges from registers that mirror the dividers, so
  // that no clock net is used as data
  always_ff @(posedge clk_bx) begin
    mem_phase_q <= run_sync_q & (~div_run_q | ~mem_phase_q);
    out_phase_q <= run_sync_q & (~div_run_q | (~mem_phase_q & ~out_level_q));
    out_level_q <= div_run_q & (out_level_q ^ mem_phase_q);
  end

  assign mem_phase = mem_phase_q;
  assign out_phase = out_phase_q;

  // Select the clk_bx pin in test
  rtag_clock_mux u_mem_mux (
    .clk0   (div_mem_q),
    .clk1   (clk_bx),
    .select (test_mode),
    .clk    (clk_mem)
  );

  rtag_clock_mux u_out_mux (
    .clk0   (div_out_q),
    .clk1   (clk_bx),
    .select (test_mode),
    .clk    (clk_out)
  );

  rtag_clock_mux u_host_mux (
    .clk0   (hclk),
    .clk1   (clk_bx),
    .select (test_mode),
    .clk    (clk_host)
  );

  // Drive the forwarded clock port
  rtag_clock_forward u_forward (
    .clk     (clk_out),
    .out_clk (out_clk)
  );

  // Release each readout reset on its own clock
  rtag_reset_sync u_bx_reset (
    .clk        (clk_bx),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_bx_n)
  );

  rtag_reset_sync u_mem_reset (
    .clk        (clk_mem),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_mem_n)
  );

  rtag_reset_sync u_out_reset (
    .clk        (clk_out),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_out_n)
  );

  // Take hresetn without a synchroniser, because AHB-Lite releases it on an
  // hclk edge and the slave must leave reset at the next one
  assign rst_h_n = hresetn;

  // Report the clk_out release back in clk_bx
  rtag_sync u_out_up_sync (
    .clk   (clk_bx),
    .rst_n (rst_bx_n),
    .d     (rst_out_n),
    .q     (out_domain_up)
  );

endmodule
