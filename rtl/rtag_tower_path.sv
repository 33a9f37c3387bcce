// Tower path

module rtag_tower_path
  import ludvika_pkg::*;
(
  input  logic        clk_bx,
  input  logic        clk_mem,
  input  logic        rst_bx_n,
  input  logic        rst_mem_n,
  input  logic        test_mode,
  input  logic        mem_phase,
  input  logic        calo_valid,
  input  logic [31:0] calo_data,
  input  logic        streams_on,
  input  logic [9:0]  crossing,
  input  logic [1:0]  frame_lsb,
  input  logic        first_frame,
  input  logic        scan_req,
  input  logic [1:0]  scan_frame_lsb,
  input  config_t     cfg,
  output logic        maps_ready,
  output logic        scan_done,
  output logic        region_valid,
  output region_t     region,
  output logic        ev_towers_in,
  output logic        ev_towers_too_late,
  output logic        ev_clusters
);

  // Towers handed to clk_mem
  logic        tower_valid;
  logic        tower_map;
  logic [7:0]  tower_address;
  logic [11:0] tower_energy;
  logic [9:0]  tower_offset;

  // Map words streamed to the finder
  logic        scan_valid;
  logic [13:0] scan_sum;
  logic [9:0]  scan_crossing;

  rtag_calo_input u_input (
    .clk_bx             (clk_bx),
    .rst_bx_n           (rst_bx_n),
    .test_mode          (test_mode),
    .mem_phase          (mem_phase),
    .calo_valid         (calo_valid),
    .calo_data          (calo_data),
    .streams_on         (streams_on),
    .crossing           (crossing),
    .frame_odd          (frame_lsb[0]),
    .first_frame        (first_frame),
    .tower_valid        (tower_valid),
    .tower_map          (tower_map),
    .tower_address      (tower_address),
    .tower_energy       (tower_energy),
    .tower_offset       (tower_offset),
    .ev_towers_in       (ev_towers_in),
    .ev_towers_too_late (ev_towers_too_late)
  );

  rtag_tower_sums u_sums (
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .test_mode     (test_mode),
    .tower_valid   (tower_valid),
    .tower_map     (tower_map),
    .tower_address (tower_address),
    .tower_energy  (tower_energy),
    .tower_offset  (tower_offset),
    .scan_req      (scan_req),
    .scan_map      (scan_frame_lsb[0]),
    .maps_ready    (maps_ready),
    .scan_valid    (scan_valid),
    .scan_sum      (scan_sum),
    .scan_crossing (scan_crossing)
  );

  rtag_cluster_finder u_finder (
    .clk_bx         (clk_bx),
    .clk_mem        (clk_mem),
    .rst_bx_n       (rst_bx_n),
    .rst_mem_n      (rst_mem_n),
    .mem_phase      (mem_phase),
    .scan_valid     (scan_valid),
    .scan_sum       (scan_sum),
    .scan_crossing  (scan_crossing),
    .scan_frame_lsb (scan_frame_lsb),
    .cfg            (cfg),
    .region_valid   (region_valid),
    .region         (region),
    .scan_done      (scan_done),
    .ev_clusters    (ev_clusters)
  );

endmodule
