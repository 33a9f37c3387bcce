// Unsigned compare, a not below b

module rtag_not_below #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             result
);

  localparam int GROUP_BITS = 4;
  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;
  localparam int PADDED_WIDTH = GROUPS * GROUP_BITS;

  logic [PADDED_WIDTH-1:0] a_padded;
  logic [PADDED_WIDTH-1:0] b_padded;
  logic [PADDED_WIDTH-1:0] bit_above;
  logic [PADDED_WIDTH-1:0] bit_not_below;
  logic [GROUPS-1:0]       partial;

  // Keep the group results, because synthesis otherwise merges the groups into
  // one long carry chain and the matcher stage no longer fits its cycle.
  (* keep *) logic [GROUPS-1:1] group_above;
  (* keep *) logic [GROUPS-1:0] group_not_below;

  assign a_padded = PADDED_WIDTH'(a);
  assign b_padded = PADDED_WIDTH'(b);

  // Avoid an XOR of a and b here, since adder extraction would turn every bit into a half adder.
  assign bit_above = a_padded & ~b_padded;
  assign bit_not_below = a_padded | ~b_padded;

  // Compare each group of four bits, the lowest one only for not below
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LSB = GROUP_BITS * g;

    logic [GROUP_BITS-1:0] not_below_from;

    assign not_below_from[0] = bit_not_below[LSB];

    for (genvar i = 1; i < GROUP_BITS; i++) begin : g_bit
      assign not_below_from[i] = bit_above[LSB+i] | (bit_not_below[LSB+i] & not_below_from[i-1]);
    end

    assign group_not_below[g] = not_below_from[GROUP_BITS-1];

    if (g > 0) begin : g_above
      logic [GROUP_BITS-1:0] above_from;

      assign above_from[0] = bit_above[LSB];

      for (genvar i = 1; i < GROUP_BITS; i++) begin : g_bit
        assign above_from[i] = bit_above[LSB+i] | (bit_not_below[LSB+i] & above_from[i-1]);
      end

      assign group_above[g] = above_from[GROUP_BITS-1];
    end
  end

  // Combine the groups from the least significant up
  assign partial[0] = group_not_below[0];

  for (genvar g = 1; g < GROUPS; g++) begin : g_combine
    assign partial[g] = group_above[g] | (group_not_below[g] & partial[g - 1]);
  end

  assign result = partial[GROUPS - 1];

endmodule
