// Ludvika-RTAG stream stimulus

package rtag_traffic_pkg;

  import ludvika_pkg::*;
  import ludvika_model_pkg::*;

  // $urandom_range takes unsigned bounds, so negative ranges are shifted first
  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // Planned hits and towers by frame and crossing, plus an optional background
  class rtag_traffic;
    logic [31:0] hit_plan[longint];
    logic [31:0] tower_plan[longint];
    bit          offer_always;
    bit          stopped;
    longint      last_tower_cycle;

    function new();
      offer_always = 0;
      stopped = 0;
      last_tower_cycle = -10;
    endfunction

    static function longint key(int frame, int crossing);
      return longint'(frame) * CROSSINGS + crossing;
    endfunction

    virtual function void clear();
      hit_plan.delete();
      tower_plan.delete();
      last_tower_cycle = -10;
    endfunction

    function void add_hit_if_free(int frame, int crossing, logic [31:0] data);
      if (!hit_plan.exists(key(frame, crossing)))
        hit_plan[key(frame, crossing)] = data;
    endfunction

    function void add_hit(int frame, int crossing, logic [31:0] data);
      if (hit_plan.exists(key(frame, crossing)))
        rtag_log::fail($sformatf("stimulus: two hits planned at frame %0d crossing %0d", frame, crossing));
      hit_plan[key(frame, crossing)] = data;
    endfunction

    // Place a hit at the first free crossing at or after the one given
    function int add_hit_after(int frame, int crossing, logic [31:0] data);
      longint slot;
      slot = key(frame, crossing);
      while (hit_plan.exists(slot))
        slot++;
      hit_plan[slot] = data;
      return int'(slot % CROSSINGS);
    endfunction

    function bit tower_slot_free(longint slot);
      return !tower_plan.exists(slot) && !tower_plan.exists(slot - 1) && !tower_plan.exists(slot + 1);
    endfunction

    function void add_tower(int frame, int crossing, logic [31:0] data);
      if (!tower_slot_free(key(frame, crossing)))
        rtag_log::fail($sformatf("stimulus: towers closer than two crossings at frame %0d crossing %0d",
                                 frame, crossing));
      tower_plan[key(frame, crossing)] = data;
    endfunction

    // Place a tower at the first crossing at or after the one given that keeps the spacing
    function int add_tower_after(int frame, int crossing, logic [31:0] data);
      longint slot;
      slot = key(frame, crossing);
      while (!tower_slot_free(slot))
        slot++;
      tower_plan[slot] = data;
      return int'(slot - key(frame, 0));
    endfunction

    virtual function void background(int frame, int crossing, bit hit_busy, bit tower_allowed,
                                     output bit hit_valid, output logic [31:0] hit_data,
                                     output bit calo_valid, output logic [31:0] calo_data);
      hit_valid = 0;
      hit_data = '0;
      calo_valid = 0;
      calo_data = '0;
    endfunction

    // Offers before the start use the bench's own crossing count, which frame 0 shares
    function void next(bit running, int frame, int crossing, int bench_crossing, longint cycle,
                       output bit hit_valid, output logic [31:0] hit_data,
                       output bit calo_valid, output logic [31:0] calo_data);
      bit background_hit;
      logic [31:0] background_hit_data;
      bit background_tower;
      logic [31:0] background_tower_data;
      bit tower_allowed;
      longint slot;
      hit_valid = 0;
      hit_data = '0;
      calo_valid = 0;
      calo_data = '0;
      if (!running) begin
        if (offer_always) begin
          hit_valid = 1;
          hit_data = make_hit(int'(cycle % 512), int'(cycle / 512), bench_crossing, 7);
          if (bench_crossing % 4 == 0) begin
            calo_valid = 1;
            calo_data = make_tower(3, 3, 200, bench_crossing);
            last_tower_cycle = cycle;
          end
        end
        return;
      end
      slot = key(frame, crossing);
      if (hit_plan.exists(slot)) begin
        hit_valid = 1;
        hit_data = hit_plan[slot];
        hit_plan.delete(slot);
      end
      if (tower_plan.exists(slot)) begin
        if (cycle - last_tower_cycle < 2)
          rtag_log::fail($sformatf("stimulus: tower spacing broken at frame %0d crossing %0d", frame, crossing));
        calo_valid = 1;
        calo_data = tower_plan[slot];
        tower_plan.delete(slot);
        last_tower_cycle = cycle;
      end
      if (stopped) begin
        if (!hit_valid && offer_always) begin
          hit_valid = 1;
          hit_data = make_hit(int'(cycle % 512), 0, crossing, 3);
        end
        return;
      end
      tower_allowed = !calo_valid && cycle - last_tower_cycle >= 2 && !tower_plan.exists(slot + 1);
      background(frame, crossing, hit_valid, tower_allowed, background_hit, background_hit_data,
                 background_tower, background_tower_data);
      if (!hit_valid && background_hit) begin
        hit_valid = 1;
        hit_data = background_hit_data;
      end
      if (tower_allowed && background_tower) begin
        calo_valid = 1;
        calo_data = background_tower_data;
        last_tower_cycle = cycle;
      end
      if (!hit_valid && offer_always) begin
        hit_valid = 1;
        hit_data = make_hit(int'(cycle % 512), 0, crossing, 3);
      end
    endfunction
  endclass

  // Random hits and towers with real clusters
  class rtag_random_traffic extends rtag_traffic;
    int hit_percent;
    int late_percent;
    int tower_percent;
    int late_tower_percent;
    int max_clusters;
    int planned_frame;
    int first_frame;
    int last_frame;
    int quiet_frame;
    int cluster_phi[$];
    int cluster_crossing[$];

    function new();
      super.new();
      hit_percent = 35;
      late_percent = 5;
      tower_percent = 15;
      late_tower_percent = 10;
      max_clusters = 4;
      planned_frame = -1;
      first_frame = 0;
      last_frame = 1 << 30;
      quiet_frame = -1;
    endfunction

    virtual function void clear();
      super.clear();
      planned_frame = -1;
    endfunction

    // Clusters: a seed with a few lower neighbours, some deposits spilling into the late window
    function void plan(int frame);
      int count;
      int eta;
      int phi;
      int start;
      int energy;
      int neighbour_eta;
      int neighbour_phi;
      int crossing;
      cluster_phi.delete();
      cluster_crossing.delete();
      count = random_range(0, max_clusters);
      for (int c = 0; c < count; c++) begin
        eta = random_range(0, 15);
        phi = random_range(0, 15);
        start = random_range(0, 1023);
        energy = random_range(300, 2000);
        cluster_phi.push_back(phi);
        cluster_crossing.push_back(start);
        for (int d = 0; d < random_range(1, 3); d++) begin
          crossing = start + 2 * d;
          if (crossing < CROSSINGS)
            void'(add_tower_after(frame, crossing, make_tower(eta, phi, energy, crossing)));
          else
            void'(add_tower_after(frame + 1, crossing - CROSSINGS, make_tower(eta, phi, energy, 1023)));
        end
        for (int n = 0; n < random_range(0, 4); n++) begin
          neighbour_eta = eta + random_range(-1, 1);
          neighbour_phi = (phi + random_range(-1, 1) + PHI_BINS) % PHI_BINS;
          if (neighbour_eta < 0 || neighbour_eta > 15)
            continue;
          crossing = start + random_range(0, 12);
          if (crossing > 1023)
            crossing = 1023;
          void'(add_tower_after(frame, crossing,
                                make_tower(neighbour_eta, neighbour_phi, random_range(0, energy / 2), crossing)));
        end
      end
    endfunction

    virtual function void background(int frame, int crossing, bit hit_busy, bit tower_allowed,
                                     output bit hit_valid, output logic [31:0] hit_data,
                                     output bit calo_valid, output logic [31:0] calo_data);
      int module_id;
      int offset;
      int lateness;
      int distance;
      hit_valid = 0;
      hit_data = '0;
      calo_valid = 0;
      calo_data = '0;
      if (frame < first_frame || frame > last_frame)
        return;
      if (planned_frame != frame) begin
        planned_frame = frame;
        plan(frame);
      end

      // Hits, mostly near this frame's clusters; a quiet frame stores none
      if (!hit_busy && frame != quiet_frame && random_range(0, 99) < hit_percent) begin
        module_id = random_range(0, 511);
        foreach (cluster_crossing[c]) begin
          distance = crossing - cluster_crossing[c];
          if (distance >= -40 && distance <= 40 && random_range(0, 99) < 85)
            module_id = (cluster_phi[c] * 32 + random_range(-48, 80) + 512) % 512;
        end
        offset = crossing;
        if (random_range(0, 99) < late_percent) begin
          lateness = random_range(1, 300);
          offset = (crossing - lateness + CROSSINGS) % CROSSINGS;
          if (frame == quiet_frame + 1 && offset > crossing)
            offset = crossing;
        end
        hit_valid = 1;
        hit_data = make_hit(module_id, random_range(0, 255), offset, random_range(0, 31));
      end

      // Noise towers, some of them late
      if (tower_allowed && crossing % 2 == 0 && random_range(0, 99) < tower_percent) begin
        offset = crossing;
        if (random_range(0, 99) < late_tower_percent) begin
          lateness = random_range(1, 90);
          offset = (crossing - lateness + CROSSINGS) % CROSSINGS;
        end
        calo_valid = 1;
        calo_data = make_tower(random_range(0, 15), random_range(0, 15), random_range(0, 40), offset);
      end
    endfunction
  endclass

  // One hit in every crossing and a steady tower stream with two clusters a frame
  class rtag_workload_traffic extends rtag_traffic;
    int first_frame;
    int last_frame;
    int planned_frame;
    int hot_address[2];
    int hot_crossing[2];

    function new();
      super.new();
      first_frame = 0;
      last_frame = 17;
      planned_frame = -1;
    endfunction

    virtual function void clear();
      super.clear();
      planned_frame = -1;
    endfunction

    virtual function void background(int frame, int crossing, bit hit_busy, bit tower_allowed,
                                     output bit hit_valid, output logic [31:0] hit_data,
                                     output bit calo_valid, output logic [31:0] calo_data);
      int address;
      int energy;
      hit_valid = 0;
      hit_data = '0;
      calo_valid = 0;
      calo_data = '0;
      if (frame < first_frame || frame > last_frame)
        return;
      if (planned_frame != frame) begin
        planned_frame = frame;
        hot_address[0] = random_range(2, 6) * 16 + random_range(0, 15);
        hot_address[1] = random_range(9, 13) * 16 + random_range(0, 15);
        hot_crossing[0] = 2 * random_range(20, 240);
        hot_crossing[1] = 2 * random_range(260, 500);
      end
      if (!hit_busy) begin
        hit_valid = 1;
        hit_data = make_hit(random_range(0, 511), random_range(0, 255), crossing, random_range(0, 31));
      end
      if (tower_allowed && crossing % 2 == 0) begin
        address = random_range(0, 255);
        energy = random_range(0, 15);
        for (int h = 0; h < 2; h++) begin
          if (crossing >= hot_crossing[h] && crossing < hot_crossing[h] + 6) begin
            address = hot_address[h];
            energy = 150;
          end
        end
        calo_valid = 1;
        calo_data = make_tower(address / 16, address % 16, energy, crossing);
      end
    endfunction
  endclass

endpackage
