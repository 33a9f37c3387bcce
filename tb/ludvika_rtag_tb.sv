// Ludvika-RTAG testbench

`timescale 1ns/1ps

module ludvika_rtag_tb;

  import ludvika_pkg::*;
  import ludvika_model_pkg::*;
  import rtag_traffic_pkg::*;
  import rtag_scoreboard_pkg::*;

  localparam int STATUS_OKAY = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_TIMEOUT = 3;
  localparam int LATENCY_LIMIT = 3620;
  localparam int THROUGHPUT_TARGET = 1000;
  localparam int RST_N_CYCLES = 16;
  localparam int HRESETN_CYCLES = 8;

  // Clocks
  real  period_ns = 10.152;
  real  hclk_period_ns = 20.0;
  logic clk_bx = 1'b0;
  logic hclk = 1'b0;

  // Ports
  logic         rst_n;
  logic         bx_sync;
  logic         hit_valid;
  logic [31:0]  hit_data;
  logic         hit_ready;
  logic         calo_valid;
  logic [31:0]  calo_data;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         out_clk;
  logic         out_valid;
  logic [127:0] out_data;
  logic [3:0]   out_mask;
  logic         out_last;
  logic         out_ready;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ludvika_rtag dut (
    .clk_bx     (clk_bx),
    .rst_n      (rst_n),
    .bx_sync    (bx_sync),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .hit_ready  (hit_ready),
    .calo_valid (calo_valid),
    .calo_data  (calo_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_mask   (out_mask),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rtag_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Bench state
  string          test_name;
  int             seed;
  rtag_model      model;
  rtag_scoreboard board;
  rtag_traffic    traffic;
  longint         cycle = 0;
  realtime        cycle_time = 0;
  int             bench_crossing = 0;
  bit             running = 0;
  longint         frame0_cycle = 0;
  int             frame = 0;
  int             crossing = 0;
  int             epoch = 0;
  bit             readout_in_reset = 0;
  int             reset_cycles = 0;
  longint         release_cycle = 0;
  bit             sync_request = 0;
  longint         hits_accepted = 0;
  logic [31:0]    first_hit = '0;
  bit             first_hit_seen = 0;
  int             slots = 40;
  int             max_frames = 40;
  bit             exact_clock_checks = 0;
  bit             clock_fault_seen = 0;
  int             clock_faults = 0;

  // Output sampling, taken half a clk_bx period before every rising edge
  logic           sample_valid = 0;
  logic           sample_ready = 0;
  logic [127:0]   sample_data = '0;
  logic [3:0]     sample_mask = '0;
  logic           sample_last = 0;
  bit             word_waiting = 0;
  logic [127:0]   waiting_data = '0;
  logic [3:0]     waiting_mask = '0;
  logic           waiting_last = 0;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.152;
    forever #(period_ns / 2.0) clk_bx = ~clk_bx;
  end

  // Start hclk on an odd picosecond. clk_bx edges then fall on even ones, and
  // no bench delay of whole tenths of a nanosecond can resume on an edge of
  // the other clock. Verilator 5.046 was seen to lose a clk_bx edge when a
  // delayed process resumed at the same time as that edge.
  initial begin
    #7.301;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Messages
  function automatic void note(string message);
    if (running)
      $display("[%s] frame %0d crossing %0d: %s", test_name, frame, crossing, message);
    else
      $display("[%s] cycle %0d (not running): %s", test_name, cycle, message);
  endfunction

  function automatic void fail(string message);
    if (running)
      rtag_log::fail($sformatf("[%s] frame %0d crossing %0d: %s", test_name, frame, crossing, message));
    else
      rtag_log::fail($sformatf("[%s] cycle %0d (not running): %s", test_name, cycle, message));
  endfunction

  // Report out_clk stop and restart timing once, and count the repeats
  function automatic void clock_fault(string message);
    clock_fault_seen = 1;
    clock_faults++;
    if (clock_faults == 1)
      fail(message);
  endfunction

  // Cycle loop: drive at the falling edge of clk_bx, then sample what the
  // block will register at the next rising edge
  initial begin : cycle_loop
    bit          next_hit_valid;
    logic [31:0] next_hit_data;
    bit          next_calo_valid;
    logic [31:0] next_calo_data;
    logic        ready_before;
    rst_n = 1'b0;
    bx_sync = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    calo_valid = 1'b0;
    calo_data = '0;
    out_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait (traffic != null);
    forever begin
      @(negedge clk_bx);
      cycle_time = $realtime;
      #0.1;
      cycle++;
      bench_crossing = int'(cycle % CROSSINGS);
      if (running) begin
        frame = int'((cycle - frame0_cycle) / CROSSINGS);
        crossing = int'((cycle - frame0_cycle) % CROSSINGS);
      end
      bx_sync = (bench_crossing == 0) || sync_request;
      if (sync_request && running && rst_n === 1'b1)
        model.sync(crossing);
      sync_request = 0;
      traffic.next(running && rst_n === 1'b1, frame, crossing, bench_crossing, cycle,
                   next_hit_valid, next_hit_data, next_calo_valid, next_calo_data);
      ready_before = hit_ready;
      hit_valid = next_hit_valid;
      hit_data = next_hit_data;
      calo_valid = next_calo_valid;
      calo_data = next_calo_data;
      #0.1;
      if (hit_ready !== ready_before && rst_n === 1'b1)
        fail("hit_ready changed with hit_valid");
      sample_cycle();
    end
  end

  task automatic sample_cycle();
    if (rst_n !== 1'b1) begin
      if (!readout_in_reset) begin
        readout_in_reset = 1;
        reset_cycles = 0;
        epoch++;
        running = 0;
        model.reset_readout();
        board.reset();
        traffic.clear();
        note("rst_n asserted");
      end
      reset_cycles++;
      if (hit_ready !== 1'b0)
        fail("hit_ready is not low during rst_n");
      if (out_valid !== 1'b0)
        fail("out_valid is not low during rst_n");
      if (reset_cycles > (exact_clock_checks ? 4 : 6) && out_clk !== 1'b0 && !clock_fault_seen)
        clock_fault($sformatf("out_clk still toggles after %0d clk_bx edges of rst_n", reset_cycles - 1));
      sample_output();
      return;
    end
    if (readout_in_reset) begin
      readout_in_reset = 0;
      release_cycle = cycle;
      clock_fault_seen = 0;
    end

    // out_clk restarts at the fourth clk_bx edge after the release
    if (exact_clock_checks && !running && !clock_fault_seen && cycle - release_cycle >= 1
        && cycle - release_cycle <= 4 && out_clk !== (cycle - release_cycle == 4))
      clock_fault($sformatf("out_clk is %b after %0d clk_bx edges from the rst_n release", out_clk,
                            cycle - release_cycle));

    if (!running) begin
      if (hit_ready === 1'b1) begin
        if (bench_crossing != 2)
          fail($sformatf("hit_ready rose in crossing %0d of the bx_sync period, not in crossing 2",
                         bench_crossing));
        running = 1;
        frame0_cycle = cycle - 2;
        frame = 0;
        crossing = 2;
        model.start(frame0_cycle);
        void'(model.frame_begin(0, frame0_cycle));
        board.accept(0);
        note($sformatf("frame 0 began %0d cycles after the rst_n release", frame0_cycle - release_cycle));
        fork
          housekeeping(0, epoch);
        join_none
      end else if (hit_ready !== 1'b0) begin
        fail("hit_ready is unknown before frame 0");
      end
    end else begin
      if (hit_ready !== 1'b1)
        fail("hit_ready low while the readout runs");
      if (crossing == 0)
        frame_boundary();
    end

    if (running) begin
      if (hit_valid && hit_ready === 1'b1) begin
        if (!first_hit_seen) begin
          first_hit_seen = 1;
          first_hit = hit_data;
        end
        model.hit(frame, crossing, hit_data, cycle);
        hits_accepted++;
      end
      if (calo_valid && (frame > 0 || crossing >= 2))
        model.tower(frame, crossing, calo_data);
    end
    sample_output();
  endtask

  function automatic void sample_output();
    sample_valid = out_valid;
    sample_ready = out_ready;
    sample_data = out_data;
    sample_mask = out_mask;
    sample_last = out_last;
  endfunction

  task automatic frame_boundary();
    acceptance_e acceptance;
    string open_text;
    if (model.frames.exists(frame - 1) && model.frames[frame - 1].acceptance == ACCEPT_UNKNOWN)
      fail($sformatf("acceptance of frame %0d was never settled", frame - 1));
    acceptance = model.frame_begin(frame, cycle);
    if (acceptance == ACCEPT_YES)
      board.accept(frame);
    open_text = "";
    if (acceptance == ACCEPT_UNKNOWN)
      open_text = ", acceptance open";
    note($sformatf("hits in %0d, words out %0d, hits out %0d, frames checked %0d%s",
                   hits_accepted, board.words_out, board.hits_out, board.frames_compared, open_text));
    if (frame >= max_frames) begin
      fail($sformatf("run did not finish within %0d frames", max_frames));
      finish_bench();
    end
    fork
      housekeeping(frame, epoch);
    join_none
  endtask

  // Output bus transfers at the forwarded clock
  always @(posedge out_clk) begin
    if (rst_n === 1'b1 && word_waiting) begin
      if (sample_valid !== 1'b1 || sample_data !== waiting_data || sample_mask !== waiting_mask
          || sample_last !== waiting_last)
        fail("output word changed or was withdrawn before out_ready took it");
    end
    word_waiting = 0;
    if (rst_n === 1'b1 && sample_valid === 1'b1) begin
      if (sample_ready === 1'b1) begin
        board.word(int'(sample_mask), sample_data, sample_last, cycle);
      end else begin
        word_waiting = 1;
        waiting_data = sample_data;
        waiting_mask = sample_mask;
        waiting_last = sample_last;
      end
    end
  end

  // Edge counts for the reset checks
  longint hclk_edges = 0;
  longint out_clk_edges = 0;
  longint release_edge = 0;

  always @(posedge hclk)
    hclk_edges++;

  always @(posedge out_clk)
    out_clk_edges++;

  // AHB outputs leave registers on the rising hclk edge, and take their reset
  // values at any time while hresetn is low
  realtime hclk_rise_time = 0;
  bit      ahb_timing_fault = 0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  always @(hreadyout or hresp or hrdata) begin
    if (hresetn === 1'b1 && $realtime != hclk_rise_time && !ahb_timing_fault) begin
      ahb_timing_fault = 1;
      fail($sformatf("hreadyout, hresp or hrdata changed %0.3f ns after the rising hclk edge",
                     $realtime - hclk_rise_time));
    end
  end

  // AHB slave state during hresetn
  always @(negedge hclk) begin
    #1;
    if (hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0))
      fail("hreadyout, hresp and hrdata must be 1, 0 and 0 during hresetn");
  end

  // Waiting
  task automatic wait_point(int target_frame, int target_crossing);
    int start_epoch;
    start_epoch = epoch;
    while (!(running && (frame > target_frame || (frame == target_frame && crossing >= target_crossing)))) begin
      @(negedge clk_bx);
      #0.3;
      if (epoch != start_epoch)
        return;
    end
  endtask

  task automatic wait_bench_crossing(int target);
    do begin
      @(negedge clk_bx);
      #0.3;
    end while (bench_crossing != target);
  endtask

  task automatic wait_running(int limit);
    int waited;
    waited = 0;
    while (!running) begin
      @(negedge clk_bx);
      #0.3;
      waited++;
      if (waited > limit) begin
        fail("readout did not start");
        finish_bench();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_bx);
  endtask

  // Register access
  task automatic ahb_read(logic [11:0] address, output logic [31:0] value, output int status);
    ahb.transfer(address, 0, 32'h0, 3'd2, 0, value, status);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, output int status);
    logic [31:0] ignored;
    ahb.transfer(address, 1, value, 3'd2, 0, ignored, status);
  endtask

  task automatic config_write(logic [11:0] address, logic [31:0] value);
    int status;
    ahb_write(address, value, status);
    if (status != STATUS_OKAY)
      fail($sformatf("write of %h to %h ended with status %0d", value, address, status));
    model.configuration.write(address, value, running, frame);
  endtask

  task automatic config_check(logic [11:0] address);
    logic [31:0] value;
    int status;
    ahb_read(address, value, status);
    if (status != STATUS_OKAY)
      fail($sformatf("read of %h ended with status %0d", address, status));
    else if (value !== model.configuration.read(address))
      fail($sformatf("register %h reads %h, expected %h", address, value, model.configuration.read(address)));
  endtask

  task automatic config_check_all();
    config_check(ADDR_CTRL);
    config_check(ADDR_SEED);
    config_check(ADDR_WINDOW);
    for (int p = 0; p < PHI_BINS; p++)
      config_check(ADDR_PHI_MAP + 12'(4 * p));
  endtask

  task automatic read_counter(int index, output logic [31:0] value, output int status);
    ahb_read(counter_address(index), value, status);
  endtask

  function automatic logic [31:0] window_value(int early, int late);
    return {7'b0, 9'(late), 7'b0, 9'(early)};
  endfunction

  function automatic logic [31:0] phi_value(int low, int high, bit valid);
    return {valid, 6'b0, 9'(high), 7'b0, 9'(low)};
  endfunction

  // Per-frame work that the ports decide: acceptance, scan and expected output
  task automatic housekeeping(int number, int my_epoch);
    logic [31:0] value;
    int status;
    int known;
    table_full_e full;
    rtag_expected_frame expected;

    // Settle acceptance from FRAMES_DROPPED
    if (model.frames[number].acceptance == ACCEPT_UNKNOWN) begin
      wait_point(number, 8);
      if (epoch != my_epoch)
        return;
      known = model.frames_dropped();
      read_counter(EV_FRAMES_DROPPED, value, status);
      if (epoch != my_epoch)
        return;
      if (status != STATUS_OKAY) begin
        fail($sformatf("FRAMES_DROPPED read for frame %0d ended with status %0d", number, status));
        return;
      end
      if (!running || frame != number)
        fail($sformatf("FRAMES_DROPPED read for frame %0d finished late", number));
      if (value == known) begin
        model.resolve_acceptance(number, 1);
        board.accept(number);
        note($sformatf("frame %0d accepted (FRAMES_DROPPED %0d)", number, value));
      end else if (value == known + 1) begin
        model.resolve_acceptance(number, 0);
        note($sformatf("frame %0d dropped (FRAMES_DROPPED %0d)", number, value));
      end else begin
        fail($sformatf("FRAMES_DROPPED is %0d at frame %0d, expected %0d or %0d", value, number, known,
                       known + 1));
        model.resolve_acceptance(number, 1);
        board.accept(number);
      end
    end

    // Scan of the previous frame
    wait_point(number, 100);
    if (epoch != my_epoch || number < 1)
      return;
    full = model.scan(number - 1, frame0_cycle + longint'(number) * CROSSINGS + 70);
    if (full == FULL_UNKNOWN) begin
      wait_point(number, 720);
      if (epoch != my_epoch)
        return;
      known = model.table_full_count();
      read_counter(EV_TABLE_FULL, value, status);
      if (epoch != my_epoch)
        return;
      if (status != STATUS_OKAY || (value != known && value != known + 1)) begin
        fail($sformatf("TABLE_FULL is %0d (status %0d) after scan %0d, expected %0d or %0d", value, status,
                       number - 1, known, known + 1));
        model.resolve_table_full(number - 1, 0);
      end else begin
        model.resolve_table_full(number - 1, value == known + 1);
        note($sformatf("scan %0d table full %0d (TABLE_FULL %0d)", number - 1, value == known + 1, value));
      end
    end
    if (model.frames[number - 1].table_full == FULL_YES)
      note($sformatf("scan %0d overflows the region table", number - 1));

    // Expected output of the frame two back
    if (number < 2)
      return;
    expected = model.finalize(number - 2);
    if (expected != null)
      board.expect_frame(expected);
  endtask

  // Counters at a quiet point
  task automatic check_counters(int drained, int scanned);
    longint unsigned want[EVENTS];
    logic [31:0] value;
    int status;
    string summary;
    if (!model.expected_counters(drained, scanned, want)) begin
      fail("model counters are not settled");
      return;
    end
    summary = "";
    for (int i = 0; i < EVENTS; i++) begin
      read_counter(i, value, status);
      if (status != STATUS_OKAY)
        fail($sformatf("%s read ended with status %0d", counter_name(i), status));
      else if (value != 32'(want[i]))
        fail($sformatf("%s is %0d, expected %0d", counter_name(i), value, want[i]));
      summary = {summary, $sformatf(" %s=%0d", counter_name(i), value)};
    end
    note($sformatf("counters:%s", summary));
  endtask

  // Counters under traffic; they may trail the ports by a few events
  task automatic check_live_counters();
    longint unsigned hits_before;
    longint unsigned towers_before;
    logic [31:0] hits_value;
    logic [31:0] towers_value;
    int status;
    hits_before = model.hits_stored();
    towers_before = model.towers_in;
    read_counter(EV_HITS_IN, hits_value, status);
    if (status != STATUS_OKAY || hits_value + 8 < hits_before || hits_value > model.hits_stored())
      fail($sformatf("HITS_IN reads %0d (status %0d) during traffic, expected %0d to %0d", hits_value, status,
                     hits_before, model.hits_stored()));
    read_counter(EV_TOWERS_IN, towers_value, status);
    if (status != STATUS_OKAY || towers_value + 8 < towers_before || towers_value > model.towers_in)
      fail($sformatf("TOWERS_IN reads %0d (status %0d) during traffic, expected %0d to %0d", towers_value, status,
                     towers_before, model.towers_in));
  endtask

  // Read HITS_IN twice, the second address phase in the last data phase cycle
  // of the first. Each read takes its own snapshot, so under a hit in every
  // crossing the second read must count more hits than the first.
  task automatic check_counter_pair();
    longint unsigned hits_before;
    logic [31:0] first;
    logic [31:0] second;
    int first_status;
    int second_status;
    hits_before = model.hits_stored();
    read_counter(EV_HITS_IN, first, first_status);
    ahb.transfer(counter_address(EV_HITS_IN), 0, 32'h0, 3'd2, 1, second, second_status);
    if (first_status != STATUS_OKAY || second_status != STATUS_OKAY)
      fail($sformatf("HITS_IN reads in a row ended with status %0d and %0d", first_status, second_status));
    else if (first + 8 < hits_before || second > model.hits_stored() || second <= first)
      fail($sformatf("HITS_IN reads in a row gave %0d and %0d, expected rising counts from %0d to %0d", first,
                     second, hits_before, model.hits_stored()));
    else
      note($sformatf("HITS_IN reads in a row: %0d, then %0d", first, second));
  endtask

  // Stop traffic and wait until every frame with traffic has been sent and checked
  task automatic finish_run(int last_traffic_frame);
    int x;
    bit all_closed;
    traffic.stopped = 1;
    x = last_traffic_frame + 3;
    if (frame + 1 > x)
      x = frame + 1;
    for (int tries = 0; tries < 6; tries++) begin
      wait_point(x, 760);
      all_closed = 1;
      foreach (model.frames[n])
        if (n <= x - 2 && model.frames[n].acceptance == ACCEPT_YES && !board.is_closed(n))
          all_closed = 0;
      if (all_closed)
        break;
      x++;
    end
    check_counters(x - 2, x - 1);
    foreach (model.frames[n]) begin
      if (n <= x - 2 && model.frames[n].acceptance == ACCEPT_YES && !board.compared.exists(n))
        fail($sformatf("frame %0d was accepted but its output was not checked", n));
    end
    board.check_complete(x - 2);
    note($sformatf("checked %0d frames, %0d hits out, worst latency %0d cycles", board.frames_compared,
                   board.hits_out, board.latency_max));
  endtask

  task automatic finish_bench();
    if (clock_faults > 1)
      note($sformatf("out_clk stop or restart timing was off at %0d resets", clock_faults));
    if (rtag_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", rtag_log::errors);
    $finish;
  endtask

  // Resets. Both resets are pulsed once before the real power-on reset, because a
  // reset that is low from time 0 gives no falling edge: in a two-state simulator,
  // registers whose clock stops or is gated during reset would then never be reset.
  task automatic power_on_begin();
    logic [31:0] value;
    int status;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RST_N_CYCLES + 4) @(negedge clk_bx);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (RST_N_CYCLES) @(negedge clk_bx);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (HRESETN_CYCLES + 2) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge hclk);
    ahb_read(ADDR_INFO, value, status);
    if (status != STATUS_OKAY || value[31:8] != 0 || value[7:0] < 24 || value[7:0] > 52)
      fail($sformatf("INFO reads %h (status %0d), expected a slot count of 24 to 52", value, status));
    else
      slots = int'(value[7:0]);
    model.slots = slots;
  endtask

  // Release rst_n so that start-up ends before the next bx_sync
  task automatic power_on_end();
    wait_bench_crossing(100);
    @(negedge clk_bx);
    rst_n = 1'b1;
    wait_running(4 * CROSSINGS);
  endtask

  task automatic pulse_rst_n(int length);
    @(negedge clk_bx);
    rst_n = 1'b0;
    repeat (length) @(negedge clk_bx);
    rst_n = 1'b1;
  endtask

  // Hold hresetn from this falling hclk edge for the given cycles; the model takes the defaults at the release
  task automatic hold_hresetn(int length);
    hresetn = 1'b0;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
    model.configuration.host_reset(running, frame);
  endtask

  // Assert hresetn at once and release it just after a rising hclk edge, as a
  // reset controller on hclk does, once the minimum length has passed
  task automatic pulse_hresetn();
    longint out_edges;
    hresetn = 1'b0;
    out_edges = out_clk_edges;
    #(HRESETN_CYCLES * hclk_period_ns);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    release_edge = hclk_edges;
    model.configuration.host_reset(running, frame);
    if (running && out_clk_edges - out_edges < 3)
      fail($sformatf("out_clk rose %0d times during hresetn, expected it to run", out_clk_edges - out_edges));
  endtask

  // Planning helpers
  function automatic logic [31:0] hit_word(int module_id, int offset);
    return make_hit((module_id % 512 + 512) % 512, random_range(0, 255), offset, random_range(0, 31));
  endfunction

  // Hits at the given offsets and modules, sent from the crossing given on and
  // never before their own offset, so late offsets spill into the next frame
  function automatic void plan_probes(int target_frame, int from_crossing, int offsets[$], int modules[$]);
    int start;
    foreach (offsets[o]) begin
      if (offsets[o] < 0 || offsets[o] > 1023)
        continue;
      start = offsets[o] > from_crossing ? offsets[o] : from_crossing;
      foreach (modules[m])
        void'(traffic.add_hit_after(target_frame, start, hit_word(modules[m], offsets[o])));
    end
  endfunction

  function automatic void modules_around(int phi, ref int modules[$]);
    for (int m = 32 * (phi - 2); m <= 32 * (phi + 3); m += 9)
      modules.push_back((m + 512) % 512);
  endfunction

  // Frames dropped so far, over AHB-Lite
  task automatic check_no_drop(int number);
    logic [31:0] value;
    int status;
    read_counter(EV_FRAMES_DROPPED, value, status);
    if (status != STATUS_OKAY)
      fail($sformatf("FRAMES_DROPPED read in frame %0d ended with status %0d", number, status));
    else if (value != 0)
      fail($sformatf("FRAMES_DROPPED is %0d in frame %0d, a frame was dropped", value, number));
    else
      note("FRAMES_DROPPED is 0");
  endtask

  // =====================================================================
  // workload
  task automatic test_workload();
    rtag_workload_traffic workload;
    longint window_hits;
    longint window_cycles;
    int throughput;
    int first;
    int last;
    workload = new();
    workload.last_frame = 17;
    traffic = workload;
    board.latency_limit = LATENCY_LIMIT;
    board.strict_framing = 1;
    power_on_begin();
    config_write(ADDR_CTRL, 32'h1);
    power_on_end();
    for (int f = 1; f <= workload.last_frame + 2; f++) begin
      wait_point(f, 40);
      check_no_drop(f);
      if (f >= 2 && f <= 5) begin
        wait_point(f, 500);
        check_counter_pair();
      end
    end
    finish_run(workload.last_frame);

    // Throughput over whole frames between two out_last words
    first = 3;
    last = workload.last_frame - 1;
    window_hits = 0;
    for (int d = first + 1; d <= last; d++)
      if (board.observed.exists(d))
        window_hits += board.observed[d].hits.size();
    if (!board.observed.exists(first) || !board.observed.exists(last)) begin
      fail("steady-state frames missing from the output");
      throughput = 0;
    end else begin
      window_cycles = board.observed[last].closed_cycle - board.observed[first].closed_cycle;
      throughput = int'((1000.0 * real'(window_hits)) / real'(window_cycles));
      note($sformatf("frames %0d to %0d: %0d hits in %0d cycles", first + 1, last, window_hits, window_cycles));
    end
    $display("FIGURE hits_per_kcycle %0d", throughput);
    $display("FIGURE latency_max_cycles %0d", board.latency_max);

    // Steady-state window, for power
    if (board.observed.exists(first) && board.observed.exists(last)) begin
      $display("FIGURE steady_from_ns %0d", longint'(real'(board.observed[first].closed_cycle) * period_ns));
      $display("FIGURE steady_to_ns %0d", longint'(real'(board.observed[last].closed_cycle) * period_ns));
    end
    for (int d = 1; d <= workload.last_frame; d++) begin
      if (!board.observed.exists(d))
        fail($sformatf("frame %0d sent no out_last word", d));
      else if (board.observed[d].word_mask.size() != 256 || board.observed[d].hits.size() != 4 * 256)
        fail($sformatf("frame %0d sent %0d words with %0d hits, expected 256 full words", d,
                       board.observed[d].word_mask.size(), board.observed[d].hits.size()));
    end
    if (model.frames_dropped() != 0)
      fail($sformatf("%0d frames were dropped in the workload", model.frames_dropped()));
    if (throughput < THROUGHPUT_TARGET)
      fail($sformatf("throughput %0d hits per 1000 cycles, target %0d", throughput, THROUGHPUT_TARGET));
    if (board.latency_max > LATENCY_LIMIT)
      fail($sformatf("worst latency %0d cycles, limit %0d", board.latency_max, LATENCY_LIMIT));
  endtask

  // =====================================================================
  // random
  function automatic void random_config_writes(ref logic [11:0] addresses[$], ref logic [31:0] values[$]);
    int shift;
    addresses.push_back(ADDR_SEED);
    values.push_back(32'(random_range(150, 600)));
    addresses.push_back(ADDR_WINDOW);
    values.push_back(window_value(random_range(4, 48), random_range(4, 48)));
    shift = random_range(0, 31);
    for (int p = 0; p < PHI_BINS; p++) begin
      addresses.push_back(ADDR_PHI_MAP + 12'(4 * p));
      values.push_back(phi_value((32 * p + shift) % 512, (32 * p + shift + 31) % 512, random_range(0, 9) != 0));
    end
  endfunction

  bit pressure_active = 0;

  task automatic random_out_ready();
    while (pressure_active) begin
      @(negedge clk_bx);
      out_ready = random_range(0, 99) < 80;
      repeat (random_range(0, 20)) @(negedge clk_bx);
    end
    @(negedge clk_bx);
    out_ready = 1'b1;
  endtask

  task automatic test_random();
    rtag_random_traffic generator;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    generator = new();
    generator.last_frame = 7;
    traffic = generator;
    board.strict_framing = 0;
    power_on_begin();
    random_config_writes(addresses, values);
    foreach (addresses[i])
      config_write(addresses[i], values[i]);
    power_on_end();
    pressure_active = 1;
    fork
      random_out_ready();
    join_none
    wait_point(3, 400);
    config_write(ADDR_WINDOW, window_value(random_range(0, 60), random_range(0, 60)));

    // Counter reads under traffic fall between the counts at the address and data phases
    for (int f = 4; f <= generator.last_frame; f++) begin
      wait_point(f, random_range(100, 900));
      check_live_counters();
    end
    wait_point(generator.last_frame + 1, 0);
    pressure_active = 0;
    finish_run(generator.last_frame + 1);
  endtask

  // =====================================================================
  // towers
  task automatic test_towers();
    rtag_tower_map scratch;
    int modules[$];
    int offsets[$];
    int energy;
    int total;
    int time_a;
    int time_b;
    int time_c;
    traffic = new();
    board.latency_limit = LATENCY_LIMIT;
    power_on_begin();

    // Wrapped phi map with a few bins off
    for (int p = 0; p < PHI_BINS; p++)
      config_write(ADDR_PHI_MAP + 12'(4 * p),
                   phi_value((32 * p + 16) % 512, (32 * p + 47) % 512, !(p == 8 || p == 11 || p == 12 || p == 13)));
    config_write(ADDR_WINDOW, window_value(4, 4));
    config_write(ADDR_SEED, 32'd100);
    power_on_end();

    // Frame 1: one tower every 2, 4 and 6 crossings, each with a neighbour holding the exact sum
    scratch = new();
    total = 0;
    for (int i = 0; i < 40; i++) begin
      energy = 10 + (i * 7) % 40;
      traffic.add_tower(1, 100 + 2 * i, make_tower(2, 2, energy, 100 + 2 * i));
      scratch.deposit(2 * 16 + 2, energy, 100 + 2 * i);
      total += energy;
    end
    traffic.add_tower(1, 600, make_tower(2, 3, total, 600));
    time_a = scratch.peak_crossing[2 * 16 + 2];
    total = 0;
    for (int i = 0; i < 30; i++) begin
      energy = 20 + (i * 13) % 50;
      traffic.add_tower(1, 200 + 4 * i, make_tower(7, 6, energy, 200 + 4 * i));
      scratch.deposit(7 * 16 + 6, energy, 200 + 4 * i);
      total += energy;
    end
    traffic.add_tower(1, 604, make_tower(7, 7, total, 604));
    time_b = scratch.peak_crossing[7 * 16 + 6];
    total = 0;
    for (int i = 0; i < 20; i++) begin
      energy = 30 + (i * 11) % 60;
      traffic.add_tower(1, 400 + 6 * i, make_tower(12, 9, energy, 400 + 6 * i));
      scratch.deposit(12 * 16 + 9, energy, 400 + 6 * i);
      total += energy;
    end
    traffic.add_tower(1, 608, make_tower(12, 10, total, 608));
    time_c = scratch.peak_crossing[12 * 16 + 9];
    offsets = '{time_a - 4, time_a, time_a + 5, 596, 600, 605};
    modules.delete();
    modules_around(2, modules);
    plan_probes(1, 610, offsets, modules);
    offsets = '{time_b - 4, time_b, time_b + 5, 600, 604, 609};
    modules.delete();
    modules_around(6, modules);
    plan_probes(1, 610, offsets, modules);
    offsets = '{time_c - 4, time_c, time_c + 5, 604, 608, 613};
    modules.delete();
    modules_around(9, modules);
    plan_probes(1, 615, offsets, modules);

    // Frame 2: towers in the last crossings and in the late window of frame 3
    traffic.add_tower(2, 1016, make_tower(9, 5, 100, 1016));
    traffic.add_tower(2, 1018, make_tower(4, 0, 100, 1018));
    traffic.add_tower(2, 1020, make_tower(4, 0, 100, 1020));
    traffic.add_tower(2, 1022, make_tower(4, 0, 100, 1022));
    traffic.add_tower(3, 0, make_tower(4, 0, 100, 1023));
    traffic.add_tower(3, 2, make_tower(4, 0, 100, 1021));
    traffic.add_tower(3, 4, make_tower(9, 5, 100, 1023));
    traffic.add_tower(3, 62, make_tower(4, 0, 100, 1022));
    traffic.add_tower(3, 64, make_tower(4, 0, 100, 1023));
    traffic.add_tower(3, 66, make_tower(9, 5, 100, 1023));
    traffic.add_tower(2, 500, make_tower(4, 1, 600, 500));
    traffic.add_tower(2, 502, make_tower(9, 4, 200, 502));
    offsets = '{496, 500, 505, 1014, 1018, 1023};
    modules.delete();
    modules_around(0, modules);
    plan_probes(2, 520, offsets, modules);
    offsets = '{498, 502, 507, 1012, 1016, 1021};
    modules.delete();
    modules_around(5, modules);
    plan_probes(2, 700, offsets, modules);

    // Frame 4: order of deposits and the peak rule
    traffic.add_tower(4, 300, make_tower(3, 5, 50, 300));
    traffic.add_tower(4, 310, make_tower(3, 5, 40, 310));
    traffic.add_tower(4, 320, make_tower(3, 5, 60, 320));
    traffic.add_tower(4, 400, make_tower(10, 1, 500, 400));
    traffic.add_tower(4, 410, make_tower(10, 1, 400, 410));
    traffic.add_tower(4, 420, make_tower(10, 1, 600, 420));
    traffic.add_tower(4, 500, make_tower(13, 9, 48, 500));
    traffic.add_tower(4, 510, make_tower(13, 9, 63, 510));
    traffic.add_tower(4, 600, make_tower(6, 14, 0, 600));
    traffic.add_tower(4, 610, make_tower(6, 14, 200, 610));
    offsets = '{295, 300, 305, 315, 320, 325};
    modules.delete();
    modules_around(5, modules);
    plan_probes(4, 330, offsets, modules);
    offsets = '{395, 400, 405, 415, 420, 425};
    modules.delete();
    modules_around(1, modules);
    plan_probes(4, 430, offsets, modules);
    offsets = '{495, 500, 505, 510, 515, 595, 600, 605, 610, 615};
    modules.delete();
    modules_around(9, modules);
    modules_around(14, modules);
    plan_probes(4, 620, offsets, modules);

    // Frame 4: deposits below 32, whose codes equal their energies
    traffic.add_tower(4, 100, make_tower(1, 3, 20, 100));
    for (int i = 1; i <= 9; i++)
      traffic.add_tower(4, 100 + 2 * i, make_tower(1, 3, 10, 100 + 2 * i));
    traffic.add_tower(4, 160, make_tower(14, 3, 15, 160));
    for (int i = 1; i <= 6; i++)
      traffic.add_tower(4, 160 + 2 * i, make_tower(14, 3, 16, 160 + 2 * i));
    offsets = '{95, 96, 97, 98, 100, 102, 104, 105, 106, 107};
    modules = '{70, 85, 100, 150, 175, 185};
    plan_probes(4, 125, offsets, modules);
    offsets = '{155, 156, 157, 158, 162, 164, 165, 166, 167};
    plan_probes(4, 175, offsets, modules);

    // Frame 4: the diagonal neighbour across the phi wrap, (eta - 1, 0) for a tower at phi 15
    traffic.add_tower(4, 200, make_tower(8, 15, 496, 200));
    traffic.add_tower(4, 204, make_tower(7, 0, 240, 204));
    traffic.add_tower(4, 220, make_tower(2, 15, 300, 220));
    traffic.add_tower(4, 224, make_tower(1, 0, 300, 224));
    offsets = '{195, 196, 197, 200, 204, 205, 206, 208, 209, 215, 216, 217, 219, 220, 224, 228, 229};
    modules = '{460, 470, 500, 20, 60, 70, 90};
    plan_probes(4, 230, offsets, modules);

    // Frame 5: seeds at phi 0 and 15 with the wrapped map, and ties
    traffic.add_tower(5, 100, make_tower(1, 0, 800, 100));
    traffic.add_tower(5, 150, make_tower(5, 15, 800, 150));
    traffic.add_tower(5, 200, make_tower(9, 15, 700, 200));
    traffic.add_tower(5, 210, make_tower(9, 0, 700, 210));
    traffic.add_tower(5, 300, make_tower(13, 5, 600, 300));
    traffic.add_tower(5, 310, make_tower(14, 6, 600, 310));
    traffic.add_tower(5, 400, make_tower(3, 6, 500, 400));
    traffic.add_tower(5, 410, make_tower(3, 7, 500, 410));
    traffic.add_tower(5, 500, make_tower(11, 12, 900, 500));
    traffic.add_tower(5, 600, make_tower(7, 8, 900, 600));
    modules = '{15, 16, 47, 48, 79, 80, 463, 464, 495, 496, 511};
    for (int m = 0; m < 512; m += 48)
      modules.push_back(m);
    offsets = '{100, 104, 150, 154, 200, 210, 214};
    plan_probes(5, 220, offsets, modules);
    offsets = '{300, 310, 400, 410, 500, 600, 604};
    plan_probes(5, 620, offsets, modules);

    // Frame 6: the first tower that the scan evaluates, (0, 1), and one of the last two,
    // (15, 15); a seed at phi 11, whose only valid bin is the one before it
    traffic.add_tower(6, 100, make_tower(0, 1, 700, 100));
    traffic.add_tower(6, 300, make_tower(6, 11, 700, 300));
    traffic.add_tower(6, 500, make_tower(15, 15, 700, 500));
    offsets = '{95, 96, 100, 104, 105};
    modules.delete();
    modules_around(1, modules);
    plan_probes(6, 110, offsets, modules);
    offsets = '{295, 296, 300, 304, 305};
    modules = '{335, 336, 367, 368};
    modules_around(11, modules);
    plan_probes(6, 310, offsets, modules);
    offsets = '{495, 496, 500, 504, 505};
    modules.delete();
    modules_around(15, modules);
    plan_probes(6, 510, offsets, modules);

    // Frame 7: the last tower that the scan evaluates, (15, 0), a neighbour of (15, 15)
    traffic.add_tower(7, 100, make_tower(15, 0, 700, 100));
    offsets = '{95, 96, 100, 104, 105};
    modules.delete();
    modules_around(0, modules);
    plan_probes(7, 110, offsets, modules);

    wait_point(8, 0);
    finish_run(8);
  endtask

  // =====================================================================
  // late
  task automatic test_late();
    int modules[$];
    int offsets[$];
    traffic = new();
    board.latency_limit = LATENCY_LIMIT;
    traffic.offer_always = 1;
    power_on_begin();
    power_on_end();
    wait_point(0, 5);
    traffic.offer_always = 0;

    // Frame 0: items naming the previous frame are dropped
    for (int c = 10; c <= 20; c++)
      traffic.add_hit(0, c, hit_word(200, 1000));
    traffic.add_hit(0, 30, hit_word(200, 25));
    traffic.add_tower(0, 10, make_tower(6, 6, 500, 1020));
    traffic.add_tower(0, 12, make_tower(6, 6, 500, 1000));

    // Frames 1 and 2: late hits across the boundary next to a cluster at 1020
    traffic.add_tower(1, 1020, make_tower(6, 6, 1000, 1020));
    traffic.add_hit(1, 1023, hit_word(200, 1023));
    traffic.add_hit(2, 0, hit_word(201, 1023));
    for (int c = 1; c <= 4; c++)
      traffic.add_hit(2, c, hit_word(202, c));
    for (int c = 5; c < 200; c += 7)
      traffic.add_hit(2, c, hit_word(170 + c % 80, 1004 + c % 20));
    traffic.add_hit(2, 20, hit_word(203, 12));
    traffic.add_hit(2, 21, hit_word(204, 13));
    traffic.add_hit(2, 231, hit_word(205, 1000));
    traffic.add_hit(2, 232, hit_word(206, 1000));
    traffic.add_hit(2, 254, hit_word(207, 1023));
    traffic.add_hit(2, 255, hit_word(208, 1023));

    // Frames 3 and 4: tower lateness 0, 1, 64 and 65, with neighbours that expose a lost or extra deposit
    traffic.add_tower(3, 1020, make_tower(3, 3, 400, 1020));
    traffic.add_tower(3, 1022, make_tower(10, 10, 300, 1022));
    traffic.add_tower(4, 0, make_tower(10, 10, 300, 1023));
    traffic.add_tower(4, 62, make_tower(10, 10, 300, 1022));
    traffic.add_tower(4, 64, make_tower(3, 3, 400, 1023));
    traffic.add_tower(3, 500, make_tower(10, 11, 900, 500));
    traffic.add_tower(3, 502, make_tower(3, 2, 400, 502));
    offsets = '{495, 500, 505, 515, 1015, 1020, 1022};
    modules.delete();
    modules_around(10, modules);
    modules_around(2, modules);
    plan_probes(3, 600, offsets, modules);
    offsets = '{4, 6, 8, 10};
    plan_probes(4, 100, offsets, modules);
    sync_at(3, 500);

    // Frames 5 and 6: more than 1,024 hits for one bank
    traffic.add_tower(5, 600, make_tower(8, 8, 1000, 600));
    for (int c = 0; c < CROSSINGS; c++)
      traffic.add_hit(5, c, hit_word(256 + 32 * (c % 4) + c % 24, c));
    for (int c = 0; c < 40; c++)
      traffic.add_hit(6, c, hit_word(260, 1000 + c % 24));
    sync_at(6, 1);

    wait_point(7, 0);
    finish_run(6);
  endtask

  // An extra bx_sync pulse away from crossing 0
  task automatic sync_at(int target_frame, int target_crossing);
    fork
      begin
        wait_point(target_frame, target_crossing - 1);
        sync_request = 1;
      end
    join_none
  endtask

  // =====================================================================
  // framing
  task automatic test_framing();
    traffic = new();
    board.latency_limit = LATENCY_LIMIT;
    board.strict_framing = 1;
    power_on_begin();
    config_write(ADDR_WINDOW, window_value(8, 8));
    power_on_end();

    // Frame 1: kept hits end early, a partial word leaves on the timeout
    traffic.add_tower(1, 300, make_tower(5, 5, 1000, 300));
    for (int c = 0; c < CROSSINGS; c++)
      traffic.add_hit(1, c, (c >= 290 && c <= 310) ? hit_word(130 + c - 290, c) : hit_word(300 + c % 200, c));

    // Frame 2: hits but nothing kept
    for (int c = 0; c < CROSSINGS; c += 3)
      traffic.add_hit(2, c, hit_word(400 + c % 100, c));

    // Frame 3: eight kept hits, two full words, then the frame goes on
    traffic.add_tower(3, 500, make_tower(10, 2, 1000, 500));
    for (int c = 496; c <= 503; c++)
      traffic.add_hit(3, c, hit_word(64, c));
    for (int c = 0; c < CROSSINGS; c += 2)
      if (c < 496 || c > 503)
        traffic.add_hit(3, c, hit_word(400, c));

    // Frame 4: a full word at the very end
    traffic.add_tower(4, 1015, make_tower(12, 12, 1000, 1015));
    for (int c = 0; c <= 1010; c += 2)
      traffic.add_hit(4, c, hit_word(40, c));
    for (int c = 1020; c <= 1023; c++)
      traffic.add_hit(4, c, hit_word(400, c));

    // Frame 5: a partial word at the very end
    traffic.add_tower(5, 1000, make_tower(1, 9, 1000, 1000));
    for (int c = 0; c <= 990; c += 2)
      traffic.add_hit(5, c, hit_word(10, c));
    for (int c = 1006; c <= 1008; c++)
      traffic.add_hit(5, c, hit_word(300, c));

    // Frame 6 has no hits; frame 7 keeps only its first hit
    traffic.add_tower(6, 1020, make_tower(7, 14, 1000, 1020));
    traffic.add_hit(7, 0, hit_word(450, 0));
    for (int c = 10; c <= 1000; c += 5)
      traffic.add_hit(7, c, hit_word(100, c));

    wait_point(8, 0);
    finish_run(7);
    if (board.observed.exists(7) && board.observed[7].hits.size() == 1)
      note($sformatf("sparse frame: its only kept hit left %0d cycles after acceptance",
                     board.observed[7].hit_cycle[0] - board.expected[7].kept_cycle[0]));
    else
      fail("sparse frame 7 did not send exactly its first hit");
  endtask

  // =====================================================================
  // backpressure
  localparam int STALL_LENGTHS[4] = '{2, 3, 5, 8};

  // Planned stall total, below the bank reuse margin
  localparam int STALL_BUDGET = 240;
  localparam int SUSTAINED_STALLS[3] = '{2, 4, 8};

  bit stall_counting = 0;
  int stall_edges = 0;
  int stall_edges_idle = 0;

  // Count the out_clk edges at which out_ready is low
  always @(posedge out_clk) begin
    if (stall_counting && rst_n === 1'b1 && sample_ready !== 1'b1) begin
      stall_edges++;
      if (sample_valid !== 1'b1)
        stall_edges_idle++;
    end
  end

  // Change out_ready 1 ns after an out_clk edge, so that the next edge samples it
  task automatic ready_after_edge(logic value);
    @(posedge out_clk);
    #1;
    out_ready = value;
  endtask

  // Hold out_ready low at exactly the given number of out_clk edges
  task automatic stall(int edges);
    ready_after_edge(1'b0);
    repeat (edges) @(posedge out_clk);
    #1;
    out_ready = 1'b1;
  endtask

  task automatic toggle_ready(int edges);
    for (int k = 0; k < edges; k++)
      ready_after_edge(k % 2 == 0 ? 1'b0 : 1'b1);
    ready_after_edge(1'b1);
  endtask

  // Drop out_ready in the clk_out cycle in which a word is first presented:
  // on out_valid rising, or with last_only on a new out_last word. Each stall
  // lasts 1 to longest edges. Fails if the planned stalls did not all happen.
  task automatic stall_on_presentation(bit last_only, int stalls, int longest, int until_frame, int until_crossing);
    logic valid_seen;
    logic ready_seen;
    bit   presented;
    int   done;
    done = 0;
    @(posedge out_clk);
    #1;
    while (done < stalls && !(running && (frame > until_frame || (frame == until_frame && crossing >= until_crossing)))) begin
      valid_seen = out_valid;
      ready_seen = out_ready;
      @(posedge out_clk);
      #1;
      if (last_only)
        presented = out_valid === 1'b1 && out_last === 1'b1 && (valid_seen !== 1'b1 || ready_seen === 1'b1);
      else
        presented = out_valid === 1'b1 && valid_seen !== 1'b1;
      if (!presented)
        continue;
      out_ready = 1'b0;
      repeat (done % longest + 1) @(posedge out_clk);
      #1;
      out_ready = 1'b1;
      done++;
    end
    if (done < stalls)
      fail($sformatf("out_ready fell with %0d presented words, %0d planned", done, stalls));
  endtask

  // Deepest FIFO fill. The stalled frame holds the drain until the short frame
  // and the two empty frames behind it are all queued. With out_ready low from
  // the stalled frame's out_last word on, the short frame's fifth word raises
  // drain_hold while its last three words and both empty out_last words are
  // already in flight.
  //
  // By this count no traffic fills the FIFO deeper. After the word that raises
  // the hold the packer starts an empty word and at most 13 tokens follow. A word
  // closes only on its fourth hit or at a frame end, and each frame end needs a
  // read of its own, so at most 5 words follow the 3 already used. A FIFO of 7
  // words or fewer then loses words at the ports.
  task automatic deepest_fill(int stalled_frame);
    int  short_frame;
    int  last_empty;
    bit  last_seen;
    short_frame = stalled_frame + 1;
    last_empty = stalled_frame + 3;

    // Keep 60 hits of the stalled frame and then send 40 that no region
    // covers, so that the output stage has emptied when its out_last word comes
    traffic.add_tower(stalled_frame, 512, make_tower(8, 8, 900, 512));
    for (int c = 100; c < 200; c++)
      traffic.add_hit(stalled_frame, c, hit_word(c < 160 ? 250 : 50, c));

    // Keep all but the first of the short frame's 30 hits. Its words then
    // close on lane 0 tokens, which leaves the most tokens in flight.
    traffic.add_tower(short_frame, 512, make_tower(8, 8, 900, 512));
    for (int c = 0; c < 30; c++)
      traffic.add_hit(short_frame, c, hit_word(c == 0 ? 50 : 250, c));
    for (int f = short_frame; f <= last_empty; f++)
      board.strict_frame[f] = 1;

    // Stall the drain until the scan that queues the last empty frame
    wait_point(stalled_frame + 2, 600);
    @(negedge clk_bx);
    out_ready = 1'b0;
    note($sformatf("out_ready held low before frame %0d drains", stalled_frame));
    wait_point(last_empty + 2, 760);
    for (int f = stalled_frame; f <= last_empty; f++)
      if (!model.is_accepted(f))
        fail($sformatf("frame %0d was not accepted before the deep fill", f));
    for (int f = last_empty + 1; f <= last_empty + 2; f++)
      if (model.is_accepted(f))
        fail($sformatf("frame %0d was accepted although its bank was still held", f));
    @(negedge clk_bx);
    out_ready = 1'b1;
    note("out_ready released");

    // Stall on the out_last word and let everything in flight land
    last_seen = 0;
    for (int k = 0; k < CROSSINGS / 4 && !last_seen; k++) begin
      @(posedge out_clk);
      #1;
      last_seen = out_valid === 1'b1 && out_last === 1'b1;
    end
    if (!last_seen)
      fail($sformatf("frame %0d sent no out_last word after the release", stalled_frame));
    out_ready = 1'b0;
    note($sformatf("out_ready falls with the out_last word of frame %0d", stalled_frame));
    repeat (50) @(posedge out_clk);
    #1;
    out_ready = 1'b1;

    // Check the next frame
    wait_point(last_empty + 4, 0);
    if (!model.is_accepted(last_empty + 3))
      fail($sformatf("frame %0d was not accepted after the deep fill", last_empty + 3));
  endtask

  task automatic test_backpressure();
    traffic = new();
    board.strict_framing = 0;
    power_on_begin();
    config_write(ADDR_CTRL, 32'h1);
    power_on_end();

    // Frame 0 kept whole and full, then keep_all off from frame 1
    for (int c = 3; c < CROSSINGS; c++)
      traffic.add_hit(0, c, hit_word(random_range(0, 511), c));
    traffic.add_tower(1, 200, make_tower(6, 9, 800, 200));
    traffic.add_tower(2, 700, make_tower(12, 3, 800, 700));

    // Frame 3 ends with hits that only a cluster of frame 4 covers, some sent late
    for (int c = 1000; c < CROSSINGS; c++)
      traffic.add_hit(3, c, hit_word(150, c));
    for (int c = 10; c < 100; c += 3)
      traffic.add_hit(4, c, hit_word(151, 1013 + c % 11));

    // Frame 4 is dropped: clusters near both ends, late hits of its own in frame 5
    traffic.add_tower(4, 5, make_tower(4, 4, 1000, 5));
    traffic.add_tower(4, 1015, make_tower(11, 11, 1000, 1015));
    for (int c = 101; c < CROSSINGS; c += 4)
      traffic.add_hit(4, c, hit_word(random_range(0, 511), c));
    for (int c = 20; c <= 40; c++)
      traffic.add_hit(5, c, hit_word(350, 1000 + c - 20));
    for (int c = 0; c <= 7; c++)
      traffic.add_hit(5, 2 + c, hit_word(350 + c, c));

    // Sparse hits everywhere else
    for (int f = 1; f <= 5; f++)
      for (int c = 0; c < CROSSINGS; c += 9)
        traffic.add_hit_if_free(f, c, hit_word(random_range(0, 511), c));

    wait_point(0, 300);
    config_write(ADDR_CTRL, 32'h0);

    // Hold the output until frame 4 has begun
    wait_point(2, 500);
    @(negedge clk_bx);
    out_ready = 1'b0;
    note("out_ready held low");
    wait_point(4, 20);
    @(negedge clk_bx);
    out_ready = 1'b1;
    note("out_ready released");

    // Frames 6 to 9 full and kept whole, so that the drain runs at the full
    // rate from about crossing 600 of frame 8 to crossing 600 of frame 12
    for (int f = 6; f <= 9; f++)
      for (int c = 0; c < CROSSINGS; c++)
        traffic.add_hit(f, c, hit_word(random_range(0, 511), c));
    wait_point(5, 300);
    config_write(ADDR_CTRL, 32'h1);

    // Frames 10 and 11 full, with one kept hit in every 20 under a cluster
    // whose window covers the whole frame, so that each word leaves alone
    for (int f = 10; f <= 11; f++) begin
      traffic.add_tower(f, 512, make_tower(8, 8, 900, 512));
      for (int c = 0; c < CROSSINGS; c++)
        traffic.add_hit(f, c, hit_word(c % 20 == 10 ? 250 : 50, c));
    end
    for (int f = 12; f <= 13; f++)
      for (int c = 5; c < CROSSINGS; c += 23)
        traffic.add_hit(f, c, hit_word(50, c));
    fork
      begin
        wait_point(8, 300);
        config_write(ADDR_WINDOW, window_value(511, 511));
        wait_point(9, 300);
        config_write(ADDR_CTRL, 32'h0);
      end
    join_none

    // Stalls during the full-rate drain. The bus has no spare capacity there,
    // so each stall leaves one more word queued and drain_hold soon rises.
    wait_point(8, 0);
    stall_counting = 1;
    wait_point(8, 100);
    for (int f = 6; f <= 8; f++)
      if (!model.is_accepted(f))
        fail($sformatf("frame %0d was not accepted before the full-rate stalls", f));
    wait_point(8, 400);
    note("out_ready falls with the first word of frame 6");
    stall_on_presentation(0, 1, 2, 8, 900);
    wait_point(8, 900);
    note("out_ready low for one clk_out cycle");
    stall(1);
    wait_point(9, 50);
    note("six more single-cycle stalls");
    for (int k = 0; k < 6; k++) begin
      stall(1);
      repeat (13) @(posedge out_clk);
    end
    wait_point(9, 450);
    note("out_ready low for 2, 3, 5 and 8 clk_out cycles");
    foreach (STALL_LENGTHS[k]) begin
      stall(STALL_LENGTHS[k]);
      repeat (20) @(posedge out_clk);
    end
    wait_point(10, 100);
    note("out_ready toggling in every clk_out cycle");
    toggle_ready(24);
    wait_point(10, 400);
    note("out_ready falls with the out_last word of frame 7");
    stall_on_presentation(1, 1, 2, 11, 0);
    wait_point(11, 100);
    note("out_ready low for 8 clk_out cycles");
    stall(8);

    // Close the stall count once frame 9 has left
    while (!board.is_closed(9) && !(frame >= 13))
      @(posedge out_clk);
    stall_counting = 0;
    note($sformatf("full-rate drain stalled at %0d out_clk edges (%0d crossings), %0d of them with no word presented",
                   stall_edges, 4 * stall_edges, stall_edges_idle));
    if (4 * stall_edges > STALL_BUDGET)
      fail($sformatf("stalls add up to %0d crossings, more than the %0d planned", 4 * stall_edges, STALL_BUDGET));
    if (stall_edges_idle > 0)
      fail($sformatf("out_ready was low at %0d edges without a word presented during the full-rate drain",
                     stall_edges_idle));

    // Sparse words of frames 10 and 11, out_ready falling with each one
    note("out_ready falls with each word of frames 10 and 11 for 1 to 3 cycles");
    stall_on_presentation(0, 60, 3, 15, 0);

    // Fill the FIFO as deep as the design allows
    wait_point(15, 0);
    deepest_fill(16);
    finish_run(21);
    if (!(model.frames.exists(4) && model.frames[4].acceptance == ACCEPT_NO))
      fail("frame 4 was not dropped although its bank was still draining");
    if (model.frames_dropped() < 1)
      fail("no frame was dropped");
    for (int f = 9; f <= 13; f++)
      if (!model.is_accepted(f))
        fail($sformatf("frame %0d was not accepted after stalls of %0d crossings, within the bank reuse margin", f,
                       4 * stall_edges));
    note($sformatf("%0d frames dropped", model.frames_dropped()));

    sustained_stalls();
  endtask

  // Sustained workload under short stalls
  localparam int SUSTAINED_LAST_FRAME = 15;
  localparam int SUSTAINED_STALL_BUDGET = 300;

  bit     sustained_watch = 0;
  longint idle_cycles[$];

  // Keep the out_clk edges at which out_ready is high and no word is presented
  always @(posedge out_clk) begin
    if (sustained_watch && rst_n === 1'b1 && sample_ready === 1'b1 && sample_valid !== 1'b1)
      idle_cycles.push_back(cycle);
  end

  // Idle edges from the first word of frame 1 to the out_last word of the last full frame
  function automatic void check_idle_bus();
    longint first;
    longint last;
    int idle;
    int first_frame;
    int last_frame;
    first_frame = 1;
    while (first_frame < SUSTAINED_LAST_FRAME && !board.observed.exists(first_frame))
      first_frame++;
    last_frame = SUSTAINED_LAST_FRAME;
    while (last_frame > first_frame && !board.observed.exists(last_frame))
      last_frame--;
    if (!board.observed.exists(first_frame) || !board.observed.exists(last_frame)
        || board.observed[first_frame].hit_cycle.size() == 0) begin
      fail("the sustained workload sent no full frame");
      return;
    end
    first = board.observed[first_frame].hit_cycle[0];
    last = board.observed[last_frame].closed_cycle;
    idle = 0;
    foreach (idle_cycles[i]) begin
      if (idle_cycles[i] < first || idle_cycles[i] > last)
        continue;
      idle++;
      if (idle <= 5)
        note($sformatf("bus idle with out_ready high at cycle %0d (frame %0d crossing %0d)", idle_cycles[i],
                       (idle_cycles[i] - frame0_cycle) / CROSSINGS, (idle_cycles[i] - frame0_cycle) % CROSSINGS));
    end
    note($sformatf("frames %0d to %0d: %0d idle clk_out edges with out_ready high", first_frame, last_frame, idle));
    if (idle > 0)
      fail($sformatf("the bus was idle at %0d clk_out edges with out_ready high while words waited", idle));
  endfunction

  task automatic check_counter_zero(int index);
    logic [31:0] value;
    int status;
    read_counter(index, value, status);
    if (status != STATUS_OKAY || value != 0)
      fail($sformatf("%s is %0d (status %0d) after the sustained workload, expected 0", counter_name(index), value,
                     status));
  endtask

  // A stall leaves one more word queued for good, because the bus has no spare
  // capacity in the sustained workload. The stalls below add up to 296
  // crossings, inside the bank reuse margin of 360.
  task automatic sustained_stalls();
    rtag_workload_traffic workload;
    logic [31:0] value;
    int status;
    int waited;

    // Power on again with keep_all in force before frame 0
    note("sustained workload with short stalls");
    workload = new();
    workload.last_frame = SUSTAINED_LAST_FRAME;
    @(negedge clk_bx);
    rst_n = 1'b0;
    repeat (RST_N_CYCLES) @(negedge clk_bx);
    traffic = workload;
    config_write(ADDR_CTRL, 32'h1);
    wait_bench_crossing(100);
    @(negedge clk_bx);
    rst_n = 1'b1;
    value = 32'h2;
    for (waited = 0; value[1] !== 1'b0 && !running && waited < 200; waited++)
      ahb_read(ADDR_STATUS, value, status);
    if (value[1] !== 1'b0)
      fail($sformatf("apply_pending still 1 after %0d STATUS reads, before frame 0", waited));
    else if (running)
      fail("frame 0 began before apply_pending was seen at 0");

    // Take the hit offered in crossing 2 as well
    traffic.offer_always = 1;
    wait_running(4 * CROSSINGS);
    wait_point(0, 5);
    traffic.offer_always = 0;
    idle_cycles.delete();
    sustained_watch = 1;

    // One stalled clk_out cycle in every 33, 60 times
    wait_point(3, 700);
    stall_edges = 0;
    stall_edges_idle = 0;
    stall_counting = 1;
    note("out_ready low for one clk_out cycle in every 33, 60 times");
    for (int k = 0; k < 60; k++) begin
      stall(1);
      repeat (31) @(posedge out_clk);
    end
    note("out_ready low for 2, 4 and 8 clk_out cycles");
    foreach (SUSTAINED_STALLS[k]) begin
      stall(SUSTAINED_STALLS[k]);
      repeat (40) @(posedge out_clk);
    end
    stall_counting = 0;
    note($sformatf("stalls add up to %0d clk_out cycles (%0d crossings)", stall_edges, 4 * stall_edges));
    if (4 * stall_edges > SUSTAINED_STALL_BUDGET)
      fail($sformatf("stalls add up to %0d crossings, more than the %0d planned", 4 * stall_edges,
                     SUSTAINED_STALL_BUDGET));

    // Drain and check
    wait_point(SUSTAINED_LAST_FRAME + 1, 0);
    finish_run(SUSTAINED_LAST_FRAME);
    sustained_watch = 0;
    check_counter_zero(EV_FRAMES_DROPPED);
    check_counter_zero(EV_HITS_DROPPED_FRAME);
    for (int f = 1; f <= SUSTAINED_LAST_FRAME; f++)
      if (!board.observed.exists(f) || board.observed[f].hits.size() != CROSSINGS)
        fail($sformatf("frame %0d of the sustained workload did not send its 1024 hits", f));
    check_idle_bus();
  endtask

  // =====================================================================
  // table_full
  task automatic plan_background_hits(int first_frame, int last_frame, int percent);
    for (int f = first_frame; f <= last_frame; f++)
      for (int c = 0; c < CROSSINGS; c++)
        if (random_range(0, 99) < percent)
          void'(traffic.add_hit_after(f, c, hit_word(random_range(0, 511), c)));
  endtask

  // Slot probes. In each pass every slot holds one region of zero time span,
  // probed at, beside and one bit away from the edges of its time and module
  // windows. The passes come in complementary pairs, so that every bit of
  // every slot field takes both values.
  localparam int PROBE_PASSES = 6;
  localparam int PROBE_FIRST_FRAME = 10;
  localparam int PROBE_FRAME_STEP = 3;

  int probe_base[$];
  int probe_low[8];
  int probe_high[8];
  int probes_planned = 0;
  int probes_too_late = 0;

  function automatic int probe_frame(int pass);
    return PROBE_FIRST_FRAME + PROBE_FRAME_STEP * pass;
  endfunction

  function automatic int probe_time(int pass, int base);
    case (pass)
      0: return base;
      1: return 1023 - base;
      2: return base ^ 'h155;
      3: return 1023 - (base ^ 'h155);
      4: return base ^ 'h333;
      default: return 1023 - (base ^ 'h333);
    endcase
  endfunction

  // Pick seed times whose every transform stays clear of the frame ends
  function automatic void plan_probe_times();
    int base;
    bit good;
    probe_base.delete();
    base = 0;
    for (int k = 0; k < slots; k++) begin
      if (base < 12 + 19 * k)
        base = 12 + 19 * k;
      do begin
        good = 1;
        for (int pass = 0; pass < PROBE_PASSES; pass++)
          if (probe_time(pass, base) < 3 || probe_time(pass, base) > 1020)
            good = 0;
        if (!good)
          base++;
      end while (!good);
      probe_base.push_back(base);
      base++;
    end
  endfunction

  // Module window of each even phi column: low from bin phi-1, high from bin phi+1
  function automatic void plan_probe_modules(int pass);
    int low_a[8] = '{5, 78, 141, 202, 267, 334, 393, 458};
    int span_a[8] = '{6, 13, 2, 29, 9, 17, 4, 11};
    int low_b[8] = '{23, 100, 167, 250, 291, 356, 431, 486};
    int span_b[8] = '{3, 21, 8, 14, 2, 26, 5, 10};
    int low;
    int high;
    for (int c = 0; c < 8; c++) begin
      if (pass < 2) begin
        low = low_a[c];
        high = low + span_a[c];
      end else if (pass < 4) begin
        low = low_a[c] ^ 'h155;
        high = (low + span_a[c]) % 512;
      end else begin
        low = low_b[c];
        high = low + span_b[c];
      end
      if (pass % 2 == 1) begin
        low = 511 - low;
        high = 511 - high;
      end
      probe_low[c] = low;
      probe_high[c] = high;
    end
  endfunction

  // Give every odd bin the edges of the columns on either side
  task automatic write_probe_config(int pass);
    plan_probe_modules(pass);
    config_write(ADDR_WINDOW, window_value(0, 0));
    for (int p = 0; p < PHI_BINS; p++) begin
      if (p % 2 == 0)
        config_write(ADDR_PHI_MAP + 12'(4 * p), phi_value(probe_low[p / 2], probe_high[p / 2], 1));
      else
        config_write(ADDR_PHI_MAP + 12'(4 * p), phi_value(probe_low[((p + 1) / 2) % 8], probe_high[(p - 1) / 2], 1));
    end
  endtask

  function automatic bit probe_inside(int column, int time_value, int seed_time, int module_id);
    return time_value == seed_time
           && (module_id - probe_low[column] + 512) % 512 <= (probe_high[column] - probe_low[column] + 512) % 512;
  endfunction

  // Send a probe hit of frame g no earlier than its own offset
  function automatic void send_probe(int g, int offset, int module_id);
    longint slot;
    slot = rtag_traffic::key(g, offset);
    while (traffic.hit_plan.exists(slot))
      slot++;
    traffic.hit_plan[slot] = hit_word(module_id, offset);
    probes_planned++;
    if (slot >= rtag_traffic::key(g + 1, 0)
        && (slot - rtag_traffic::key(g + 1, 0)) + CROSSINGS - offset > HIT_LATE_MAX)
      probes_too_late++;
  endfunction

  // One seed per slot in address order, and the probes around each region
  function automatic void plan_probe_pass(int pass);
    int g;
    int seed_time[$];
    int times[$];
    int modules[$];
    int column;
    int low;
    int high;
    int middle;
    bit covered;
    bit seen[longint];
    g = probe_frame(pass);
    plan_probe_modules(pass);
    foreach (probe_base[k])
      seed_time.push_back(probe_time(pass, probe_base[k]));
    for (int k = 0; k < slots; k++)
      void'(traffic.add_tower_after(g, seed_time[k],
                                    make_tower(2 * (k / 8), 2 * (k % 8), 500, seed_time[k])));

    for (int k = 0; k < slots; k++) begin
      column = k % 8;
      low = probe_low[column];
      high = probe_high[column];
      middle = (low + ((high - low + 512) % 512) / 2) % 512;
      times.delete();
      modules.delete();

      // Time edges and single-bit neighbours, inside the module window
      times.push_back(seed_time[k]);
      times.push_back(seed_time[k] - 1);
      times.push_back(seed_time[k] + 1);
      if (pass < 4)
        for (int b = 1; b < 10; b++)
          times.push_back(seed_time[k] ^ (1 << b));
      foreach (times[i])
        modules.push_back(middle);

      // Module edges at the seed time
      for (int d = 0; d < 4; d++)
        times.push_back(seed_time[k]);
      modules.push_back((low + 511) % 512);
      modules.push_back(low);
      modules.push_back(high);
      modules.push_back((high + 1) % 512);

      // Module values one bit away from the edges
      for (int b = 1; b < 9; b++) begin
        if (pass == 4 && low[b]) begin
          times.push_back(seed_time[k]);
          modules.push_back(low & ~(1 << b));
        end
        if (pass == 4 && !high[b]) begin
          times.push_back(seed_time[k]);
          modules.push_back(high | (1 << b));
        end
        if (pass == 5 && !low[b]) begin
          times.push_back(seed_time[k]);
          modules.push_back(low | (1 << b));
        end
        if (pass == 5 && high[b]) begin
          times.push_back(seed_time[k]);
          modules.push_back(high & ~(1 << b));
        end
      end

      // Keep each probe that no other region covers
      seen.delete();
      foreach (times[i]) begin
        if (times[i] < 0 || times[i] > 1023 || seen.exists(times[i] * 512 + modules[i]))
          continue;
        seen[times[i] * 512 + modules[i]] = 1;
        covered = 0;
        for (int j = 0; j < slots; j++)
          if (j != k && probe_inside(j % 8, times[i], seed_time[j], modules[i]))
            covered = 1;
        if (!covered)
          send_probe(g, times[i], modules[i]);
      end
    end
  endfunction

  task automatic test_table_full();
    int count;
    int crossing_used;
    traffic = new();
    board.latency_limit = LATENCY_LIMIT;
    power_on_begin();
    power_on_end();
    plan_background_hits(1, 7, 20);

    // Frame 2: a checkerboard of 64 seeds, more than the table holds
    count = 0;
    for (int eta = 0; eta < 16; eta += 2)
      for (int phi = 0; phi < 16; phi += 2) begin
        traffic.add_tower(2, 100 + 2 * count, make_tower(eta, phi, 400, 100 + 2 * count));
        count++;
      end

    // Frame 3: one cluster while the table is still full
    traffic.add_tower(3, 300, make_tower(7, 7, 600, 300));

    // Frame 6: exactly as many clusters as slots into an empty table
    count = 0;
    for (int eta = 0; eta < 16 && count < slots; eta += 2)
      for (int phi = 0; phi < 16 && count < slots; phi += 2) begin
        traffic.add_tower(6, 100 + 2 * count, make_tower(eta, phi, 500, 100 + 2 * count));
        count++;
      end

    // Later frames: one probe pass into an empty table every third frame
    plan_probe_times();
    for (int pass = 0; pass < PROBE_PASSES; pass++)
      plan_probe_pass(pass);
    note($sformatf("%0d slot probes planned, %0d of them sent too late", probes_planned, probes_too_late));
    for (int pass = 0; pass < PROBE_PASSES; pass++) begin
      wait_point(probe_frame(pass) - 2, 700);
      write_probe_config(pass);
      note($sformatf("slot probe pass %0d: seeds in frame %0d", pass, probe_frame(pass)));
    end

    wait_point(probe_frame(PROBE_PASSES - 1) + 2, 0);
    finish_run(probe_frame(PROBE_PASSES - 1) + 1);
    if (model.table_full_count() != 2)
      fail($sformatf("expected two scans with a full table, the model has %0d", model.table_full_count()));
  endtask

  // =====================================================================
  // config
  task automatic check_error(logic [11:0] address, bit write, logic [2:0] size, string what);
    logic [31:0] value;
    int status;
    ahb.transfer(address, write, 32'hFFFF_FFFF, size, 0, value, status);
    if (status != STATUS_ERROR)
      fail($sformatf("%s at %h size %0d: status %0d, expected ERROR", what, address, size, status));
  endtask

  task automatic check_status(bit running_expected, int pending_expected);
    logic [31:0] value;
    int status;
    ahb_read(ADDR_STATUS, value, status);
    if (status != STATUS_OKAY || value[31:2] != 0 || value[0] !== running_expected
        || (pending_expected >= 0 && value[1] !== pending_expected[0]))
      fail($sformatf("STATUS reads %h (status %0d), expected running %0d pending %0d", value, status,
                     running_expected, pending_expected));
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] burst_data[$];
    logic [11:0] unmapped[$];
    int status;
    int modules[$];
    int offsets[$];
    traffic = new();
    board.latency_limit = LATENCY_LIMIT;
    power_on_begin();

    // Reset values while rst_n holds the readout; counters answer ERROR
    config_check_all();
    check_status(0, 1);
    ahb_read(ADDR_INFO, value, status);
    if (status != STATUS_OKAY || value != 32'(slots))
      fail($sformatf("INFO reads %h", value));
    for (int i = 0; i < EVENTS; i++) begin
      read_counter(i, value, status);
      if (status != STATUS_ERROR)
        fail($sformatf("%s read during rst_n: status %0d, expected ERROR", counter_name(i), status));
    end

    // Read and write every register
    config_write(ADDR_CTRL, 32'hFFFF_FFFF);
    config_write(ADDR_SEED, 32'hFFFF_FFFF);
    config_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    for (int p = 0; p < PHI_BINS; p++)
      config_write(ADDR_PHI_MAP + 12'(4 * p), 32'hFFFF_FFFF);
    config_check_all();
    config_write(ADDR_CTRL, 32'h5555_5554);
    config_write(ADDR_SEED, 32'hAAAA_AAAA);
    config_write(ADDR_WINDOW, 32'h5555_5555);
    for (int p = 0; p < PHI_BINS; p++)
      config_write(ADDR_PHI_MAP + 12'(4 * p), (p % 2) ? 32'h2AAA_AAAA : 32'hD555_5555);
    config_check_all();

    // A read in the data phase of a write to the same register sees the new value
    begin
      int write_waits;
      int waits;
      ahb.write_then_read(ADDR_SEED, 32'h0000_0ABC, ADDR_SEED, value, status, write_waits, waits);
      model.configuration.write(ADDR_SEED, 32'h0000_0ABC, running, frame);
      if (status != STATUS_OKAY || value != 32'h0000_0ABC)
        fail($sformatf("read after write reads %h (status %0d), expected 00000abc", value, status));
      note($sformatf("read in the data phase of a write: %0d wait states", waits));
    end

    // Read-only registers ignore writes
    ahb_write(ADDR_INFO, 32'h0, status);
    if (status != STATUS_OKAY)
      fail("write to INFO not OKAY");
    ahb_read(ADDR_INFO, value, status);
    if (value != 32'(slots))
      fail("INFO changed by a write");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF, status);
    if (status != STATUS_OKAY)
      fail("write to STATUS not OKAY");
    ahb_write(counter_address(EV_HITS_IN), 32'h1234, status);
    if (status != STATUS_OKAY)
      fail("write to a counter not OKAY");

    // Unmapped addresses and transfers that are not word accesses
    unmapped = '{12'h014, 12'h020, 12'h03C, 12'h0B0, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      check_error(unmapped[i], 0, 3'd2, "read");
      check_error(unmapped[i], 1, 3'd2, "write");
    end
    check_error(ADDR_SEED, 0, 3'd0, "byte read");
    check_error(ADDR_SEED, 1, 3'd0, "byte write");
    check_error(ADDR_SEED, 1, 3'd1, "halfword write");
    check_error(ADDR_WINDOW, 0, 3'd1, "halfword read");
    check_error(ADDR_WINDOW, 1, 3'd3, "doubleword write");
    check_error(ADDR_CTRL + 12'd2, 1, 3'd2, "misaligned write");
    check_error(ADDR_SEED + 12'd1, 0, 3'd2, "misaligned read");
    check_error(counter_address(EV_HITS_IN), 0, 3'd0, "byte counter read");
    config_check_all();

    // Put the defaults back, the phi map through incrementing bursts
    config_write(ADDR_CTRL, 32'h0);
    config_write(ADDR_SEED, 32'h100);
    config_write(ADDR_WINDOW, window_value(16, 16));
    for (int b = 0; b < PHI_BINS; b += 4) begin
      burst_data.delete();
      for (int p = b; p < b + 4; p++)
        burst_data.push_back(phi_value(32 * p, 32 * p + 31, 1));
      ahb.burst(ADDR_PHI_MAP + 12'(4 * b), 1, 4, burst_data, status);
      if (status != STATUS_OKAY)
        fail("burst write not OKAY");
      foreach (burst_data[i])
        model.configuration.write(ADDR_PHI_MAP + 12'(4 * (b + i)), burst_data[i], running, frame);
    end
    ahb.burst(ADDR_PHI_MAP, 0, 16, burst_data, status);
    if (status != STATUS_OKAY || burst_data.size() != 16)
      fail("burst read failed");
    else
      foreach (burst_data[i])
        if (burst_data[i] !== model.configuration.read(ADDR_PHI_MAP + 12'(4 * i)))
          fail($sformatf("burst read beat %0d is %h", i, burst_data[i]));
    config_check_all();
    power_on_end();
    wait_cycles(40);
    check_status(1, 0);

    // Frame 3: a seed of 300 whose scan runs after SEED rises to 400; frame 4 has one of 500
    traffic.add_tower(3, 200, make_tower(5, 5, 300, 200));
    traffic.add_tower(4, 200, make_tower(9, 9, 500, 200));
    offsets = '{196, 200, 204, 220};
    modules.delete();
    modules_around(5, modules);
    plan_probes(3, 230, offsets, modules);
    modules.delete();
    modules_around(9, modules);
    plan_probes(4, 230, offsets, modules);
    wait_point(3, 400);
    check_status(1, 0);
    config_write(ADDR_SEED, 32'd400);
    check_status(1, 1);

    // Frame 5 keeps everything, frame 6 does not
    wait_point(4, 300);
    config_write(ADDR_CTRL, 32'h1);
    plan_background_hits(5, 6, 10);
    wait_point(5, 300);
    config_write(ADDR_CTRL, 32'h0);

    // Frame 6: a write during an apply; the second value and the phi map wait for frame 8
    for (int f = 6; f <= 7; f++) begin
      traffic.add_tower(f, 500, make_tower(4, 3, 900, 500));
      offsets = '{455, 470, 495, 500, 505, 530, 545};
      modules.delete();
      modules_around(3, modules);
      modules.push_back(300);
      modules.push_back(400);
      modules.push_back(10);
      plan_probes(f, 560, offsets, modules);
    end
    wait_point(6, 200);
    config_write(ADDR_WINDOW, window_value(40, 2));
    wait_point(6, 600);
    config_write(ADDR_WINDOW, window_value(2, 40));
    config_check(ADDR_WINDOW);
    config_write(ADDR_PHI_MAP + 12'(4 * 2), phi_value(300, 95, 1));
    config_check(ADDR_PHI_MAP + 12'(4 * 2));

    // Frames 10 and 11 carry the same towers and probes. Seed, window and
    // PHI_MAP[11] change together at the start of frame 12, so the scan of
    // frame 10 must use the old values and the scan of frame 11 the new ones.
    for (int f = 10; f <= 11; f++)
      plan_config_frame(f);
    plan_phi_edge_frame(12);
    wait_point(9, 720);
    check_clusters(8);
    wait_point(10, 300);
    note("CTRL rewritten to start an apply for frame 11");
    config_write(ADDR_CTRL, 32'h0);
    check_status(1, 1);
    wait_point(10, 400);
    note("SEED 150, WINDOW 30 before and 3 after, PHI_MAP[11] 370 to 400, all for frame 12");
    config_write(ADDR_SEED, 32'd150);
    config_write(ADDR_WINDOW, window_value(30, 3));
    config_write(ADDR_PHI_MAP + 12'(4 * 11), phi_value(370, 400, 1));
    config_check_all();
    wait_point(11, 40);
    check_status(1, 1);
    wait_point(11, 720);
    check_clusters(10);
    wait_point(12, 100);
    check_status(1, 0);
    note("PHI_MAP[8] 262 to 287 for frame 13");
    config_write(ADDR_PHI_MAP + 12'(4 * 8), phi_value(262, 287, 1));
    config_check(ADDR_PHI_MAP + 12'(4 * 8));
    wait_point(12, 720);
    check_clusters(11);
    wait_point(13, 720);
    check_clusters(12);

    wait_point(14, 0);
    finish_run(12);
    check_config_contrast(10);
    check_config_contrast(11);
    check_phi_low_bit(12, 8, 2);

    apply_sweep();
  endtask

  // Apply timing at the ports. An apply returns about ten hclk cycles after
  // its boundary. The limit allows 20, because STATUS is read every second cycle.
  localparam int APPLY_RETURN_HCLK = 20;

  realtime pending_time[$];
  bit      pending_value[$];
  int      whole_frame[$];
  bit      whole_expected[$];
  string   whole_case[$];
  int      hits_planned_upto = -1;

  // Time of the clk_bx edge that ends crossing 0 of frame f, valid right after wait_point
  function automatic realtime boundary_time(int f);
    longint crossings_ahead;
    crossings_ahead = longint'(f) * CROSSINGS - (longint'(frame) * CROSSINGS + crossing);
    return cycle_time + (real'(crossings_ahead) + 0.5) * period_ns;
  endfunction

  // A few hits in every frame up to the one given, in modules that no region covers
  function automatic void plan_sparse_hits(int upto);
    for (int f = hits_planned_upto + 1; f <= upto; f++)
      if (f > frame)
        for (int c = 50; c < CROSSINGS; c += 80)
          traffic.add_hit_if_free(f, c, hit_word(random_range(0, 511), c));
    if (upto > hits_planned_upto)
      hits_planned_upto = upto;
  endfunction

  // Read STATUS back to back until the given time. A read returns
  // apply_pending as it stood at the edge that ends its wait state.
  task automatic sample_pending(realtime end_time);
    logic [31:0] value;
    int status;
    @(negedge hclk);
    #1;
    while ($realtime < end_time) begin
      ahb.transfer(ADDR_STATUS, 0, 32'h0, 3'd2, 1, value, status);
      if (status != STATUS_OKAY) begin
        fail($sformatf("STATUS read ended with status %0d while watching an apply", status));
        return;
      end
      pending_time.push_back($realtime - hclk_period_ns / 2.0 - 1.0);
      pending_value.push_back(value[1]);
    end
  endtask

  // apply_pending reads 1 up to the boundary, falls within APPLY_RETURN_HCLK
  // after it and stays 0 to the last read
  function automatic void check_apply_return(string what, realtime boundary);
    int fall;
    real delay;
    fall = -1;
    foreach (pending_value[i])
      if (fall < 0 && pending_value[i] == 0)
        fall = i;
    if (fall < 0) begin
      fail($sformatf("%s: apply_pending still 1 at %0.1f hclk cycles after the boundary", what,
                     (pending_time[$] - boundary) / hclk_period_ns));
      return;
    end
    delay = (pending_time[fall] - boundary) / hclk_period_ns;
    if (delay <= 0.0)
      fail($sformatf("%s: apply_pending fell %0.1f hclk cycles before the boundary", what, -delay));
    else if (delay > APPLY_RETURN_HCLK)
      fail($sformatf("%s: apply_pending fell %0.1f hclk cycles after the boundary, limit %0d", what, delay,
                     APPLY_RETURN_HCLK));
    for (int i = fall + 1; i < pending_value.size(); i++) begin
      if (pending_value[i] == 1) begin
        fail($sformatf("%s: apply_pending rose again %0.1f hclk cycles after the boundary", what,
                       (pending_time[i] - boundary) / hclk_period_ns));
        break;
      end
    end
    note($sformatf("%s: apply_pending fell %0.1f hclk cycles after the boundary", what, delay));
  endfunction

  function automatic void expect_whole(string what, int f, bit whole);
    whole_case.push_back(what);
    whole_frame.push_back(f);
    whole_expected.push_back(whole);
  endfunction

  // Every frame named above sent all of its stored hits, or none
  function automatic void check_whole_frames();
    int sent;
    int stored;
    foreach (whole_frame[i]) begin
      stored = model.frames.exists(whole_frame[i]) ? model.frames[whole_frame[i]].stored() : 0;
      sent = board.observed.exists(whole_frame[i]) ? board.observed[whole_frame[i]].hits.size() : -1;
      if (stored == 0 || sent != (whole_expected[i] ? stored : 0))
        fail($sformatf("%s: frame %0d sent %0d of its %0d hits, expected %s", whole_case[i], whole_frame[i],
                       sent, stored, whole_expected[i] ? "all" : "none"));
    end
  endfunction

  // Put the model where apply_pending showed the apply: the registers as
  // they read now are in force from frame f
  function automatic void model_applied(int f);
    model.configuration.active = model.configuration.registers;
    model.configuration.frame_config[f] = model.configuration.registers;
    model.configuration.in_flight = 0;
    model.configuration.pending = 0;
    model.frames[f].keep_all = model.configuration.registers.keep_all;
  endfunction

  // Frame f runs on the registers without keep_all, and the registers as they
  // read now follow at the next boundary
  function automatic void model_applied_next(int f);
    config_t copy;
    copy = model.configuration.registers;
    copy.keep_all = 0;
    model.configuration.active = copy;
    model.configuration.frame_config[f] = copy;
    model.configuration.in_flight = 1;
    model.configuration.in_flight_value = model.configuration.registers;
    model.configuration.in_flight_frame = f + 1;
    model.configuration.pending = 0;
    model.frames[f].keep_all = 0;
  endfunction

  // A write that lands as an earlier apply returns. SEED starts an apply that
  // waits for boundary B1, and WINDOW is still pending when that apply returns,
  // so a second copy is taken then. CTRL = 1 is written with its address phase
  // at hclk edge k from B1 (edge 0 is the first after B1). Whichever copy takes
  // it, the frame that begins where it is applied must be sent whole, and
  // apply_pending must fall about ten hclk cycles after that same boundary.
  task automatic apply_sweep();
    logic [31:0] ignored;
    int status;
    int n;
    int target;
    string what;
    realtime b1;
    realtime b2;
    realtime b3;
    bit second_copy;
    n = frame + 2;
    for (int k = -2; k <= 20; k++) begin
      plan_sparse_hits(n + 2);

      // Apply 1 for B1, and a change that waits for its return
      wait_point(n - 1, 600);
      config_write(ADDR_CTRL, 32'h0);
      config_write(ADDR_SEED, 32'(300 + k));
      wait_point(n - 1, 800);
      config_write(ADDR_WINDOW, window_value(10 + k + 2, 12));

      // CTRL at hclk edge k from B1
      wait_point(n - 1, 1008);
      b1 = boundary_time(n);
      b2 = boundary_time(n + 1);
      b3 = boundary_time(n + 2);
      target = int'(hclk_edges) + int'($ceil((b1 - hclk_rise_time) / hclk_period_ns)) + k;
      while (hclk_edges < target - 1)
        @(negedge hclk);
      if (hclk_edges != target - 1 || ahb.busy)
        fail($sformatf("CTRL write missed hclk edge %0d from B1", k));
      ahb.transfer(ADDR_CTRL, 1, 32'h1, 3'd2, 1, ignored, status);
      if (status != STATUS_OKAY)
        fail($sformatf("CTRL write at hclk edge %0d from B1 ended with status %0d", k, status));
      model.configuration.write(ADDR_CTRL, 32'h1, running, frame);

      // Which copy took it, as apply_pending shows after B2
      pending_time.delete();
      pending_value.delete();
      sample_pending(b2 + APPLY_RETURN_HCLK * hclk_period_ns);
      second_copy = pending_value.size() > 0 && pending_value[$] == 0;
      what = $sformatf("CTRL at hclk edge %0d from B1 (frame %0d), with the copy for B%0d", k, n,
                       second_copy ? 2 : 3);
      if (second_copy) begin
        model_applied(n + 1);
        sample_pending(b2 + 590 * period_ns);
        check_apply_return(what, b2);
        expect_whole(what, n + 1, 1);
        n += 2;
      end else begin
        model_applied_next(n + 1);
        sample_pending(b3 + 590 * period_ns);
        check_apply_return(what, b3);
        expect_whole(what, n + 1, 0);
        expect_whole(what, n + 2, 1);
        n += 3;
      end
    end

    finish_run(hits_planned_upto);
    check_whole_frames();
  endtask

  // A seed at phi 9 takes the lower edge of its module window from PHI_MAP[8].
  // Its low module 262 has bit 2 set, and 258 to 261 fall outside by that bit alone.
  function automatic void plan_phi_edge_frame(int f);
    int offsets[$];
    int modules[$];
    traffic.add_tower(f, 300, make_tower(6, 9, 900, 300));
    offsets = '{285, 300};
    modules = '{257, 258, 261, 262, 263, 351, 352};
    plan_probes(f, 320, offsets, modules);
  endfunction

  // Count the stored hits of frame g that the configuration in force in
  // frame g + 1 keeps differently when one bit of phi_low[bin] is flipped
  function automatic void check_phi_low_bit(int g, int bin, int position);
    rtag_frame target;
    rtag_region region;
    rtag_region regions[$];
    rtag_region flipped_regions[$];
    config_t active;
    config_t flipped;
    int differ;
    bit covered;
    bit covered_flipped;
    if (!model.frames.exists(g) || !model.configuration.frame_config.exists(g + 1)) begin
      fail($sformatf("frame %0d or the configuration of frame %0d is missing from the model", g, g + 1));
      return;
    end
    target = model.frames[g];
    active = model.configuration.frame_config[g + 1];
    flipped = active;
    flipped.phi_low[bin][position] = ~active.phi_low[bin][position];
    for (int address = 0; address < TOWERS; address++) begin
      if (!target.map.is_seed(address, int'(active.seed_threshold)))
        continue;
      region = make_region(g, address, target.map, active);
      if (region != null)
        regions.push_back(region);
      region = make_region(g, address, target.map, flipped);
      if (region != null)
        flipped_regions.push_back(region);
    end
    differ = 0;
    foreach (target.hits[i]) begin
      covered = 0;
      covered_flipped = 0;
      foreach (regions[r])
        covered |= regions[r].covers(g, target.hits[i]);
      foreach (flipped_regions[r])
        covered_flipped |= flipped_regions[r].covers(g, target.hits[i]);
      if (covered != covered_flipped)
        differ++;
    end
    note($sformatf("frame %0d: phi_low[%0d] is %0d, %0d of %0d hits kept differently with bit %0d flipped",
                   g, bin, active.phi_low[bin], differ, target.hits.size(), position));
    if (differ == 0)
      fail($sformatf("frame %0d does not depend on bit %0d of phi_low[%0d]", g, position, bin));
  endfunction

  // Tower A is a seed under the new threshold only. Towers B and C are seeds
  // under both, and the change gains and loses hits at the edges of their windows.
  function automatic void plan_config_frame(int f);
    int offsets[$];
    int modules[$];
    traffic.add_tower(f, 300, make_tower(4, 6, 250, 300));
    traffic.add_tower(f, 500, make_tower(10, 10, 900, 500));
    traffic.add_tower(f, 700, make_tower(13, 12, 900, 700));
    offsets = '{269, 270, 280, 297, 298, 300, 303, 304, 320, 340, 341};
    modules = '{150, 160, 200, 255, 256};
    plan_probes(f, 345, offsets, modules);
    foreach (offsets[i])
      offsets[i] += 200;
    modules = '{287, 288, 340, 383, 384, 400, 401};
    plan_probes(f, 545, offsets, modules);
    foreach (offsets[i])
      offsets[i] += 200;
    modules = '{351, 352, 369, 370, 420, 447, 448};
    plan_probes(f, 745, offsets, modules);
  endfunction

  // CLUSTERS after the scan of frame g, in total and as the step from the
  // previous read, against the seeds of the model's scans
  longint clusters_read = -1;
  int     clusters_frame = -1;

  task automatic check_clusters(int g);
    logic [31:0] value;
    int status;
    longint unsigned expected;
    longint step;
    expected = 0;
    step = 0;
    foreach (model.frames[n]) begin
      if (n <= g && model.frames[n].scanned)
        expected += model.frames[n].seeds;
      if (n <= g && n > clusters_frame && model.frames[n].scanned)
        step += model.frames[n].seeds;
    end
    read_counter(EV_CLUSTERS, value, status);
    if (status != STATUS_OKAY || value != 32'(expected))
      fail($sformatf("CLUSTERS is %0d (status %0d) after the scan of frame %0d, expected %0d", value, status, g,
                     expected));
    else
      note($sformatf("CLUSTERS is %0d after the scan of frame %0d", value, g));
    if (clusters_read >= 0 && status == STATUS_OKAY && longint'(value) - clusters_read != step)
      fail($sformatf("the scans of frames %0d to %0d added %0d to CLUSTERS, expected %0d seeds", clusters_frame + 1,
                     g, longint'(value) - clusters_read, step));
    clusters_read = status == STATUS_OKAY ? longint'(value) : -1;
    clusters_frame = g;
  endtask

  // Count the stored hits of frame g that the configurations of frames 11
  // and 12 treat differently. With none, the run could not tell them apart.
  function automatic void check_config_contrast(int g);
    rtag_frame target;
    rtag_region region;
    rtag_region old_regions[$];
    rtag_region new_regions[$];
    config_t old_config;
    config_t new_config;
    int seeds_before;
    int seeds_after;
    int differ;
    bit covered_before;
    bit covered_after;
    if (!model.frames.exists(g) || !model.configuration.frame_config.exists(11)
        || !model.configuration.frame_config.exists(12)) begin
      fail($sformatf("frame %0d or the configurations of frames 11 and 12 are missing from the model", g));
      return;
    end
    target = model.frames[g];
    old_config = model.configuration.frame_config[11];
    new_config = model.configuration.frame_config[12];
    seeds_before = 0;
    seeds_after = 0;
    for (int address = 0; address < TOWERS; address++) begin
      if (target.map.is_seed(address, int'(old_config.seed_threshold))) begin
        seeds_before++;
        region = make_region(g, address, target.map, old_config);
        if (region != null)
          old_regions.push_back(region);
      end
      if (target.map.is_seed(address, int'(new_config.seed_threshold))) begin
        seeds_after++;
        region = make_region(g, address, target.map, new_config);
        if (region != null)
          new_regions.push_back(region);
      end
    end
    differ = 0;
    foreach (target.hits[i]) begin
      covered_before = 0;
      covered_after = 0;
      foreach (old_regions[r])
        covered_before |= old_regions[r].covers(g, target.hits[i]);
      foreach (new_regions[r])
        covered_after |= new_regions[r].covers(g, target.hits[i]);
      if (covered_before != covered_after)
        differ++;
    end
    note($sformatf("frame %0d: %0d seeds under the old configuration, %0d under the new, %0d of %0d hits kept by only one",
                   g, seeds_before, seeds_after, differ, target.hits.size()));
    if (seeds_before == seeds_after || differ == 0)
      fail($sformatf("frame %0d does not tell the old configuration from the new", g));
  endfunction

  // =====================================================================
  // reset_readout
  task automatic test_reset_readout();
    rtag_random_traffic generator;
    logic [31:0] value;
    int status;
    int offsets[$];
    int modules[$];
    generator = new();
    traffic = generator;
    board.latency_limit = LATENCY_LIMIT;
    exact_clock_checks = 1;
    power_on_begin();
    config_write(ADDR_CTRL, 32'h1);
    power_on_end();

    // rst_n alone in mid-traffic, hits offered in every cycle through the release
    wait_point(1, 400);
    generator.last_frame = -1;
    traffic.offer_always = 1;
    fork
      begin
        @(negedge clk_bx);
        rst_n = 1'b0;
        repeat (RST_N_CYCLES) @(negedge clk_bx);
        rst_n = 1'b1;
        first_hit_seen = 0;
      end
      begin
        #70;
        read_counter(EV_HITS_IN, value, status);
        if (status != STATUS_ERROR)
          fail($sformatf("counter read during rst_n: status %0d, expected ERROR", status));
      end
    join

    // An access in the first hclk cycle after the release
    ahb.transfer(counter_address(EV_HITS_IN), 0, 32'h0, 3'd2, 0, value, status);
    if (!(status == STATUS_ERROR || (status == STATUS_OKAY && value == 0)))
      fail($sformatf("counter read right after rst_n: status %0d value %0d", status, value));
    config_check(ADDR_CTRL);
    check_status(0, -1);
    wait_running(4 * CROSSINGS);
    if (!first_hit_seen || hit_offset(first_hit) != 2)
      fail($sformatf("first hit after the release is %h, expected the one offered in crossing 2", first_hit));
    wait_point(0, 10);
    traffic.offer_always = 0;
    generator.last_frame = 2;

    // Frame 0 output must start with that hit
    wait_point(2, 900);
    if (!board.first_out_valid || board.first_out !== first_hit)
      fail($sformatf("first hit out after the release is %h, expected %h", board.first_out, first_hit));
    else
      note("first hit after the release came out first");

    // rst_n in mid-frame with a large tower pending, then a seed beside it in frame 0
    traffic.add_tower(3, 300, make_tower(5, 5, 4000, 300));
    traffic.add_tower(3, 498, make_tower(5, 5, 4000, 498));
    wait_point(3, 500);
    fork
      pulse_rst_n(RST_N_CYCLES);
      begin
        repeat (3) @(negedge hclk);
        config_write(ADDR_CTRL, 32'h0);
      end
    join
    config_check(ADDR_CTRL);
    wait_running(4 * CROSSINGS);
    traffic.add_tower(0, 300, make_tower(5, 6, 500, 300));
    offsets = '{290, 300, 310, 330};
    modules.delete();
    modules_around(6, modules);
    plan_probes(0, 340, offsets, modules);
    generator.last_frame = 1;
    wait_point(2, 0);
    finish_run(2);
  endtask

  // =====================================================================
  // reset_host
  task automatic test_reset_host();
    rtag_random_traffic generator;
    logic [31:0] value;
    int status;
    int read_status;
    generator = new();
    generator.last_frame = 1 << 20;
    traffic = generator;
    board.latency_limit = LATENCY_LIMIT;
    power_on_begin();
    config_write(ADDR_CTRL, 32'h1);
    config_write(ADDR_WINDOW, window_value(40, 40));
    power_on_end();

    // hresetn alone in mid-traffic; address phases at edges 1 and 3 after it are taken
    wait_point(1, 300);
    @(negedge hclk);
    hold_hresetn(HRESETN_CYCLES);
    ahb.transfer(ADDR_SEED, 1, 32'h123, 3'd2, 1, value, status);
    if (status != STATUS_OKAY)
      fail($sformatf("write at the first edge after hresetn: status %0d, expected OKAY", status));
    model.configuration.write(ADDR_SEED, 32'h123, running, frame);
    config_check(ADDR_SEED);
    @(negedge hclk);
    hold_hresetn(HRESETN_CYCLES);
    repeat (2) @(negedge hclk);
    ahb.transfer(ADDR_SEED, 1, 32'h101, 3'd2, 1, value, status);
    if (status != STATUS_OKAY)
      fail($sformatf("write at the third edge after hresetn: status %0d", status));
    model.configuration.write(ADDR_SEED, 32'h101, running, frame);
    config_check_all();
    check_status(1, 1);
    note("hresetn done, defaults follow at the next frame");

    // hresetn in each cycle of a counter read
    wait_point(2, 100);
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          read_counter(EV_HITS_IN, value, read_status);
        end
        begin
          repeat (k + 1) @(negedge hclk);
          hold_hresetn(HRESETN_CYCLES);
        end
      join
      ahb.transfer(ADDR_CTRL, 0, 32'h0, 3'd2, 1, value, status);
      if (status != STATUS_OKAY || value != 0)
        fail($sformatf("read in the first cycle after hresetn (trial %0d): status %0d value %h", k, status, value));
      read_counter(EV_HITS_IN, value, status);
      if (status != STATUS_OKAY || value > hits_accepted)
        fail($sformatf("counter read after hresetn (trial %0d): status %0d value %0d", k, status, value));
    end
    config_check_all();

    // hresetn in each cycle of an apply at a frame boundary; the copied values equal those in force
    for (int k = 0; k < 6; k++) begin
      wait_point(3 + k, 850);
      config_write(ADDR_CTRL, 32'h0);
      wait_point(3 + k, 1016);
      repeat (3 + k) @(negedge hclk);
      hold_hresetn(HRESETN_CYCLES);
      ahb.transfer(ADDR_STATUS, 0, 32'h0, 3'd2, 1, value, status);
      if (status != STATUS_OKAY)
        fail($sformatf("STATUS in the first cycle after hresetn (apply trial %0d): status %0d", k, status));
      config_check_all();
    end

    // The next change still reaches the readout at a boundary
    wait_point(9, 300);
    config_write(ADDR_CTRL, 32'h1);
    generator.last_frame = 11;
    wait_point(12, 0);
    finish_run(12);
  endtask

  // =====================================================================
  // reset_both
  task automatic both_resets(int rst_delay, int rst_length, int host_delay, int host_length);
    fork
      begin
        repeat (rst_delay) @(negedge clk_bx);
        rst_n = 1'b0;
        repeat (rst_length) @(negedge clk_bx);
        rst_n = 1'b1;
      end
      begin
        #(host_delay * 1.0);
        hresetn = 1'b0;
        #(host_length * 1.0);
        hresetn = 1'b1;
      end
    join
    model.configuration.host_reset(0, 0);
  endtask

  task automatic test_reset_both();
    rtag_random_traffic generator;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] value;
    int status;
    int read_status;
    longint read_start;
    longint read_cycles;
    longint host_release;
    int okay_reads;
    okay_reads = 0;
    generator = new();
    generator.last_frame = 1 << 20;
    traffic = generator;
    board.latency_limit = LATENCY_LIMIT;
    exact_clock_checks = 1;
    power_on_begin();
    random_config_writes(addresses, values);
    foreach (addresses[i])
      config_write(addresses[i], values[i]);
    power_on_end();

    // Both together from a random point of frame 1
    wait_point(1, random_range(100, 800));
    @(negedge clk_bx);
    both_resets(0, RST_N_CYCLES + 1, 0, 175);
    generator.planned_frame = -1;
    config_check_all();
    wait_running(4 * CROSSINGS);

    // Staggered: rst_n first and released first
    wait_point(0, random_range(100, 800));
    @(negedge clk_bx);
    both_resets(0, RST_N_CYCLES, 50, 170);
    generator.planned_frame = -1;
    wait_running(4 * CROSSINGS);

    // Staggered: hresetn first and released first
    wait_point(0, random_range(100, 800));
    @(negedge clk_bx);
    both_resets(3, RST_N_CYCLES, 0, 165);
    generator.planned_frame = -1;
    config_check_all();
    wait_running(4 * CROSSINGS);

    // rst_n in each cycle of a counter snapshot
    wait_point(0, 100);
    read_start = cycle;
    read_counter(EV_HITS_IN, value, status);
    read_cycles = cycle - read_start + 4;
    note($sformatf("a counter read takes %0d clk_bx cycles", read_cycles - 4));
    for (int k = 0; k <= read_cycles; k++) begin
      fork
        begin
          read_counter(EV_HITS_IN, value, read_status);
        end
        begin
          repeat (k) @(negedge clk_bx);
          rst_n = 1'b0;
          repeat (RST_N_CYCLES) @(negedge clk_bx);
          rst_n = 1'b1;
        end
      join
      if (!(read_status == STATUS_ERROR || read_status == STATUS_OKAY))
        fail($sformatf("counter read with rst_n after %0d cycles: status %0d", k, read_status));
      if (read_status == STATUS_OKAY) begin
        okay_reads++;
        if (value > (k == 0 ? hits_accepted : 0))
          fail($sformatf("counter read with rst_n after %0d cycles returned %0d", k, value));
      end
      wait_cycles(20);
    end
    note($sformatf("rst_n during a counter read: %0d of %0d reads ended OKAY, the rest ERROR", okay_reads,
                   read_cycles + 1));
    wait_cycles(60);
    read_counter(EV_HITS_IN, value, status);
    if (status != STATUS_OKAY || value != 0)
      fail($sformatf("counter read after the snapshot trials: status %0d value %0d", status, value));

    // rst_n in each cycle of the configuration fetch after a release
    config_write(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 40; k++) begin
      pulse_rst_n(RST_N_CYCLES);
      repeat (k) @(negedge clk_bx);
    end
    pulse_rst_n(RST_N_CYCLES);
    generator.planned_frame = -1;
    wait_running(4 * CROSSINGS);

    // rst_n around an apply at a running frame boundary
    for (int k = 0; k < 3; k++) begin
      wait_point(0, 850);
      config_write(ADDR_CTRL, 32'h1);
      wait_point(1, 3 * k);
      pulse_rst_n(RST_N_CYCLES);
      generator.planned_frame = -1;
      wait_running(4 * CROSSINGS);
      check_status(1, -1);
    end

    // Hold hresetn across an rst_n release, so that frame 0 waits for the configuration
    wait_point(0, 300);
    @(negedge clk_bx);
    rst_n = 1'b0;
    repeat (4) @(negedge clk_bx);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (RST_N_CYCLES) @(negedge clk_bx);
    rst_n = 1'b1;
    for (int k = 0; k < 3 * CROSSINGS && !running; k++)
      @(negedge clk_bx);
    if (running)
      fail("frame 0 began while hresetn was held, before any configuration was applied");
    else
      note("no frame 0 during three bx_sync periods with hresetn held");
    @(negedge hclk);
    hresetn = 1'b1;
    host_release = cycle;
    model.configuration.host_reset(0, 0);
    generator.planned_frame = -1;
    wait_running(4 * CROSSINGS);
    note($sformatf("frame 0 began %0d cycles after the hresetn release", frame0_cycle - host_release));

    generator.last_frame = 2;
    wait_point(3, 0);
    finish_run(3);
  endtask

  // =====================================================================
  // ahb_reset
  function automatic bit in_first_cycle(string what);
    if (hclk_edges == release_edge)
      return 1;
    fail($sformatf("%s started %0d hclk edges after the hresetn release, not in the first cycle", what,
                   hclk_edges - release_edge));
    return 0;
  endfunction

  // Read with its address phase at the first rising hclk edge after the release
  task automatic first_cycle_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    int status;
    if (!in_first_cycle("read"))
      return;
    ahb_read(address, value, status);
    if (status != STATUS_OKAY || value !== expected || ahb.last_wait_cycles != 1)
      fail($sformatf("read of %h in the first hclk cycle after hresetn: %h, status %0d, %0d wait states; expected %h, OKAY, 1 wait state",
                     address, value, status, ahb.last_wait_cycles, expected));
    else
      note($sformatf("read of %h in the first hclk cycle after hresetn returned %h", address, value));
  endtask

  // Write at the first rising hclk edge after the release, read back either in
  // its data phase or as a transfer of its own
  task automatic first_cycle_write(logic [11:0] address, logic [31:0] data, bit pipelined);
    logic [31:0] value;
    int write_status;
    int read_status;
    int write_waits;
    int read_waits;
    string how;
    if (!in_first_cycle("write"))
      return;
    how = "as a transfer of its own";
    if (pipelined) begin
      ahb.write_then_read(address, data, address, value, read_status, write_waits, read_waits);
      write_status = read_status;
      how = "in its data phase";
    end else begin
      ahb_write(address, data, write_status);
      write_waits = ahb.last_wait_cycles;
      ahb_read(address, value, read_status);
      read_waits = ahb.last_wait_cycles;
    end
    model.configuration.write(address, data, running, frame);
    if (write_status != STATUS_OKAY || write_waits != 1)
      fail($sformatf("write of %h to %h in the first hclk cycle after hresetn: status %0d, %0d wait states",
                     data, address, write_status, write_waits));
    if (read_status != STATUS_OKAY || read_waits != 1 || value !== model.configuration.read(address))
      fail($sformatf("write of %h to %h in the first hclk cycle after hresetn reads back %h (status %0d, %0d wait states), expected %h",
                     data, address, value, read_status, read_waits, model.configuration.read(address)));
    else
      note($sformatf("write of %h to %h in the first hclk cycle after hresetn read back %s", data, address, how));
  endtask

  // Transfers end 1 ns after a falling hclk edge, so each delay below puts the
  // assertion at another point of the cycle and never on an edge
  task automatic first_cycle_trials();
    #3.3;
    pulse_hresetn();
    first_cycle_read(ADDR_PHI_MAP + 12'(4 * 15), model.configuration.read(ADDR_PHI_MAP + 12'(4 * 15)));
    #7.9;
    pulse_hresetn();
    first_cycle_write(ADDR_WINDOW, window_value(5, 300), 1);
    #15.1;
    pulse_hresetn();
    first_cycle_write(ADDR_PHI_MAP + 12'(4 * 9), phi_value(7, 400, 0), 0);
    config_check_all();
    #3.3;
    pulse_hresetn();
    first_cycle_read(ADDR_STATUS, 32'h0000_0002);
    config_check_all();
  endtask

  // Counter read at the first rising hclk edge after the release, during traffic
  task automatic first_cycle_counter_read();
    longint unsigned hits_before;
    logic [31:0] value;
    int status;
    if (!in_first_cycle("counter read"))
      return;
    hits_before = model.hits_stored();
    read_counter(EV_HITS_IN, value, status);
    if (status != STATUS_OKAY || value + 8 < hits_before || value > model.hits_stored())
      fail($sformatf("HITS_IN read in the first hclk cycle after hresetn: %0d (status %0d), expected %0d to %0d",
                     value, status, hits_before, model.hits_stored()));
    else
      note($sformatf("HITS_IN read in the first hclk cycle after hresetn returned %0d", value));
  endtask

  // Start a transfer and assert hresetn in the given cycle of its data phase
  task automatic hresetn_in_transfer(logic [11:0] address, bit write, int data_cycle, output int status);
    logic [31:0] value;
    fork
      ahb.transfer(address, write, 32'h0000_0FFF, 3'd2, 0, value, status);
      begin
        do begin
          @(negedge hclk);
          #2;
        end while (!(hsel === 1'b1 && htrans[1] === 1'b1));
        repeat (data_cycle) @(negedge hclk);
        #3.3;
        if (hreadyout !== 1'b0)
          fail($sformatf("transfer to %h was not in a wait state when hresetn was asserted", address));
        pulse_hresetn();
      end
    join
    if (status != STATUS_ABORTED)
      fail($sformatf("transfer to %h across hresetn ended with status %0d, expected it abandoned", address, status));
  endtask

  task automatic test_ahb_reset();
    rtag_random_traffic generator;
    int status;
    generator = new();
    generator.first_frame = 1;
    generator.last_frame = 6;
    traffic = generator;
    board.latency_limit = LATENCY_LIMIT;
    power_on_begin();

    // Readout held in rst_n
    note("hresetn pulses with the readout in reset");
    first_cycle_trials();
    power_on_end();

    // Readout running without traffic
    wait_point(0, 50);
    note("hresetn pulses with the readout running idle");
    first_cycle_trials();

    // Configuration in force from frame 2, away from the defaults
    config_write(ADDR_SEED, 32'd500);
    config_write(ADDR_WINDOW, window_value(48, 40));

    // hresetn in traffic, ahead of the scan of frame 2
    wait_point(3, 4);
    note("hresetn in a wait state of a counter read, hits and towers flowing");
    hresetn_in_transfer(counter_address(EV_HITS_IN), 0, 3, status);
    first_cycle_read(ADDR_SEED, 32'h0000_0100);
    config_check_all();
    check_status(1, 1);
    check_live_counters();

    note("hresetn in a wait state of a configuration read");
    hresetn_in_transfer(ADDR_PHI_MAP + 12'(4 * 3), 0, 1, status);
    first_cycle_counter_read();

    // The write meets hresetn in its wait state and is lost with the register
    // values. The write at the first edge then sets keep_all, and the copy that
    // follows the reset holds it, so frame 4 runs on the defaults with keep_all.
    note("hresetn in a wait state of a configuration write");
    hresetn_in_transfer(ADDR_SEED, 1, 1, status);
    first_cycle_write(ADDR_CTRL, 32'h1, 1);
    join_reset_copy();
    config_check_all();
    check_status(1, 1);
    check_live_counters();
    note("expecting frame 3 on its own configuration and frame 4 on the defaults with keep_all");

    // The apply of keep_all has returned
    wait_point(4, 300);
    check_status(1, 0);

    // CTRL written at edges 1 to 4 after hresetn
    wait_point(7, 300);
    config_write(ADDR_CTRL, 32'h0);
    host_reset_applies(8);
    finish_run(hits_planned_upto);
    check_keep_all_contrast(4);
    check_whole_frames();
  endtask

  // The write goes with the copy that follows the reset
  function automatic void join_reset_copy();
    model.configuration.in_flight_value = model.configuration.registers;
    model.configuration.pending = 0;
  endfunction

  // Write with its address phase at the given hclk edge after the hresetn release
  task automatic write_at_edge(int edge_number, logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int status;
    do
      @(negedge hclk);
    while (hclk_edges < release_edge + edge_number - 1);
    if (hclk_edges != release_edge + edge_number - 1 || ahb.busy)
      fail($sformatf("write to %h missed hclk edge %0d after the hresetn release", address, edge_number));
    ahb.transfer(address, 1, data, 3'd2, 1, ignored, status);
    if (status != STATUS_OKAY || ahb.last_wait_cycles != 1)
      fail($sformatf("write to %h at hclk edge %0d after hresetn: status %0d, %0d wait states", address,
                     edge_number, status, ahb.last_wait_cycles));
    model.configuration.write(address, data, running, frame);
  endtask

  // hresetn in crossing 300 of a frame, then CTRL = 1 at hclk edge e after the
  // release. Writes at edges 1 and 2 go with the copy that follows the reset
  // and keep the next frame whole. Later writes go with the copy after that,
  // one frame later.
  task automatic host_reset_applies(int first_frame);
    int n;
    int whole;
    string what;
    realtime boundary;
    n = first_frame;
    for (int e = 1; e <= 4; e++) begin
      plan_sparse_hits(n + 2);
      wait_point(n, 300);
      whole = e <= 2 ? n + 1 : n + 2;
      boundary = boundary_time(whole);
      what = $sformatf("CTRL at hclk edge %0d after hresetn in frame %0d", e, n);
      note(what);
      pulse_hresetn();
      write_at_edge(e, ADDR_CTRL, 32'h1);
      if (e <= 2)
        join_reset_copy();

      // apply_pending falls only after the boundary that applies the write
      pending_time.delete();
      pending_value.delete();
      sample_pending(boundary + 300 * period_ns);
      check_apply_return(what, boundary);
      expect_whole(what, n + 1, e <= 2);
      if (e > 2)
        expect_whole(what, n + 2, 1);

      // Back to CTRL 0 before the next case
      config_write(ADDR_CTRL, 32'h0);
      wait_point(whole + 1, 100);
      check_status(1, 0);
      n = whole + 1;
    end
  endtask

  // Frame d holds hits that no region covers, so keep_all decides what it sends
  function automatic void check_keep_all_contrast(int d);
    rtag_frame target;
    rtag_frame scan;
    int uncovered;
    bit covered;
    uncovered = 0;
    if (model.frames.exists(d)) begin
      target = model.frames[d];
      foreach (target.hits[i]) begin
        covered = 0;
        for (int g = d - 1; g <= d + 1; g++) begin
          if (!model.frames.exists(g))
            continue;
          scan = model.frames[g];
          foreach (scan.regions[r])
            covered |= scan.regions[r].covers(d, target.hits[i]);
        end
        if (!covered)
          uncovered++;
      end
    end
    note($sformatf("frame %0d: %0d stored hits that only keep_all sends", d, uncovered));
    if (uncovered == 0)
      fail($sformatf("frame %0d does not show whether keep_all was in force", d));
  endfunction

  // =====================================================================
  initial begin : main
    real watchdog_ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new(40);
    board = new(model);
    traffic = new();
    #1;
    $display("[%s] seed %0d, clk_bx period %0.3f ns", test_name, seed, period_ns);

    // Watchdog, longer for the second power-on of backpressure and the apply sweep of config
    if (test_name == "config")
      max_frames = 100;
    watchdog_ns = real'(max_frames + 6) * CROSSINGS * period_ns;
    if (test_name == "backpressure")
      watchdog_ns = 2.0 * watchdog_ns;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "towers": test_towers();
      "late": test_late();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "table_full": test_table_full();
      "config": test_config();
      "reset_readout": test_reset_readout();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      "ahb_reset": test_ahb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
