// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_BX_PERIOD = 10.152;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 7.3;
  localparam int RST_N_CYCLES = 16;
  localparam int HRESETN_CYCLES = 8;
  localparam int SYNC_CYCLE = 800;
  localparam int RUN_CYCLES = 5000;
  localparam int WAIT_LIMIT = 40;
  localparam int REPORT_LIMIT = 40;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] HITS_IN_ADDRESS = 12'h080;

  // Clocks
  logic clk_bx;
  logic hclk;

  initial begin
    clk_bx = 1'b0;
    forever #(CLK_BX_PERIOD / 2.0) clk_bx = ~clk_bx;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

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
  logic         hready;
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
    .hready     (hready),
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

  // Idle inputs in functional mode
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bx_sync = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    calo_valid = 1'b0;
    calo_data = '0;
    out_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    hready = 1'b1;
  end

  // Both resets at their minimum lengths
  realtime rst_n_release;
  realtime hresetn_release;

  initial begin
    rst_n = 1'b0;
    rst_n_release = RST_N_CYCLES * CLK_BX_PERIOD;
    #(rst_n_release);
    rst_n = 1'b1;
    $display("xcheck: %0.3f ns rst_n released after %0d clk_bx cycles", $realtime, RST_N_CYCLES);
  end

  initial begin
    hresetn = 1'b0;
    hresetn_release = HRESETN_CYCLES * HCLK_PERIOD;
    #(hresetn_release);
    hresetn = 1'b1;
    $display("xcheck: %0.3f ns hresetn released after %0d hclk cycles", $realtime, HRESETN_CYCLES);
  end

  // Count clk_bx edges
  int edges_from_assertion = 0;
  int cycles_after_release = 0;

  always @(posedge clk_bx) begin
    edges_from_assertion <= edges_from_assertion + 1;
    if (rst_n === 1'b1) begin
      cycles_after_release <= cycles_after_release + 1;
    end
  end

  // Check the control outputs at every edge of both clocks
  // out_data and hrdata are left out because they are data and carry no
  // meaning outside a word or a read data phase. scan_out is left out because
  // it has no function outside test and shows a data register in the netlist.
  localparam int PORTS = 7;
  string port_names [PORTS] = '{"hit_ready", "out_valid", "out_mask", "out_last",
                                "out_clk", "hreadyout", "hresp"};

  int unknown_bits = 0;
  int port_unknown_bits [PORTS];
  realtime port_first_unknown [PORTS];
  bit checking = 1'b1;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      port_unknown_bits[port] = 0;
      port_first_unknown[port] = 0;
    end
  end

  task automatic check_port(input int port, input logic [3:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_bits++;
        if (port_unknown_bits[port] == 0) begin
          port_first_unknown[port] = $realtime;
        end
        port_unknown_bits[port]++;
        if (unknown_bits <= REPORT_LIMIT) begin
          if (width > 1) begin
            $display("xcheck: %0.3f ns %s[%0d] is %b", $realtime, port_names[port], bit_index, value[bit_index]);
          end else begin
            $display("xcheck: %0.3f ns %s is %b", $realtime, port_names[port], value[bit_index]);
          end
        end
      end
    end
  endtask

  // Every port has a stated value from the assertion, except out_clk, which
  // is low only from the fourth clk_bx edge after it
  always @(clk_bx or hclk) begin
    if ($realtime > 0 && checking) begin
      check_port(0, {3'b000, hit_ready}, 1);
      check_port(1, {3'b000, out_valid}, 1);
      check_port(2, out_mask, 4);
      check_port(3, {3'b000, out_last}, 1);
      if (edges_from_assertion >= 4) begin
        check_port(4, {3'b000, out_clk}, 1);
      end
      check_port(5, {3'b000, hreadyout}, 1);
      check_port(6, {3'b000, hresp}, 1);
    end
  end

  // Watch start-up from the ports
  realtime frame_start_time = 0;
  realtime frame_end_time = 0;
  int words = 0;

  always @(negedge clk_bx) begin
    if (hit_ready === 1'b1 && frame_start_time == 0) begin
      frame_start_time = $realtime;
      $display("xcheck: %0.3f ns hit_ready first 1, frame 0 has begun", $realtime);
    end
  end

  always @(negedge out_clk) begin
    if (out_valid === 1'b1) begin
      words++;
      if (out_last === 1'b1 && frame_end_time == 0) begin
        frame_end_time = $realtime;
        $display("xcheck: %0.3f ns last word of frame 0, mask %b", $realtime, out_mask);
      end
    end
  end

  // One AHB-Lite read, driven at the falling edge of hclk
  int timeouts = 0;

  task automatic read_register(input logic [11:0] address);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (hreadyout !== 1'b1) begin
      timeouts++;
      $display("xcheck: %0.3f ns read of 0x%03h still waiting after %0d hclk cycles", $realtime, address, waits);
    end else begin
      $display("xcheck: %0.3f ns read of 0x%03h done, wait states %0d, hresp %b, hrdata 0x%08h",
               $realtime, address, waits, hresp, hrdata);
    end
    @(posedge hclk);
  endtask

  // Run start-up and frame 0
  initial begin
    $display("xcheck: clocks running, rst_n and hresetn asserted");

    // Read STATUS in the first address phase that the slave takes
    wait (hresetn === 1'b1);
    repeat (2) @(posedge hclk);
    read_register(STATUS_ADDRESS);

    // Read a counter once the readout may answer
    wait (rst_n === 1'b1);
    #(100.0);
    read_register(HITS_IN_ADDRESS);

    // Start frame 0 well after the readout is armed
    wait (cycles_after_release >= SYNC_CYCLE);
    @(negedge clk_bx);
    bx_sync = 1'b1;
    $display("xcheck: %0.3f ns bx_sync pulse", $realtime);
    @(negedge clk_bx);
    bx_sync = 1'b0;

    // Read again during frame 0
    while (frame_start_time == 0 && cycles_after_release < RUN_CYCLES) begin
      @(posedge clk_bx);
    end
    read_register(STATUS_ADDRESS);
    read_register(HITS_IN_ADDRESS);

    // Run on through the drain of frame 0
    while (cycles_after_release < RUN_CYCLES) begin
      @(posedge clk_bx);
      if (cycles_after_release % 1000 == 0) begin
        $display("xcheck: %0.3f ns %0d clk_bx cycles after release, %0d unknown bits so far",
                 $realtime, cycles_after_release, unknown_bits);
      end
    end
    read_register(STATUS_ADDRESS);
    checking = 1'b0;

    // Report
    if (frame_start_time == 0) begin
      $display("xcheck: frame 0 never began");
    end
    if (frame_end_time == 0) begin
      $display("xcheck: no last word of frame 0 within %0d cycles", RUN_CYCLES);
    end
    if (unknown_bits > REPORT_LIMIT) begin
      $display("xcheck: %0d more unknown bits not listed", unknown_bits - REPORT_LIMIT);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port_unknown_bits[port] > 0) begin
        $display("xcheck: %s unknown in %0d samples, first at %0.3f ns", port_names[port],
                 port_unknown_bits[port], port_first_unknown[port]);
      end
    end
    if (unknown_bits == 0 && timeouts == 0 && frame_start_time > 0 && frame_end_time > 0) begin
      $display("xcheck: PASS, no unknown control output bit in %0d clk_bx cycles after release, %0d words",
               cycles_after_release, words);
      $finish;
    end else begin
      $display("xcheck: FAIL, %0d unknown bits, %0d read time-outs", unknown_bits, timeouts);
      $fatal(1);
    end
  end

endmodule
