// Region matcher

module rtag_matcher
  import ludvika_pkg::*;
#(
  parameter int REGION_SLOTS = 40
) (
  input  logic                          clk_bx,
  input  logic                          rst_bx_n,

  // Drain stream
  input  logic                          drain_valid,
  input  logic [31:0]                   drain_hit,
  input  logic [1:0]                    drain_bank,
  input  logic                          drain_last,
  input  logic                          drain_empty,

  // Slots
  input  logic [REGION_SLOTS-1:0][3:0]  slot_flags,
  input  logic [REGION_SLOTS-1:0][11:0] slot_time_low,
  input  logic [REGION_SLOTS-1:0][11:0] slot_time_high,
  input  logic [REGION_SLOTS-1:0][8:0]  slot_module_low,
  input  logic [REGION_SLOTS-1:0][8:0]  slot_module_high,
  input  logic [REGION_SLOTS-1:0]       slot_module_wrap,
  input  logic [3:0]                    keep_whole,

  // Bank flags to clear
  output logic [3:0]                    flag_clear,

  // Kept stream
  output logic                          kept_valid,
  output logic [31:0]                   kept_hit,
  output logic                          kept_frame_end
);

  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS = (REGION_SLOTS + GROUP_SLOTS - 1) / GROUP_SLOTS;

  hit_t                          drain_fields;
  logic [GROUPS-1:0][1:0]        copy_bank;
  logic [GROUPS-1:0][3:0]        copy_bank_select;
  logic [GROUPS-1:0][9:0]        copy_offset;
  logic [GROUPS-1:0][8:0]        copy_module;
  logic                          compare_valid;
  logic                          compare_last;
  logic                          compare_empty;
  logic                          compare_keep;
  logic [1:0]                    compare_bank;
  logic [31:0]                   compare_hit;
  logic [REGION_SLOTS-1:0]       slot_match;
  logic [REGION_SLOTS-1:0]       reduce_match;
  logic                          reduce_valid;
  logic                          reduce_last;
  logic                          reduce_empty;
  logic                          reduce_keep;
  logic [31:0]                   reduce_hit;

  assign drain_fields = drain_hit;

  // Register the hit once per slot group
  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    // Keep the copies apart in synthesis, since each one drives only its own group.
    (* keep *)
    always_ff @(posedge clk_bx) begin
      copy_bank[g] <= drain_bank;
      copy_bank_select[g] <= 4'b0001 << drain_bank;
      copy_offset[g] <= drain_fields.offset;
      copy_module[g] <= drain_fields.module_id;
    end
  end

  // Register the token
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
      compare_empty <= 1'b0;
      compare_keep <= 1'b0;
      compare_bank <= 2'b00;
    end else begin
      compare_valid <= drain_valid;
      compare_last <= drain_last;
      compare_empty <= drain_empty;
      compare_keep <= keep_whole[drain_bank];
      compare_bank <= drain_bank;
    end
  end

  always_ff @(posedge clk_bx) begin
    compare_hit <= drain_hit;
  end

  // Compare with every slot
  for (genvar s = 0; s < REGION_SLOTS; s++) begin : g_compare
    localparam int G = s / GROUP_SLOTS;

    logic at_low_bank;
    logic at_high_bank;
    logic time_from_low;
    logic time_to_high;
    logic in_time;
    logic module_from_low;
    logic module_to_high;
    logic in_module;
    logic live;

    // Test the offset against the window's part in the hit's bank. A window is
    // at most 1,024 crossings long, so it touches one bank or two adjacent ones.
    rtag_not_below #(
      .WIDTH (10)
    ) u_time_from_low (
      .a      (copy_offset[G]),
      .b      (slot_time_low[s][9:0]),
      .result (time_from_low)
    );

    rtag_not_below #(
      .WIDTH (10)
    ) u_time_to_high (
      .a      (slot_time_high[s][9:0]),
      .b      (copy_offset[G]),
      .result (time_to_high)
    );

    assign at_low_bank = (copy_bank[G] == slot_time_low[s][11:10]);
    assign at_high_bank = (copy_bank[G] == slot_time_high[s][11:10]);
    assign in_time = (at_low_bank | at_high_bank) & (~at_low_bank | time_from_low) & (~at_high_bank | time_to_high);

    // Take either end of a module window that wraps past zero
    rtag_not_below #(
      .WIDTH (9)
    ) u_module_from_low (
      .a      (copy_module[G]),
      .b      (slot_module_low[s]),
      .result (module_from_low)
    );

    rtag_not_below #(
      .WIDTH (9)
    ) u_module_to_high (
      .a      (slot_module_high[s]),
      .b      (copy_module[G]),
      .result (module_to_high)
    );

    assign in_module = slot_module_wrap[s] ? (module_from_low | module_to_high) : (module_from_low & module_to_high);

    assign live = |(slot_flags[s] & copy_bank_select[G]);
    assign slot_match[s] = live & in_time & in_module;
  end

  // Clear the bank's flags after its last comparison
  assign flag_clear = (compare_valid && compare_last) ? (4'b0001 << compare_bank) : 4'b0000;

  // Register the matches
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      reduce_valid <= 1'b0;
      reduce_last <= 1'b0;
      reduce_empty <= 1'b0;
      reduce_keep <= 1'b0;
    end else begin
      reduce_valid <= compare_valid;
      reduce_last <= compare_last;
      reduce_empty <= compare_empty;
      reduce_keep <= compare_keep;
    end
  end

  always_ff @(posedge clk_bx) begin
    reduce_match <= slot_match;
    reduce_hit <= compare_hit;
  end

  // Reduce the matches and drive the kept stream
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      kept_valid <= 1'b0;
      kept_frame_end <= 1'b0;
    end else begin
      kept_valid <= reduce_valid & ~reduce_empty & (reduce_keep | (|reduce_match));
      kept_frame_end <= reduce_valid & reduce_last;
    end
  end

  always_ff @(posedge clk_bx) begin
    kept_hit <= reduce_hit;
  end

endmodule
