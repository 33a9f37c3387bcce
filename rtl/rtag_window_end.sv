// Carry-select adder for window ends

module rtag_window_end #(
  parameter int WIDTH = 10,
  parameter int LOW_WIDTH = 5
) (
  input  logic [WIDTH-1:0] low,
  input  logic [WIDTH-1:0] span,
  output logic [WIDTH:0]   window_end
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  // Keep the three partial sums, because synthesis otherwise folds the adder
  // back into one ripple chain that is too slow for a clk_bx cycle.
  (* keep *) logic [LOW_WIDTH:0]  low_sum;
  (* keep *) logic [HIGH_WIDTH:0] high_sum;
  (* keep *) logic [HIGH_WIDTH:0] high_sum_carry;

  logic [HIGH_WIDTH+1:0] high_sum_carry_wide;

  // Add the low part and both cases of the high part
  assign low_sum = {1'b0, low[LOW_WIDTH-1:0]} + {1'b0, span[LOW_WIDTH-1:0]};
  assign high_sum = {1'b0, low[WIDTH-1:LOW_WIDTH]} + {1'b0, span[WIDTH-1:LOW_WIDTH]};
  assign high_sum_carry_wide = {1'b0, low[WIDTH-1:LOW_WIDTH], 1'b1} + {1'b0, span[WIDTH-1:LOW_WIDTH], 1'b1};
  assign high_sum_carry = high_sum_carry_wide[HIGH_WIDTH+1:1];

  // Select the high part by the low carry
  assign window_end = {(low_sum[LOW_WIDTH] ? high_sum_carry : high_sum), low_sum[LOW_WIDTH-1:0]};

endmodule
