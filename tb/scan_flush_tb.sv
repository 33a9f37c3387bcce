// Scan shift flush

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 16384;
  localparam int WINDOW = 128;
  localparam real PERIOD = 40.0;

  // Block ports
  logic         clk_bx = 1'b0;
  logic         rst_n = 1'b1;
  logic         bx_sync = 1'b0;
  logic         hit_valid = 1'b0;
  logic [31:0]  hit_data = '0;
  wire          hit_ready;
  logic         calo_valid = 1'b0;
  logic [31:0]  calo_data = '0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          out_clk;
  wire          out_valid;
  wire  [127:0] out_data;
  wire  [3:0]   out_mask;
  wire          out_last;
  logic         out_ready = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  ludvika_rtag dut (.*);

  int length [CHAINS];
  int lockups = -1;
  int longest = 0;
  int cycles;

  // Bits in and out, by chain and cycle
  bit   history [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];

  // Chain lengths from the flow's scan report
  task automatic read_report(input string path);
    int file;
    int chain;
    int count;
    string line;
    string word;

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: cannot read the scan report %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if ($sscanf(line, "chain %d %d flops", chain, count) == 2) begin
        if (chain < 0 || chain >= CHAINS || length[chain] != 0 || count <= 0) begin
          $fatal(1, "scan flush: bad chain line in %s: %s", path, line);
        end
        length[chain] = count;
      end else if ($sscanf(line, "lockup latches %d", count) == 1) begin
        lockups = count;
      end else if ($sscanf(line, "tree %s %d flops", word, count) == 2) begin
      end else if ($sscanf(line, "%s", word) == 1) begin
        $fatal(1, "scan flush: cannot parse a line of %s: %s", path, line);
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $fatal(1, "scan flush: %s gives no length for chain %0d", path, c);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    if (lockups < 0) begin
      $fatal(1, "scan flush: %s gives no lockup latch count", path);
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Find the input and delay that a failing output follows
  // Only the last WINDOW cycles are compared, so that a chain broken early
  // in the run is still traced from what it shifts at the end.
  task automatic trace_output(input int c);
    int k;
    bit found;

    found = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
        for (k = cycles - WINDOW; k < cycles; k++) begin
          if (observed[c][k] !== history[source][k - delay]) begin
            break;
          end
        end
        if (k == cycles) begin
          $display("  scan_out[%0d] follows scan_in[%0d] delayed by %0d cycles", c, source, delay);
          found = 1;
        end
      end
    end
    if (!found) begin
      $display("  scan_out[%0d] follows no scan_in at any delay up to %0d cycles", c, cycles - WINDOW);
    end
  endtask

  initial begin
    string report;
    int seed;
    logic [31:0] state [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int ones [CHAINS];
    int first_bad [CHAINS];
    int failed;

    if (!$value$plusargs("scan_report=%s", report)) begin
      $fatal(1, "scan flush: no +scan_report given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_report(report);

    // Shift twice the longest chain and a window more, so that every chain
    // passes more checked bits than it holds
    cycles = 2 * longest + WINDOW;
    if (cycles > DEPTH) begin
      $fatal(1, "scan flush: %0d cycles exceed the history of %0d", cycles, DEPTH);
    end
    $display("scan flush: %0d chains, %0d lockup latches, longest %0d flops, %0d shift cycles, seed %0d",
             CHAINS, lockups, longest, cycles, seed);

    // Seed one generator a chain
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 * (c + 1) ^ seed;
      if (state[c] == 0) begin
        state[c] = 32'h1;
      end
      for (int step = 0; step < 32; step++) begin
        state[c] = xorshift(state[c]);
      end
      mismatches[c] = 0;
      unknowns[c] = 0;
      ones[c] = 0;
      first_bad[c] = -1;
    end

    // Let the clock gate latches open with the clock low
    #(PERIOD);

    // Shift
    // Inputs are applied and outputs sampled a quarter period before each
    // rising edge, so that the bit sampled in cycle k left scan_in in cycle
    // k minus the chain length.
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
        if (k >= length[c]) begin
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end else if (scan_out[c] !== history[c][k - length[c]]) begin
            mismatches[c]++;
          end
          if (scan_out[c] === 1'b1) begin
            ones[c]++;
          end
          if (first_bad[c] < 0 && scan_out[c] !== history[c][k - length[c]]) begin
            first_bad[c] = k;
            $display("scan flush: chain %0d first error in cycle %0d at pattern bit %0d, expected %b, got %b",
                     c, k, k - length[c], history[c][k - length[c]], scan_out[c]);
          end
        end
        state[c] = xorshift(state[c]);
        history[c][k] = state[c][31];
        scan_in[c] = state[c][31];
      end

      #(PERIOD / 4);
      clk_bx = 1'b1;
      #(PERIOD / 2);
      clk_bx = 1'b0;
      #(PERIOD / 4);

      if ((k + 1) % 500 == 0) begin
        $display("scan flush: %0d of %0d cycles", k + 1, cycles);
      end
    end

    // Results by chain
    failed = 0;
    $display("scan flush: chain  length  checked  mismatches  unknown  result");
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan flush: %5d  %6d  %7d  %10d  %7d  %s", c, length[c], cycles - length[c],
               mismatches[c], unknowns[c], first_bad[c] < 0 ? "PASS" : "FAIL");
      if (first_bad[c] >= 0) begin
        failed++;
        $display("  %0d ones, %0d mismatches and %0d unknown values after the chain filled",
                 ones[c], mismatches[c], unknowns[c]);
        trace_output(c);
      end
    end

    if (failed) begin
      $display("scan flush: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan flush: chain errors");
    end
    $display("scan flush: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
