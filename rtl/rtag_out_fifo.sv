// Output word FIFO

module rtag_out_fifo (
  input  logic         clk_bx,
  input  logic         clk_out,
  input  logic         rst_bx_n,
  input  logic         rst_out_n,
  input  logic         test_mode,
  input  logic         out_phase,

  // Write side
  input  logic         word_write,
  input  logic [127:0] word_data,
  input  logic [3:0]   word_mask,
  input  logic         word_last,
  output logic         drain_hold,

  // Output bus
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_mask,
  output logic         out_last,
  input  logic         out_ready
);

  // Once the hold is raised, up to 13 words can still arrive: 12 tokens in the
  // drain and the matcher, each closing at most one word, and a partial word on
  // its timeout. The hold therefore rises while 13 or fewer entries are free
  // after the current write. At the full sustained rate at most two words wait.
  localparam int DEPTH = 16;
  localparam int HOLD_USED = 3;
  localparam int INDEX_BITS = 4;

  logic [INDEX_BITS:0]     write_pointer;
  logic [INDEX_BITS:0]     write_pointer_next;
  logic [INDEX_BITS:0]     published_pointer;
  logic [INDEX_BITS:0]     read_pointer;
  logic [INDEX_BITS:0]     used;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic                    word_ready;
  logic                    word_take;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][3:0]   entry_mask;
  logic [DEPTH-1:0]        entry_last;

  // Advance the write pointer
  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign write_pointer_next = write_pointer + {{INDEX_BITS{1'b0}}, word_write};

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;
    logic [3:0]   mask_q;
    logic         last_q;

    rtag_clock_gate u_gate (
      .clk         (clk_bx),
      .enable      (word_write && write_index == INDEX_BITS'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= word_data;
      mask_q <= word_mask;
      last_q <= word_last;
    end

    assign entry_data[e] = data_q;
    assign entry_mask[e] = mask_q;
    assign entry_last[e] = last_q;
  end

  // Hold the drain before the FIFO can overflow
  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      drain_hold <= 1'b0;
    end else begin
      drain_hold <= (used >= (INDEX_BITS + 1)'(HOLD_USED)) | (word_write & (used == (INDEX_BITS + 1)'(HOLD_USED - 1)));
    end
  end

  fifo_no_overflow: assert property (
    @(posedge clk_bx) disable iff (!rst_bx_n) !word_write || used < (INDEX_BITS + 1)'(DEPTH)
  );

  // Publish the write pointer on every clk_bx edge except the clk_out rising
  // edge, so that the pointer and the entries it covers are stable around each
  // clk_out edge. A change on that edge would race with clk_out in zero-delay
  // simulation, where the divided clock rises a delta after clk_bx.
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      published_pointer <= '0;
    end else if (!out_phase) begin
      published_pointer <= write_pointer_next;
    end
  end

  // Load the output registers when the bus takes or lacks a word
  assign read_index = read_pointer[INDEX_BITS-1:0];
  assign word_ready = published_pointer != read_pointer;
  assign word_take = word_ready & (~out_valid | out_ready);

  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_mask <= 4'b0000;
      out_last <= 1'b0;
      read_pointer <= '0;
    end else if (word_take) begin
      out_valid <= 1'b1;
      out_data <= entry_data[read_index];
      out_mask <= entry_mask[read_index];
      out_last <= entry_last[read_index];
      read_pointer <= read_pointer + 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
