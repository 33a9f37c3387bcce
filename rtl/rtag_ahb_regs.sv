// AHB-Lite register file

module rtag_ahb_regs
  import ludvika_pkg::*;
#(
  parameter int REGION_SLOTS = 40
) (
  input  logic                    hclk,
  input  logic                    rst_h_n,
  input  logic                    test_mode,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,
  output config_t                 cfg_hold,
  output logic                    cfg_req,
  input  logic                    cfg_ack,
  input  logic                    cfg_need,
  output logic                    snap_req,
  input  logic                    snap_ack,
  input  logic [EVENTS-1:0][31:0] snapshot,
  input  logic                    readout_alive,
  input  logic                    running
);

  typedef enum logic [1:0] {
    BUS_READY,
    BUS_DECODE,
    BUS_COUNTER,
    BUS_ERROR
  } bus_state_t;

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_SEED = 10'h002;
  localparam logic [9:0] WORD_WINDOW = 10'h003;
  localparam logic [9:0] WORD_INFO = 10'h004;
  localparam logic [7:0] SLOTS = 8'(REGION_SLOTS);

  bus_state_t  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic        take;

  logic [9:0]  word;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_seed;
  logic        hit_window;
  logic        hit_info;
  logic        hit_phi;
  logic        hit_counter;
  logic        hit_config;
  logic [3:0]  index;
  logic        bad_access;
  logic        config_write;
  logic        counter_read;
  logic [31:0] read_data;

  logic        keep_all_q;
  logic [13:0] seed_q;
  logic [8:0]  before_q;
  logic [8:0]  after_q;
  logic [PHI_BINS-1:0]      phi_valid;
  logic [PHI_BINS-1:0][8:0] phi_low;
  logic [PHI_BINS-1:0][8:0] phi_high;
  logic [PHI_BINS-1:0][31:0] phi_word;
  logic        seed_clk;
  logic        window_clk;
  config_t     registers;

  logic        pending_q;
  logic        load_q;
  logic        loaded_q;
  logic        cfg_req_q;
  logic        apply_idle;
  logic        apply_start;
  logic        apply_busy;
  logic        hold_clk;
  config_t     hold_q;

  logic        snap_req_q;
  logic        cfg_ack_seen;
  logic        cfg_need_seen;
  logic        snap_ack_seen;
  logic        alive_seen;
  logic        running_seen;

  // Bring readout levels into hclk
  rtag_sync #(.RESET_VALUE (1'b1)) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  rtag_sync u_cfg_need_sync (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (cfg_need),
    .q     (cfg_need_seen)
  );

  rtag_sync #(.RESET_VALUE (1'b1)) u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (snap_ack),
    .q     (snap_ack_seen)
  );

  rtag_sync u_alive_sync (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (readout_alive),
    .q     (alive_seen)
  );

  rtag_sync u_running_sync (
    .clk   (hclk),
    .rst_n (rst_h_n),
    .d     (running),
    .q     (running_seen)
  );

  // Register the address phase
  assign take = (state_q == BUS_READY) & hsel & htrans[1] & hready;

  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      addr_q <= '0;
      write_q <= 1'b0;
      size_q <= '0;
    end else if (take) begin
      addr_q <= haddr;
      write_q <= hwrite;
      size_q <= hsize;
    end
  end

  // Decode the address
  assign word = addr_q[11:2];
  assign index = addr_q[5:2];
  assign hit_ctrl = word == WORD_CTRL;
  assign hit_status = word == WORD_STATUS;
  assign hit_seed = word == WORD_SEED;
  assign hit_window = word == WORD_WINDOW;
  assign hit_info = word == WORD_INFO;
  assign hit_phi = addr_q[11:6] == 6'b000001;
  assign hit_counter = (addr_q[11:6] == 6'b000010) & (index < 4'(EVENTS));
  assign hit_config = hit_ctrl | hit_seed | hit_window | hit_phi;

  assign bad_access = (size_q != 3'b010) | (addr_q[1:0] != 2'b00)
                    | ~(hit_config | hit_status | hit_info | hit_counter);
  assign config_write = (state_q == BUS_DECODE) & write_q & ~bad_access & hit_config;
  assign counter_read = ~write_q & ~bad_access & hit_counter;

  // Run the data phase
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      state_q <= BUS_READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      snap_req_q <= 1'b0;
    end else begin
      case (state_q)
        BUS_READY: begin
          hresp_q <= 1'b0;
          if (take) begin
            state_q <= BUS_DECODE;
            hreadyout_q <= 1'b0;
          end
        end
        BUS_DECODE: begin
          if (bad_access) begin
            state_q <= BUS_ERROR;
            hresp_q <= 1'b1;
          end else if (counter_read) begin
            state_q <= BUS_COUNTER;
          end else begin
            state_q <= BUS_READY;
            hreadyout_q <= 1'b1;
            if (!write_q) begin
              hrdata_q <= read_data;
            end
          end
        end
        BUS_COUNTER: begin
          if (!alive_seen) begin
            state_q <= BUS_ERROR;
            hresp_q <= 1'b1;
            snap_req_q <= 1'b0;
          end else if (snap_req_q && snap_ack_seen) begin
            state_q <= BUS_READY;
            hreadyout_q <= 1'b1;
            hrdata_q <= snapshot[index];
            snap_req_q <= 1'b0;
          end else if (!snap_req_q && !snap_ack_seen) begin
            snap_req_q <= 1'b1;
          end
        end
        BUS_ERROR: begin
          state_q <= BUS_READY;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign snap_req = snap_req_q;

  // Write CTRL
  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      keep_all_q <= 1'b0;
    end else if (config_write && hit_ctrl) begin
      keep_all_q <= hwdata[0];
    end
  end

  // Write SEED and WINDOW on gated clocks
  rtag_clock_gate u_seed_gate (
    .clk         (hclk),
    .enable      (config_write & hit_seed),
    .test_enable (test_mode),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      seed_q <= SEED_DEFAULT;
    end else begin
      seed_q <= hwdata[13:0];
    end
  end

  rtag_clock_gate u_window_gate (
    .clk         (hclk),
    .enable      (config_write & hit_window),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      before_q <= WINDOW_BEFORE_DEFAULT;
      after_q <= WINDOW_AFTER_DEFAULT;
    end else begin
      before_q <= hwdata[8:0];
      after_q <= hwdata[24:16];
    end
  end

  // Write each PHI_MAP entry on its own gated clock
  for (genvar p = 0; p < PHI_BINS; p++) begin : g_phi
    logic       entry_clk;
    logic       valid_q;
    logic [8:0] low_q;
    logic [8:0] high_q;

    rtag_clock_gate u_gate (
      .clk         (hclk),
      .enable      (config_write & hit_phi & (index == 4'(p))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_h_n) begin
      if (!rst_h_n) begin
        valid_q <= 1'b1;
        low_q <= 9'(32 * p);
        high_q <= 9'(32 * p + 31);
      end else begin
        valid_q <= hwdata[31];
        low_q <= hwdata[8:0];
        high_q <= hwdata[24:16];
      end
    end

    assign phi_valid[p] = valid_q;
    assign phi_low[p] = low_q;
    assign phi_high[p] = high_q;
    assign phi_word[p] = {valid_q, 6'b0, high_q, 7'b0, low_q};
  end

  // Select read data
  always_comb begin
    read_data = '0;
    if (hit_ctrl) begin
      read_data[0] = keep_all_q;
    end
    if (hit_status) begin
      read_data[1:0] = {apply_busy, running_seen};
    end
    if (hit_seed) begin
      read_data[13:0] = seed_q;
    end
    if (hit_window) begin
      read_data = {7'b0, after_q, 7'b0, before_q};
    end
    if (hit_info) begin
      read_data[7:0] = SLOTS;
    end
    if (hit_phi) begin
      read_data = phi_word[index];
    end
  end

  // Start an apply when a write or the readout asks for one. The pending flag
  // clears at the edge that loads the hold register, because a write that
  // lands at the start edge is still taken into the copy there.
  assign apply_idle = ~load_q & ~loaded_q & ~cfg_req_q & ~cfg_ack_seen;
  assign apply_start = apply_idle & (pending_q | cfg_need_seen);
  assign apply_busy = pending_q | cfg_need_seen | load_q | loaded_q | cfg_req_q;

  always_ff @(posedge hclk or negedge rst_h_n) begin
    if (!rst_h_n) begin
      pending_q <= 1'b1;
      load_q <= 1'b0;
      loaded_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      pending_q <= config_write | (pending_q & ~load_q);
      load_q <= apply_start;
      loaded_q <= load_q;
      cfg_req_q <= cfg_req_q ? ~cfg_ack_seen : loaded_q;
    end
  end

  // Load the hold register one cycle before the request rises, so that a
  // reset edge can never launch the request together with changing data
  always_comb begin
    registers.keep_all = keep_all_q;
    registers.seed_threshold = seed_q;
    registers.window_before = before_q;
    registers.window_after = after_q;
    registers.phi_valid = phi_valid;
    registers.phi_low = phi_low;
    registers.phi_high = phi_high;
  end

  rtag_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (load_q),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= registers;
  end

  assign cfg_hold = hold_q;
  assign cfg_req = cfg_req_q;

endmodule
