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

  // Read register
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic [3:0]   read_mask,
  output logic         read_last,
  input  logic         read_ready
);

  // Once the hold is raised, up to 14 more words can arrive: one for each of
  // the 9 drain tokens and 4 matcher tokens in flight, and a partial word
  // closed on its timeout. The drain tokens are counted from the issue timing,
  // since the lane 1 token of the issue at the hold edge comes nine clk_bx
  // edges later and at most one token leaves at each edge. The hold rises at
  // 6 words used. After it falls, the drain's next word can first be read at
  // the fifth clk_out edge after the read that lowered the fill, so the 5
  // words left keep the bus busy with one to spare.
  localparam int DRAIN_TOKENS = 9;
  localparam int MATCHER_TOKENS = 4;
  localparam int LATE_WORDS = DRAIN_TOKENS + MATCHER_TOKENS + 1;
  localparam int HOLD_USED = 6;
  localparam int DEPTH = HOLD_USED + LATE_WORDS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // Pointers hold an index below DEPTH and a lap bit on top
  typedef logic [INDEX_BITS:0] pointer_t;

  pointer_t                write_pointer;
  pointer_t                write_pointer_next;
  pointer_t                published_pointer;
  pointer_t                read_pointer;
  logic                    same_lap;
  logic [INDEX_BITS:0]     lap_words;
  logic [INDEX_BITS:0]     used;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic                    word_waiting;
  logic                    read_take;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][3:0]   entry_mask;
  logic [DEPTH-1:0]        entry_last;

  function automatic pointer_t advance(pointer_t pointer);
    if (pointer[INDEX_BITS-1:0] == INDEX_BITS'(DEPTH - 1)) begin
      return {~pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  // Advance the write pointer
  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign write_pointer_next = word_write ? advance(write_pointer) : write_pointer;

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

  // Count the words used, across a lap of either pointer
  assign read_index = read_pointer[INDEX_BITS-1:0];

  assign same_lap = write_pointer[INDEX_BITS] == read_pointer[INDEX_BITS];
  assign lap_words = same_lap ? '0 : (INDEX_BITS + 1)'(DEPTH);
  assign used = {1'b0, write_index} + lap_words - {1'b0, read_index};

  // Hold the drain before the FIFO can overflow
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

  // Take the oldest word when the read register is empty or passes its word on
  assign word_waiting = published_pointer != read_pointer;
  assign read_take = word_waiting & (~read_valid | read_ready);

  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      read_valid <= 1'b0;
      read_pointer <= '0;
    end else if (read_take) begin
      read_valid <= 1'b1;
      read_pointer <= advance(read_pointer);
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_out) begin
    if (read_take) begin
      read_data <= entry_data[read_index];
      read_mask <= entry_mask[read_index];
      read_last <= entry_last[read_index];
    end
  end

endmodule
