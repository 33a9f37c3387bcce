// Ludvika-RTAG shared types

package ludvika_pkg;

  // Frame and field sizes
  localparam int CROSSINGS = 1024;
  localparam int HIT_LATE_MAX = 255;
  localparam int TOWER_LATE_MAX = 64;
  localparam int SCAN_START_CROSSING = 80;
  localparam int BANKS = 4;
  localparam int BANK_DEPTH = 1024;
  localparam int TOWERS = 256;
  localparam int PHI_BINS = 16;

  // Hit fields
  typedef struct packed {
    logic [8:0] module_id;
    logic [7:0] strip;
    logic [9:0] offset;
    logic [4:0] charge;
  } hit_t;

  // Tower fields
  typedef struct packed {
    logic [3:0]  eta;
    logic [3:0]  phi;
    logic [11:0] energy;
    logic [9:0]  offset;
    logic [1:0]  reserved;
  } tower_t;

  // Tower map word
  typedef struct packed {
    logic [13:0] sum;
    logic [7:0]  peak;
    logic [9:0]  peak_crossing;
  } map_word_t;

  // Peak code of a deposit: energy with five significant bits, exponent
  // above, so that codes order as energies do and differ from 32 up by
  // about 3% at most
  function automatic logic [7:0] peak_code(logic [11:0] energy);
    logic [2:0] exponent;
    logic [11:0] shifted;
    exponent = 3'd0;
    for (int bit_index = 5; bit_index < 12; bit_index++) begin
      if (energy[bit_index]) begin
        exponent = 3'(bit_index - 4);
      end
    end
    shifted = energy >> exponent;
    return {exponent, shifted[4:0]};
  endfunction

  // Region as loaded into a slot
  typedef struct packed {
    logic [11:0] time_low;
    logic [9:0]  time_span;
    logic [8:0]  mod_low;
    logic [8:0]  mod_span;
  } region_t;

  // Configuration applied at frame boundaries
  typedef struct packed {
    logic                  keep_all;
    logic [13:0]           seed_threshold;
    logic [8:0]            window_before;
    logic [8:0]            window_after;
    logic [PHI_BINS-1:0]   phi_valid;
    logic [PHI_BINS-1:0][8:0] phi_low;
    logic [PHI_BINS-1:0][8:0] phi_high;
  } config_t;

  // Register defaults
  localparam logic [13:0] SEED_DEFAULT = 14'h0100;
  localparam logic [8:0]  WINDOW_BEFORE_DEFAULT = 9'd16;
  localparam logic [8:0]  WINDOW_AFTER_DEFAULT = 9'd16;

  // Phi map default: bin p covers modules 32p to 32p+31
  localparam logic [143:0] PHI_LOW_DEFAULT = 144'hf07034180b05024100703014080301004000;
  localparam logic [143:0] PHI_HIGH_DEFAULT = 144'hfff7f7f9fbfd7e7f1f7fb7d7e9f3f97c7e1f;

  localparam config_t CONFIG_DEFAULT = {
    1'b0,
    SEED_DEFAULT,
    WINDOW_BEFORE_DEFAULT,
    WINDOW_AFTER_DEFAULT,
    16'hffff,
    PHI_LOW_DEFAULT,
    PHI_HIGH_DEFAULT
  };

  function automatic config_t config_default();
    return CONFIG_DEFAULT;
  endfunction

  // Event counters, in register order from 0x080
  localparam int EV_HITS_IN = 0;
  localparam int EV_HITS_KEPT = 1;
  localparam int EV_HITS_TOO_LATE = 2;
  localparam int EV_HITS_DROPPED_FRAME = 3;
  localparam int EV_HITS_BANK_FULL = 4;
  localparam int EV_TOWERS_IN = 5;
  localparam int EV_TOWERS_TOO_LATE = 6;
  localparam int EV_FRAMES_DONE = 7;
  localparam int EV_FRAMES_DROPPED = 8;
  localparam int EV_TABLE_FULL = 9;
  localparam int EV_CLUSTERS = 10;
  localparam int EV_SYNC_ERRORS = 11;
  localparam int EVENTS = 12;

endpackage
