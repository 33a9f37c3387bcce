// Forwarded clock driver

module rtag_clock_forward (
  input  logic clk,
  output logic out_clk
);

  sky130_fd_sc_hd__clkbuf_4 u_cell (
    .A (clk),
    .X (out_clk)
  );

endmodule
