// Ludvika-RTAG reference model

package ludvika_model_pkg;

  import ludvika_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SEED = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_INFO = 12'h010;
  localparam logic [11:0] ADDR_PHI_MAP = 12'h040;
  localparam logic [11:0] ADDR_COUNTERS = 12'h080;

  localparam int SUM_MAX = 16383;
  localparam int TIME_MODULUS = 4096;
  localparam int MODULE_MODULUS = 512;

  typedef enum int {
    ACCEPT_UNKNOWN,
    ACCEPT_YES,
    ACCEPT_NO
  } acceptance_e;

  typedef enum int {
    FULL_NO,
    FULL_YES,
    FULL_UNKNOWN
  } table_full_e;

  // Error log shared by the model and the testbench
  class rtag_log;
    static int errors = 0;
    static int error_limit = 30;

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL %s", message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL too many errors, stopping");
        $finish;
      end
    endfunction
  endclass

  // Field packing
  function automatic logic [31:0] make_hit(int module_id, int strip, int offset, int charge);
    hit_t hit;
    hit.module_id = 9'(module_id);
    hit.strip = 8'(strip);
    hit.offset = 10'(offset);
    hit.charge = 5'(charge);
    return hit;
  endfunction

  function automatic logic [31:0] make_tower(int eta, int phi, int energy, int offset);
    tower_t tower;
    tower.eta = 4'(eta);
    tower.phi = 4'(phi);
    tower.energy = 12'(energy);
    tower.offset = 10'(offset);
    tower.reserved = 2'b00;
    return tower;
  endfunction

  function automatic int hit_module(logic [31:0] data);
    return int'(data[31:23]);
  endfunction

  function automatic int hit_offset(logic [31:0] data);
    return int'(data[14:5]);
  endfunction

  function automatic int tower_address(logic [31:0] data);
    return int'(data[31:24]);
  endfunction

  function automatic int tower_energy(logic [31:0] data);
    return int'(data[23:12]);
  endfunction

  function automatic int tower_offset(logic [31:0] data);
    return int'(data[11:2]);
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDR_COUNTERS + 12'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      EV_HITS_IN: return "HITS_IN";
      EV_HITS_KEPT: return "HITS_KEPT";
      EV_HITS_TOO_LATE: return "HITS_TOO_LATE";
      EV_HITS_DROPPED_FRAME: return "HITS_DROPPED_FRAME";
      EV_HITS_BANK_FULL: return "HITS_BANK_FULL";
      EV_TOWERS_IN: return "TOWERS_IN";
      EV_TOWERS_TOO_LATE: return "TOWERS_TOO_LATE";
      EV_FRAMES_DONE: return "FRAMES_DONE";
      EV_FRAMES_DROPPED: return "FRAMES_DROPPED";
      EV_TABLE_FULL: return "TABLE_FULL";
      EV_CLUSTERS: return "CLUSTERS";
      EV_SYNC_ERRORS: return "SYNC_ERRORS";
      default: return "?";
    endcase
  endfunction

  // Configuration registers and their apply timeline
  class rtag_config_model;
    config_t registers;
    config_t active;
    bit      in_flight;
    config_t in_flight_value;
    int      in_flight_frame;
    bit      pending;
    config_t frame_config[int];

    function new();
      registers = config_default();
      active = config_default();
      in_flight = 0;
      pending = 0;
    endfunction

    static function bit is_config_address(logic [11:0] address);
      if (address == ADDR_CTRL || address == ADDR_SEED || address == ADDR_WINDOW)
        return 1;
      return address >= ADDR_PHI_MAP && address < ADDR_COUNTERS && address[1:0] == 2'b00;
    endfunction

    static function logic [31:0] encode(config_t value, logic [11:0] address);
      int p;
      case (address)
        ADDR_CTRL: return {31'b0, value.keep_all};
        ADDR_SEED: return {18'b0, value.seed_threshold};
        ADDR_WINDOW: return {7'b0, value.window_after, 7'b0, value.window_before};
        default: begin
          p = int'(address - ADDR_PHI_MAP) / 4;
          return {value.phi_valid[p], 6'b0, value.phi_high[p], 7'b0, value.phi_low[p]};
        end
      endcase
    endfunction

    function logic [31:0] read(logic [11:0] address);
      return encode(registers, address);
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      int p;
      case (address)
        ADDR_CTRL: registers.keep_all = data[0];
        ADDR_SEED: registers.seed_threshold = data[13:0];
        ADDR_WINDOW: begin
          registers.window_before = data[8:0];
          registers.window_after = data[24:16];
        end
        default: begin
          p = int'(address - ADDR_PHI_MAP) / 4;
          registers.phi_low[p] = data[8:0];
          registers.phi_high[p] = data[24:16];
          registers.phi_valid[p] = data[31];
        end
      endcase
    endfunction

    // Writes must stay clear of frame boundaries, since the copy into the hold
    // register and the handshake take a few tens of crossings.
    function void write(logic [11:0] address, logic [31:0] data, bit running, int frame);
      write_register(address, data);
      if (!running)
        return;
      if (in_flight) begin
        pending = 1;
      end else begin
        in_flight = 1;
        in_flight_value = registers;
        in_flight_frame = frame + 1;
      end
    endfunction

    function void boundary(int frame);
      if (in_flight && in_flight_frame == frame) begin
        active = in_flight_value;
        in_flight = 0;
      end
      if (pending && !in_flight) begin
        in_flight = 1;
        in_flight_value = registers;
        in_flight_frame = frame + 1;
        pending = 0;
      end
      frame_config[frame] = active;
    endfunction

    // Called when hresetn is released; the defaults are fetched through a new handshake.
    function void host_reset(bit running, int frame);
      registers = config_default();
      pending = 0;
      in_flight = 0;
      if (running) begin
        in_flight = 1;
        in_flight_value = registers;
        in_flight_frame = frame + 1;
      end
    endfunction

    function void readout_reset();
      active = config_default();
      in_flight = 0;
      pending = 0;
      frame_config.delete();
    endfunction

    // Frame 0 runs on the registers fetched during start-up
    function void start();
      active = registers;
      in_flight = 0;
      pending = 0;
      frame_config[0] = active;
    endfunction
  endclass

  // Peak code: five significant bits of the energy under a 3-bit exponent
  function automatic int peak_code(int energy);
    int exponent;
    exponent = 0;
    for (int bit_index = 5; bit_index < 12; bit_index++)
      if ((energy >> bit_index) & 1)
        exponent = bit_index - 4;
    return (exponent << 5) | ((energy >> exponent) & 31);
  endfunction

  // Tower sums of one frame
  class rtag_tower_map;
    int sum[TOWERS];
    int peak[TOWERS];
    int peak_crossing[TOWERS];

    function new();
      foreach (sum[a]) begin
        sum[a] = 0;
        peak[a] = 0;
        peak_crossing[a] = 0;
      end
    endfunction

    function void deposit(int address, int energy, int offset);
      int old_sum;
      old_sum = sum[address];
      sum[address] = (old_sum + energy > SUM_MAX) ? SUM_MAX : old_sum + energy;
      if (peak_code(energy) > peak[address] || old_sum == 0) begin
        peak[address] = peak_code(energy);
        peak_crossing[address] = offset;
      end
    endfunction

    // A neighbour at a lower address must be strictly below the seed, one at a higher address may equal it
    function bit is_seed(int address, int threshold);
      int eta;
      int phi;
      int neighbour;
      eta = address / PHI_BINS;
      phi = address % PHI_BINS;
      if (sum[address] <= threshold)
        return 0;
      for (int de = -1; de <= 1; de++) begin
        for (int dp = -1; dp <= 1; dp++) begin
          if (de == 0 && dp == 0)
            continue;
          if (eta + de < 0 || eta + de > 15)
            continue;
          neighbour = (eta + de) * PHI_BINS + (phi + dp + PHI_BINS) % PHI_BINS;
          if (neighbour < address && !(sum[address] > sum[neighbour]))
            return 0;
          if (neighbour > address && !(sum[address] >= sum[neighbour]))
            return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // Region loaded from one seed
  class rtag_region;
    int scan_frame;
    int address;
    int time_low;
    int time_span;
    int mod_low;
    int mod_span;

    function bit covers(int frame, logic [31:0] hit);
      int hit_time;
      int time_distance;
      int module_distance;
      hit_time = ((frame & 3) << 10) | hit_offset(hit);
      time_distance = (hit_time - time_low + TIME_MODULUS) % TIME_MODULUS;
      module_distance = (hit_module(hit) - mod_low + MODULE_MODULUS) % MODULE_MODULUS;
      return time_distance <= time_span && module_distance <= mod_span;
    endfunction

    function string describe();
      return $sformatf("scan %0d tower %0d time %0d+%0d module %0d+%0d",
                       scan_frame, address, time_low, time_span, mod_low, mod_span);
    endfunction
  endclass

  // Returns null when none of the three phi bins is valid
  function automatic rtag_region make_region(int scan_frame, int address, rtag_tower_map map,
                                             config_t cfg);
    rtag_region region;
    int seed_time;
    int phi;
    int bin;
    int first;
    int last;
    phi = address % PHI_BINS;
    first = -1;
    last = -1;
    for (int d = -1; d <= 1; d++) begin
      bin = (phi + d + PHI_BINS) % PHI_BINS;
      if (cfg.phi_valid[bin]) begin
        if (first < 0)
          first = bin;
        last = bin;
      end
    end
    if (first < 0)
      return null;
    region = new();
    region.scan_frame = scan_frame;
    region.address = address;
    seed_time = ((scan_frame & 3) << 10) | map.peak_crossing[address];
    region.time_low = (seed_time - int'(cfg.window_before) + TIME_MODULUS) % TIME_MODULUS;
    region.time_span = int'(cfg.window_before) + int'(cfg.window_after);
    region.mod_low = int'(cfg.phi_low[first]);
    region.mod_span = (int'(cfg.phi_high[last]) - int'(cfg.phi_low[first]) + MODULE_MODULUS)
                      % MODULE_MODULUS;
    return region;
  endfunction

  // Everything known about one frame
  class rtag_frame;
    int          number;
    acceptance_e acceptance;
    bit          keep_all;
    logic [31:0] hits[$];
    longint      hit_cycle[$];
    rtag_tower_map map;

    bit          scanned;
    int          seeds;
    rtag_region  regions[$];
    int          region_demand;
    table_full_e table_full;
    int          loaded_low;
    int          loaded_high;
    int          occupied_low;
    int          occupied_high;

    bit          finalized;
    int          kept;
    longint      closed_cycle;

    function new(int number);
      this.number = number;
      acceptance = ACCEPT_UNKNOWN;
      keep_all = 0;
      map = new();
      scanned = 0;
      seeds = 0;
      region_demand = 0;
      table_full = FULL_NO;
      loaded_low = 0;
      loaded_high = 0;
      finalized = 0;
      kept = 0;
      closed_cycle = -1;
    endfunction

    function int stored();
      return hits.size() > BANK_DEPTH ? BANK_DEPTH : hits.size();
    endfunction
  endclass

  // Expected output of one accepted frame
  class rtag_expected_frame;
    int          number;
    int          stored;
    bit          keep_whole;
    int          kept_index[$];
    logic [31:0] kept_hit[$];
    longint      kept_cycle[$];
  endclass

  // Block model
  class rtag_model;
    int               slots;
    rtag_config_model configuration;
    rtag_frame        frames[int];
    bit               started;
    longint           start_cycle;
    longint unsigned  hits_too_late;
    longint unsigned  towers_in;
    longint unsigned  towers_too_late;
    longint unsigned  sync_errors;

    function new(int slots);
      this.slots = slots;
      configuration = new();
      reset_readout();
    endfunction

    function void reset_readout();
      frames.delete();
      started = 0;
      start_cycle = 0;
      hits_too_late = 0;
      towers_in = 0;
      towers_too_late = 0;
      sync_errors = 0;
      configuration.readout_reset();
    endfunction

    function rtag_frame frame(int number);
      if (!frames.exists(number))
        frames[number] = new(number);
      return frames[number];
    endfunction

    function bit is_accepted(int number);
      if (number < 0 || !frames.exists(number))
        return 0;
      return frames[number].acceptance == ACCEPT_YES;
    endfunction

    function void start(longint cycle);
      started = 1;
      start_cycle = cycle;
      configuration.start();
    endfunction

    // Acceptance depends on when the bank's previous frame finished draining,
    // which the ports do not show. A frame is taken as accepted here only when
    // that previous frame's out_last word has already left; in every other case
    // the testbench settles it by reading FRAMES_DROPPED during the frame.
    function acceptance_e frame_begin(int number, longint cycle);
      rtag_frame current;
      rtag_frame occupant;
      if (number > 0)
        configuration.boundary(number);
      current = frame(number);
      current.keep_all = configuration.frame_config[number].keep_all;
      occupant = null;
      for (int previous = number - BANKS; previous >= 0; previous -= BANKS) begin
        if (is_accepted(previous)) begin
          occupant = frames[previous];
          break;
        end
      end
      if (occupant == null)
        current.acceptance = ACCEPT_YES;
      else if (occupant.closed_cycle >= 0 && occupant.closed_cycle + 8 <= cycle)
        current.acceptance = ACCEPT_YES;
      else
        current.acceptance = ACCEPT_UNKNOWN;
      return current.acceptance;
    endfunction

    function void resolve_acceptance(int number, bit accepted);
      frames[number].acceptance = accepted ? ACCEPT_YES : ACCEPT_NO;
    endfunction

    // Hit classification
    function void hit(int number, int crossing, logic [31:0] data, longint cycle);
      int offset;
      int owner;
      rtag_frame target;
      offset = hit_offset(data);
      if (offset <= crossing)
        owner = number;
      else if (number > 0 && crossing + CROSSINGS - offset <= HIT_LATE_MAX)
        owner = number - 1;
      else begin
        hits_too_late++;
        return;
      end
      target = frame(owner);
      target.hits.push_back(data);
      target.hit_cycle.push_back(cycle);
    endfunction

    // Tower classification and sum
    function void tower(int number, int crossing, logic [31:0] data);
      int offset;
      int owner;
      offset = tower_offset(data);
      if (offset <= crossing)
        owner = number;
      else if (number > 0 && crossing + CROSSINGS - offset <= TOWER_LATE_MAX)
        owner = number - 1;
      else begin
        towers_too_late++;
        return;
      end
      towers_in++;
      frame(owner).map.deposit(tower_address(data), tower_energy(data), offset);
    endfunction

    function void sync(int crossing);
      if (started && crossing != 0)
        sync_errors++;
    endfunction

    // Bank mask of the scan of frame g: accepted frames among g-1, g and g+1
    function bit scan_has_mask(int g);
      return is_accepted(g - 1) || is_accepted(g) || is_accepted(g + 1);
    endfunction

    function int last_served(int g);
      for (int d = g + 1; d >= g - 1; d--)
        if (is_accepted(d))
          return d;
      return -1;
    endfunction

    // Scan of frame g, run in frame g+1 with that frame's configuration. Slots
    // free up when the drains of the frames they serve end, which the ports do
    // not show, so the table occupancy is kept as a range: a slot still serving
    // g-1 or later is certainly held, one whose last frame has sent out_last
    // before this scan starts is certainly free, any other may be either. When
    // the range cannot decide, the testbench reads TABLE_FULL after the scan.
    function table_full_e scan(int g, longint scan_start_cycle);
      rtag_frame target;
      rtag_frame older;
      rtag_region region;
      config_t cfg;
      int occupied_low;
      int occupied_high;
      int last;
      bit drained;
      target = frame(g);
      cfg = configuration.frame_config[g + 1];
      target.scanned = 1;
      target.seeds = 0;
      target.regions.delete();
      for (int address = 0; address < TOWERS; address++) begin
        if (target.map.is_seed(address, int'(cfg.seed_threshold))) begin
          target.seeds++;
          region = make_region(g, address, target.map, cfg);
          if (region != null)
            target.regions.push_back(region);
        end
      end
      target.region_demand = scan_has_mask(g) ? target.regions.size() : 0;

      occupied_low = 0;
      occupied_high = 0;
      foreach (frames[s]) begin
        if (s >= g)
          break;
        older = frames[s];
        if (!older.scanned || older.loaded_high == 0)
          continue;
        last = last_served(s);
        drained = last >= 0 && frames[last].closed_cycle >= 0 && frames[last].closed_cycle <= scan_start_cycle;
        if (last >= g - 1) begin
          occupied_low += older.loaded_low;
          occupied_high += older.loaded_high;
        end else if (!drained) begin
          occupied_high += older.loaded_high;
        end
      end
      target.occupied_low = occupied_low;
      target.occupied_high = occupied_high;

      if (target.region_demand <= slots - occupied_high)
        resolve_table_full(g, 0);
      else if (target.region_demand > slots - occupied_low)
        resolve_table_full(g, 1);
      else
        target.table_full = FULL_UNKNOWN;
      return target.table_full;
    endfunction

    function void resolve_table_full(int g, bit full);
      rtag_frame target;
      int free_low;
      int free_high;
      target = frames[g];
      if (!full) begin
        target.table_full = FULL_NO;
        target.loaded_low = target.region_demand;
        target.loaded_high = target.region_demand;
      end else begin
        target.table_full = FULL_YES;
        free_low = slots - target.occupied_high;
        free_high = slots - target.occupied_low;
        target.loaded_low = free_low < 0 ? 0 : free_low;
        target.loaded_high = free_high < target.region_demand ? free_high : target.region_demand;
      end
    endfunction

    function bit table_full_in(int g);
      if (!frames.exists(g))
        return 0;
      return frames[g].scanned && frames[g].table_full == FULL_YES;
    endfunction

    // Expected output of accepted frame d, once the scans of d-1, d and d+1 are settled
    function rtag_expected_frame finalize(int d);
      rtag_expected_frame expected;
      rtag_frame target;
      rtag_frame scan;
      bit kept;
      target = frames[d];
      if (target.acceptance != ACCEPT_YES)
        return null;
      expected = new();
      expected.number = d;
      expected.stored = target.stored();
      expected.keep_whole = target.keep_all || table_full_in(d - 1) || table_full_in(d)
                            || table_full_in(d + 1);
      for (int i = 0; i < expected.stored; i++) begin
        kept = expected.keep_whole;
        for (int g = d - 1; g <= d + 1 && !kept; g++) begin
          if (!frames.exists(g))
            continue;
          scan = frames[g];
          foreach (scan.regions[r]) begin
            if (scan.regions[r].covers(d, target.hits[i])) begin
              kept = 1;
              break;
            end
          end
        end
        if (kept) begin
          expected.kept_index.push_back(i);
          expected.kept_hit.push_back(target.hits[i]);
          expected.kept_cycle.push_back(target.hit_cycle[i]);
        end
      end
      target.finalized = 1;
      target.kept = expected.kept_hit.size();
      return expected;
    endfunction

    function void frame_closed(int d, longint cycle);
      frame(d).closed_cycle = cycle;
    endfunction

    // Counter values once frames up to drained_upto have drained and frames up
    // to scanned_upto have been scanned. Returns 0 while something is unsettled.
    function bit expected_counters(int drained_upto, int scanned_upto,
                                   output longint unsigned value[EVENTS]);
      rtag_frame f;
      foreach (value[i])
        value[i] = 0;
      value[EV_HITS_TOO_LATE] = hits_too_late;
      value[EV_TOWERS_IN] = towers_in;
      value[EV_TOWERS_TOO_LATE] = towers_too_late;
      value[EV_SYNC_ERRORS] = sync_errors;
      foreach (frames[n]) begin
        f = frames[n];
        if (f.acceptance == ACCEPT_UNKNOWN && (f.hits.size() > 0 || n <= drained_upto))
          return 0;
        if (f.acceptance == ACCEPT_YES) begin
          value[EV_HITS_IN] += f.stored();
          value[EV_HITS_BANK_FULL] += f.hits.size() - f.stored();
          if (n <= drained_upto) begin
            if (!f.finalized)
              return 0;
            value[EV_HITS_KEPT] += f.kept;
            value[EV_FRAMES_DONE] += 1;
          end
        end else if (f.acceptance == ACCEPT_NO) begin
          value[EV_HITS_DROPPED_FRAME] += f.hits.size();
          value[EV_FRAMES_DROPPED] += 1;
        end
        if (n <= scanned_upto && n >= 0) begin
          if (!f.scanned || f.table_full == FULL_UNKNOWN)
            return 0;
          value[EV_CLUSTERS] += f.seeds;
          value[EV_TABLE_FULL] += (f.table_full == FULL_YES) ? 1 : 0;
        end
      end
      return 1;
    endfunction

    // Hits stored so far, counting frames whose acceptance is still open as accepted
    function longint unsigned hits_stored();
      longint unsigned count;
      count = 0;
      foreach (frames[n])
        if (frames[n].acceptance != ACCEPT_NO)
          count += frames[n].stored();
      return count;
    endfunction

    function int frames_dropped();
      int count;
      count = 0;
      foreach (frames[n])
        if (frames[n].acceptance == ACCEPT_NO)
          count++;
      return count;
    endfunction

    function int table_full_count();
      int count;
      count = 0;
      foreach (frames[n])
        if (frames[n].scanned && frames[n].table_full == FULL_YES)
          count++;
      return count;
    endfunction
  endclass

endpackage
