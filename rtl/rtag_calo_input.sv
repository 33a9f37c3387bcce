// Calorimeter tower input

module rtag_calo_input
  import ludvika_pkg::*;
(
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        test_mode,
  input  logic        mem_phase,
  input  logic        calo_valid,
  input  logic [31:0] calo_data,
  input  logic        streams_on,
  input  logic [9:0]  crossing,
  input  logic        frame_odd,
  input  logic        first_frame,
  output logic        tower_valid,
  output logic        tower_map,
  output logic [7:0]  tower_address,
  output logic [11:0] tower_energy,
  output logic [9:0]  tower_offset,
  output logic        ev_towers_in,
  output logic        ev_towers_too_late
);

  tower_t      calo_tower;
  logic [7:0]  port_address;
  logic [11:0] port_energy;
  logic [9:0]  port_offset;
  logic [9:0]  port_crossing;
  logic        port_frame_odd;
  logic        port_first_frame;
  logic        port_pending;
  logic        on_time;
  logic [9:0]  lateness;
  logic        accepted;
  logic        hand_over;
  logic        hand_clock;

  assign calo_tower = tower_t'(calo_data);

  // Register the port with the crossing it belongs to
  always_ff @(posedge clk_bx) begin
    if (calo_valid) begin
      port_address <= {calo_tower.eta, calo_tower.phi};
      port_energy <= calo_tower.energy;
      port_offset <= calo_tower.offset;
      port_crossing <= crossing;
      port_frame_odd <= frame_odd;
      port_first_frame <= first_frame;
    end
  end

  // Hold the tower until the next clk_mem falling edge
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      port_pending <= 1'b0;
    end else if (calo_valid && streams_on) begin
      port_pending <= 1'b1;
    end else if (!mem_phase) begin
      port_pending <= 1'b0;
    end
  end

  // Classify by crossing
  assign on_time = port_offset <= port_crossing;
  assign lateness = port_crossing - port_offset;
  assign accepted = on_time || (!port_first_frame && lateness <= 10'(TOWER_LATE_MAX));
  assign hand_over = !mem_phase && port_pending;

  // Hand the tower to clk_mem on its falling edge. A change on the rising
  // edge would race with clk_mem in zero-delay simulation, where the divided
  // clock rises a delta after clk_bx.
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      tower_valid <= 1'b0;
    end else if (!mem_phase) begin
      tower_valid <= port_pending && accepted;
    end
  end

  rtag_clock_gate u_hand_gate (
    .clk         (clk_bx),
    .enable      (hand_over),
    .test_enable (test_mode),
    .gated_clk   (hand_clock)
  );

  // Select the map of the tower's own frame
  always_ff @(posedge hand_clock) begin
    tower_map <= port_frame_odd ^ !on_time;
    tower_address <= port_address;
    tower_energy <= port_energy;
    tower_offset <= port_offset;
  end

  // Count accepted and dropped towers
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      ev_towers_in <= 1'b0;
      ev_towers_too_late <= 1'b0;
    end else begin
      ev_towers_in <= hand_over && accepted;
      ev_towers_too_late <= hand_over && !accepted;
    end
  end

endmodule
