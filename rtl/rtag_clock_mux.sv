// Clock mux

module rtag_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic path0_n;
  logic path1_n;

  // Build the mux from two NAND stages
  // A mux2 cell takes 0.41 ns at ss on the divided clocks' fixed path, and
  // two NAND stages about 0.25 ns. The clk0 input enters the first stage's
  // non-inverting pin, so that each clock passes two gates.
  sky130_fd_sc_hd__nand2b_2 u_select0 (
    .A_N (select),
    .B   (clk0),
    .Y   (path0_n)
  );

  sky130_fd_sc_hd__nand2_2 u_select1 (
    .A (clk1),
    .B (select),
    .Y (path1_n)
  );

  sky130_fd_sc_hd__nand2_4 u_cell (
    .A (path0_n),
    .B (path1_n),
    .Y (clk)
  );

endmodule
