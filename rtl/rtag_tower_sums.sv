// Tower sum maps

module rtag_tower_sums
  import ludvika_pkg::*;
(
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        test_mode,
  input  logic        tower_valid,
  input  logic        tower_map,
  input  logic [7:0]  tower_address,
  input  logic [11:0] tower_energy,
  input  logic [9:0]  tower_offset,
  input  logic        scan_req,
  input  logic        scan_map,
  output logic        maps_ready,
  output logic        scan_valid,
  output logic [13:0] scan_sum,
  output logic [9:0]  scan_crossing
);

  // Start-up clear and scan
  logic       clear_busy;
  logic [7:0] sweep_address;
  logic       scan_pending;
  logic       scan_side;
  logic       scan_blocked;
  logic       scan_start;
  logic       scan_busy;
  logic       scan_read;
  logic       scan_capture;

  // Deposit pipeline
  logic        read_valid;
  logic        read_map;
  logic [7:0]  read_address;
  logic [11:0] read_energy;
  logic [9:0]  read_offset;
  logic        read_skip;
  logic        update_valid;
  logic        update_map;
  logic [7:0]  update_address;
  logic [11:0] update_energy;
  logic [7:0]  read_peak;
  logic [7:0]  update_peak;
  logic [9:0]  update_offset;
  logic        update_from_write;
  logic        update_from_written;
  logic        write_valid;
  logic        write_map;
  map_word_t   written_word;
  logic        skip_read;
  logic        pipeline_busy;
  logic        pipeline_clock;

  // Macro ports
  logic [1:0]       port1_select_n;
  logic [7:0]       port1_address [2];
  map_word_t [1:0]  port1_data;
  logic [1:0]       port0_select_n;
  logic [7:0]       port0_address [2];
  map_word_t [1:0]  port0_data;
  logic [1:0]  port0_clear;
  logic [1:0]  port0_deposit;
  logic        port0_busy;
  logic        port0_clock;

  // Read-modify-write
  map_word_t   forward_word;
  map_word_t   stored_word;
  map_word_t   old_word;
  map_word_t   new_word;
  logic [14:0] raw_sum;
  logic        new_peak;

  assign clear_busy = !maps_ready;

  // Step the address of the start-up clear and of the scan
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      sweep_address <= '0;
      maps_ready <= 1'b0;
    end else begin
      if (clear_busy || scan_busy) begin
        sweep_address <= sweep_address + 1'b1;
      end
      if (clear_busy && sweep_address == 8'hFF) begin
        maps_ready <= 1'b1;
      end
    end
  end

  // Start the scan once no deposit for its map is in flight
  assign scan_blocked = (tower_valid && tower_map == scan_side)
                     || (read_valid && read_map == scan_side)
                     || (update_valid && update_map == scan_side);
  assign scan_start = scan_pending && !scan_blocked;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      scan_pending <= 1'b0;
      scan_side <= 1'b0;
      scan_busy <= 1'b0;
      scan_read <= 1'b0;
      scan_capture <= 1'b0;
      scan_valid <= 1'b0;
    end else begin
      if (scan_req) begin
        scan_pending <= 1'b1;
        scan_side <= scan_map;
      end else if (scan_start) begin
        scan_pending <= 1'b0;
      end
      if (scan_start) begin
        scan_busy <= 1'b1;
      end else if (sweep_address == 8'hFF) begin
        scan_busy <= 1'b0;
      end
      scan_read <= scan_busy;
      scan_capture <= scan_read;
      scan_valid <= scan_capture;
    end
  end

  // Capture scan words at the clk_mem edge after the read
  always_ff @(posedge clk_mem) begin
    if (scan_capture) begin
      scan_sum <= scan_side ? port1_data[1].sum : port1_data[0].sum;
      scan_crossing <= scan_side ? port1_data[1].peak_crossing : port1_data[0].peak_crossing;
    end
  end

  // Skip the read when the older sum of the same tower is written at the same edge, because
  // the macro must never read and write one address in one cycle. That sum is forwarded.
  assign skip_read = update_valid && update_map == tower_map && update_address == tower_address;

  // Issue scan and deposit reads on port 1
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      port1_select_n <= '1;
    end else begin
      for (int m = 0; m < 2; m++) begin
        port1_select_n[m] <= !((scan_busy && scan_side == 1'(m))
                              || (tower_valid && tower_map == 1'(m) && !skip_read));
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    for (int m = 0; m < 2; m++) begin
      port1_address[m] <= (scan_busy && scan_side == 1'(m)) ? sweep_address : tower_address;
    end
  end

  // Track deposits through read, update and write
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= tower_valid;
      update_valid <= read_valid;
      write_valid <= update_valid;
    end
  end

  assign pipeline_busy = tower_valid || read_valid || update_valid || write_valid;

  rtag_clock_gate u_pipeline_gate (
    .clk         (clk_mem),
    .enable      (pipeline_busy),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clock)
  );

  // Move deposit fields and forwarding selects
  always_ff @(posedge pipeline_clock) begin
    read_map <= tower_map;
    read_address <= tower_address;
    read_energy <= tower_energy;
    read_peak <= peak_code(tower_energy);
    read_offset <= tower_offset;
    read_skip <= skip_read;
    update_map <= read_map;
    update_address <= read_address;
    update_energy <= read_energy;
    update_peak <= read_peak;
    update_offset <= read_offset;
    update_from_write <= update_valid && update_map == read_map && update_address == read_address;
    update_from_written <= read_skip;
    write_map <= update_map;
    written_word <= port0_data[write_map];
  end

  // Take the newest copy of the tower word
  assign forward_word = update_from_write ? port0_data[write_map] : written_word;
  assign stored_word = update_map ? port1_data[1] : port1_data[0];
  assign old_word = (update_from_write || update_from_written) ? forward_word : stored_word;

  // Add the deposit with saturation and keep the largest deposit
  assign raw_sum = {1'b0, old_word.sum} + {3'b000, update_energy};
  assign new_peak = update_peak > old_word.peak || old_word.sum == '0;

  always_comb begin
    new_word.sum = raw_sum[14] ? '1 : raw_sum[13:0];
    new_word.peak = new_peak ? update_peak : old_word.peak;
    new_word.peak_crossing = new_peak ? update_offset : old_word.peak_crossing;
  end

  // Write sums and clears on port 0, the scan clear one address behind its read
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      port0_clear[m] = clear_busy || (scan_read && scan_side == 1'(m));
      port0_deposit[m] = update_valid && update_map == 1'(m);
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      port0_select_n <= '1;
    end else begin
      port0_select_n <= ~(port0_clear | port0_deposit);
    end
  end

  assign port0_busy = clear_busy || scan_read || update_valid;

  rtag_clock_gate u_port0_gate (
    .clk         (clk_mem),
    .enable      (port0_busy),
    .test_enable (test_mode),
    .gated_clk   (port0_clock)
  );

  always_ff @(posedge port0_clock) begin
    for (int m = 0; m < 2; m++) begin
      if (clear_busy) begin
        port0_address[m] <= sweep_address;
      end else if (port0_clear[m]) begin
        port0_address[m] <= port1_address[m];
      end else begin
        port0_address[m] <= update_address;
      end
      port0_data[m] <= port0_clear[m] ? '0 : new_word;
    end
  end

  // Map 0 holds even frames, map 1 odd frames
  rtag_sram_256x32 u_map0 (
    .clk0   (clk_mem),
    .csb0   (port0_select_n[0]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (port0_address[0]),
    .din0   (port0_data[0]),
    .dout0  (),
    .clk1   (clk_mem),
    .csb1   (port1_select_n[0]),
    .addr1  (port1_address[0]),
    .dout1  (port1_data[0])
  );

  rtag_sram_256x32 u_map1 (
    .clk0   (clk_mem),
    .csb0   (port0_select_n[1]),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (port0_address[1]),
    .din0   (port0_data[1]),
    .dout0  (),
    .clk1   (clk_mem),
    .csb1   (port1_select_n[1]),
    .addr1  (port1_address[1]),
    .dout1  (port1_data[1])
  );

  // Deposits never reach the map under scan
  no_deposit_in_scan : assert property (@(posedge clk_mem)
    !((scan_busy || scan_read) && tower_valid && tower_map == scan_side));

endmodule
