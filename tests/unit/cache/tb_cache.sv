module tb_cache;
  import ccu_pkg::*;

  localparam int GEN_NEAR = -1;
  localparam int GEN_FAR = -2;
  localparam int RUN_BOUND = 200;

  logic clk;
  logic rst;

  // unit interconnect as in the top
  consts_t [1:0] consts;
  logic dp_valid;
  meta_t dp_meta;
  logic dp_cone_cull;
  logic dp_keep;
  logic [3:0] dp_level;
  logic [11:0] dp_tx;
  logic [11:0] dp_ty;
  logic [15:0] dp_depth;
  logic stall;
  logic tile_req_valid_q;
  logic tile_req_ready;
  logic [39:0] tile_req_data;
  logic tile_fill_valid;
  logic [255:0] tile_fill_data;
  logic tile_fill_ready_q;
  logic fifo_push;
  entry_t fifo_entry;
  logic fifo_full;
  logic [WAYS-1:0] way_pending;
  logic release_valid;
  texel_ref_t [BANKS-1:0] release_ref;
  logic bank_we;
  logic [7:0] bank_waddr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic drop_valid;
  logic drop_bank;
  logic fill_stray;
  logic head_valid;
  entry_t head_entry;
  logic pop;
  logic [1:0] fifo_ram_ce;
  logic [1:0] fifo_ram_we;
  logic [1:0][7:0] fifo_ram_addr;
  logic [1:0][127:0] fifo_ram_wdata;
  logic [1:0][127:0] fifo_ram_rdata;
  logic [BANKS-1:0] tile_ram_ce;
  logic [BANKS-1:0] tile_ram_we;
  logic [BANKS-1:0][7:0] tile_ram_addr;
  logic [BANKS-1:0][63:0] tile_ram_wdata;
  logic [BANKS-1:0][63:0] tile_ram_rdata;
  logic res_valid;
  meta_t res_meta;
  logic res_survive;
  logic res_ready;
  logic depth_culled;

  ccu_tile_tags u_tags (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .consts            (consts),
    .dp_valid          (dp_valid),
    .dp_meta           (dp_meta),
    .dp_cone_cull      (dp_cone_cull),
    .dp_keep           (dp_keep),
    .dp_level          (dp_level),
    .dp_tx             (dp_tx),
    .dp_ty             (dp_ty),
    .dp_depth          (dp_depth),
    .stall             (stall),
    .tile_req_valid_q  (tile_req_valid_q),
    .tile_req_ready    (tile_req_ready),
    .tile_req_data     (tile_req_data),
    .tile_fill_valid   (tile_fill_valid),
    .tile_fill_data    (tile_fill_data),
    .tile_fill_ready_q (tile_fill_ready_q),
    .fifo_push         (fifo_push),
    .fifo_entry        (fifo_entry),
    .fifo_full         (fifo_full),
    .way_pending       (way_pending),
    .release_valid     (release_valid),
    .release_ref       (release_ref),
    .bank_we           (bank_we),
    .bank_waddr        (bank_waddr),
    .bank_wdata        (bank_wdata),
    .drop_valid        (drop_valid),
    .drop_bank         (drop_bank),
    .fill_stray        (fill_stray)
  );

  ccu_inflight u_inflight (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (fifo_push),
    .push_entry (fifo_entry),
    .full       (fifo_full),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop),
    .ram_ce     (fifo_ram_ce),
    .ram_we     (fifo_ram_we),
    .ram_addr   (fifo_ram_addr),
    .ram_wdata  (fifo_ram_wdata),
    .ram_rdata  (fifo_ram_rdata)
  );

  ccu_depth_test u_depth (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .pop           (pop),
    .way_pending   (way_pending),
    .release_valid (release_valid),
    .release_ref   (release_ref),
    .bank_we       (bank_we),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .ram_ce        (tile_ram_ce),
    .ram_we        (tile_ram_we),
    .ram_addr      (tile_ram_addr),
    .ram_wdata     (tile_ram_wdata),
    .ram_rdata     (tile_ram_rdata),
    .res_valid     (res_valid),
    .res_meta      (res_meta),
    .res_survive   (res_survive),
    .res_ready     (res_ready),
    .depth_culled  (depth_culled)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_tile_bank
    ccu_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (tile_ram_ce[b]),
      .we    (tile_ram_we[b]),
      .addr  (tile_ram_addr[b]),
      .wdata (tile_ram_wdata[b]),
      .rdata (tile_ram_rdata[b])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_inflight
    ccu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (fifo_ram_ce[k]),
      .we    (fifo_ram_we[k]),
      .addr  (fifo_ram_addr[k]),
      .wdata (fifo_ram_wdata[k]),
      .rdata (fifo_ram_rdata[k])
    );
  end

  initial clk = 1'b0;
  always #5 clk = !clk;

  // random source
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // depth pyramid contents
  function automatic logic [15:0] texel_value(int handle, int level, int x, int y, int generation);
    logic [31:0] h;
    if (generation == GEN_NEAR) begin
      return 16'hffff;
    end
    if (generation == GEN_FAR) begin
      return 16'h0000;
    end
    h = 32'(handle) * 32'h9e3779b1;
    h = h ^ (32'(level) * 32'h85ebca77);
    h = h ^ (32'(x) * 32'hc2b2ae3d);
    h = h ^ (32'(y) * 32'h27d4eb2f);
    h = h ^ (32'(generation) * 32'h165667b1);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    return h[15:0];
  endfunction

  typedef struct {
    meta_t meta;
    logic cone;
    logic keep;
    logic [3:0] level;
    logic [11:0] tx;
    logic [11:0] ty;
    logic [15:0] depth;
    int generation;
  } cluster_s;

  typedef struct {
    meta_t meta;
    logic survive;
    logic culled;
  } result_s;

  typedef struct {
    logic [39:0] request;
    int ready_cycle;
    int generation;
  } l1_request_s;

  int cycle;
  int errors;
  int serial;
  int generation;
  int bank_select;
  int frame_percent;
  int keep_percent;
  int cone_percent;
  int marker_percent;
  int gap_percent;
  int result_ready_percent;
  int request_ready_percent;
  int beat_percent;
  int latency_low;
  int latency_high;
  int region_low;
  int region_high;
  int level_high;
  int inject_stray;
  int send_generation;

  cluster_s send_queue[$];
  result_s expected_results[$];
  logic expected_drops[$];
  l1_request_s l1_queue[$];
  int beat;

  // counters
  int clusters_taken;
  int results_checked;
  int drops_checked;
  int requests;
  int culls_seen;
  int culls_expected;
  int strays_seen;
  int strays_expected;
  int releases;
  int lookups_pushed;
  int cover_fill_race;
  int cover_pending_hit;
  int cover_way_wait;
  int cover_full_wait;
  int cover_multi_miss;
  int cover_frame_clear;

  function automatic cluster_s make_cluster();
    cluster_s c;
    c.meta.id = 32'(serial);
    serial++;
    c.meta.slot = 6'(next_random());
    c.meta.bank = bank_select < 0 ? 1'(next_random()) : 1'(bank_select);
    c.meta.frame_start = chance(frame_percent);
    c.meta.marker = c.meta.frame_start && chance(marker_percent);
    c.cone = chance(cone_percent);
    c.keep = chance(keep_percent);
    c.level = 4'(pick(0, level_high));
    c.tx = 12'(pick(region_low, region_high));
    c.ty = 12'(pick(region_low, region_high));
    c.depth = 16'(next_random());
    c.generation = generation;
    return c;
  endfunction

  function automatic result_s expect_result(cluster_s c);
    result_s r;
    logic [15:0] nearest;
    logic [15:0] value;
    r.meta = c.meta;
    r.meta.marker = c.meta.marker || (c.cone && c.meta.frame_start);
    r.culled = 1'b0;
    if (r.meta.marker) begin
      r.survive = 1'b0;
    end else if (c.keep) begin
      r.survive = 1'b1;
    end else begin
      nearest = 16'hffff;
      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < 2; i++) begin
          value = texel_value(int'(consts[c.meta.bank].pyr_handle), int'(c.level), int'(c.tx) + i, int'(c.ty) + j, c.generation);
          if (value < nearest) begin
            nearest = value;
          end
        end
      end
      r.culled = c.depth < nearest;
      r.survive = !r.culled;
    end
    return r;
  endfunction

  // datapath driver, a cluster moves when dp_valid is high and stall is low
  always @(posedge clk) begin
    if (rst) begin
      dp_valid <= 1'b0;
    end else begin
      if (dp_valid && !stall) begin
        cluster_s c;
        c.meta = dp_meta;
        c.cone = dp_cone_cull;
        c.keep = dp_keep;
        c.level = dp_level;
        c.tx = dp_tx;
        c.ty = dp_ty;
        c.depth = dp_depth;
        c.generation = send_generation;
        clusters_taken++;
        if (c.cone && !c.meta.frame_start && !c.meta.marker) begin
          expected_drops.push_back(c.meta.bank);
        end else begin
          expected_results.push_back(expect_result(c));
          if (expect_result(c).culled && !c.meta.frame_start) begin
            culls_expected++;
          end
        end
      end
      if (!dp_valid || !stall) begin
        if (send_queue.size() != 0 && !chance(gap_percent)) begin
          cluster_s c;
          c = send_queue.pop_front();
          dp_valid <= 1'b1;
          dp_meta <= c.meta;
          dp_cone_cull <= c.cone;
          dp_keep <= c.keep;
          dp_level <= c.level;
          dp_tx <= c.tx;
          dp_ty <= c.ty;
          dp_depth <= c.depth;
          send_generation <= c.generation;
        end else begin
          dp_valid <= 1'b0;
        end
      end
    end
  end

  // l1 model with in-order fills after a random latency
  logic [39:0] held_request;
  logic request_waiting;

  function automatic logic [255:0] make_beat(l1_request_s r, int k);
    logic [255:0] data;
    int column;
    int row;
    int level;
    int handle;
    column = int'(r.request[9:0]);
    row = int'(r.request[19:10]);
    level = int'(r.request[23:20]);
    handle = int'(r.request[39:24]);
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < 8; x++) begin
        data[16*(8*y + x) +: 16] = texel_value(handle, level, 8*column + x, 8*row + 2*k + y, r.generation);
      end
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      tile_req_ready <= 1'b0;
      tile_fill_valid <= 1'b0;
      beat = 0;
      request_waiting <= 1'b0;
    end else begin
      if (request_waiting && (!tile_req_valid_q || tile_req_data !== held_request)) begin
        $display("ERROR cycle %0d: tile request changed before it was taken", cycle);
        errors++;
      end
      request_waiting <= tile_req_valid_q && !tile_req_ready;
      held_request <= tile_req_data;
      if (tile_req_valid_q && tile_req_ready) begin
        l1_request_s r;
        r.request = tile_req_data;
        r.ready_cycle = cycle + pick(latency_low, latency_high);
        r.generation = generation;
        l1_queue.push_back(r);
        requests++;
      end
      tile_req_ready <= chance(request_ready_percent);

      if (!tile_fill_ready_q) begin
        $display("ERROR cycle %0d: tile_fill_ready low outside reset", cycle);
        errors++;
      end
      if (inject_stray != 0 && l1_queue.size() == 0) begin
        tile_fill_valid <= 1'b1;
        tile_fill_data <= {8{next_random()}};
        inject_stray <= 0;
        strays_expected++;
      end else if (l1_queue.size() != 0 && cycle >= l1_queue[0].ready_cycle && chance(beat_percent)) begin
        tile_fill_valid <= 1'b1;
        tile_fill_data <= make_beat(l1_queue[0], beat);
        beat = beat + 1;
        if (beat == 4) begin
          beat = 0;
          void'(l1_queue.pop_front());
        end
      end else begin
        tile_fill_valid <= 1'b0;
        tile_fill_data <= {8{next_random()}};
      end
    end
  end

  // append side
  logic result_waiting;
  meta_t held_meta;
  logic held_survive;

  always @(negedge clk) begin
    res_ready = chance(result_ready_percent);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      result_waiting <= 1'b0;
    end else begin
      if (result_waiting && (!res_valid || res_meta !== held_meta || res_survive !== held_survive)) begin
        $display("ERROR cycle %0d: result changed before it was taken", cycle);
        errors++;
      end
      result_waiting <= res_valid && !res_ready;
      held_meta <= res_meta;
      held_survive <= res_survive;
      if (res_valid && res_ready) begin
        if (expected_results.size() == 0) begin
          $display("ERROR cycle %0d: result id %0d with none expected", cycle, res_meta.id);
          errors++;
        end else begin
          if (res_meta !== expected_results[0].meta || res_survive !== expected_results[0].survive) begin
            $display("ERROR cycle %0d: result id %0d marker %0d frame %0d survive %0d, expected id %0d marker %0d frame %0d survive %0d",
              cycle, res_meta.id, res_meta.marker, res_meta.frame_start, res_survive,
              expected_results[0].meta.id, expected_results[0].meta.marker, expected_results[0].meta.frame_start, expected_results[0].survive);
            errors++;
          end
          void'(expected_results.pop_front());
          results_checked++;
        end
      end
      if (drop_valid) begin
        if (expected_drops.size() == 0 || expected_drops[0] !== drop_bank) begin
          $display("ERROR cycle %0d: unexpected drop of bank %0d", cycle, drop_bank);
          errors++;
        end else begin
          void'(expected_drops.pop_front());
          drops_checked++;
        end
      end
      if (depth_culled) begin
        culls_seen++;
      end
      if (fill_stray) begin
        strays_seen++;
      end
    end
  end

  // way references seen at the ports, and the frame of each allocation
  int references[WAYS];
  int allocation_frame[WAYS];
  int tag_frame;
  int push_frame;

  function automatic logic [WAYS-1:0] ways_of(texel_ref_t [BANKS-1:0] refs);
    logic [WAYS-1:0] ways;
    ways = '0;
    for (int b = 0; b < BANKS; b++) begin
      ways[refs[b].way] = 1'b1;
    end
    return ways;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < WAYS; w++) begin
        references[w] = 0;
        allocation_frame[w] = -1;
      end
      tag_frame = 0;
      push_frame = 0;
    end else begin
      if (fifo_push) begin
        if (fifo_entry.frame_start) begin
          push_frame++;
        end
        if (!fifo_entry.keep && !fifo_entry.marker) begin
          logic [WAYS-1:0] ways;
          ways = ways_of(fifo_entry.texel);
          lookups_pushed++;
          for (int w = 0; w < WAYS; w++) begin
            if (ways[w]) begin
              references[w]++;
              if (allocation_frame[w] != push_frame) begin
                $display("ERROR cycle %0d: entry %0d of frame %0d uses way %0d filled in frame %0d", cycle, fifo_entry.id, push_frame, w, allocation_frame[w]);
                errors++;
              end
            end
          end
        end
      end

      if (u_tags.clear_now) begin
        tag_frame++;
        cover_frame_clear++;
      end
      if (u_tags.allocate) begin
        if (references[u_tags.victim_way] != 0) begin
          $display("ERROR cycle %0d: way %0d evicted with %0d references", cycle, u_tags.victim_way, references[u_tags.victim_way]);
          errors++;
        end
        allocation_frame[u_tags.victim_way] = tag_frame;
      end

      if (release_valid) begin
        logic [WAYS-1:0] ways;
        ways = ways_of(release_ref);
        releases++;
        for (int w = 0; w < WAYS; w++) begin
          if (ways[w]) begin
            if (references[w] == 0) begin
              $display("ERROR cycle %0d: release of way %0d with no reference", cycle, w);
              errors++;
            end else begin
              references[w]--;
            end
          end
        end
      end

      // coverage of the meeting cases
      if (bank_we && u_depth.head_valid && !u_depth.skip && u_depth.ways_ready && u_depth.credit) begin
        cover_fill_race++;
      end
      if (u_tags.done && u_tags.head_lookup && (u_tags.referenced & u_tags.pending) != '0) begin
        cover_pending_hit++;
      end
      if (u_tags.head_valid && u_tags.miss_any && !u_tags.victim_found[u_tags.miss_set]) begin
        cover_way_wait++;
      end
      if (u_tags.head_valid && fifo_full) begin
        cover_full_wait++;
      end
      if (u_tags.head_valid && u_tags.miss_several) begin
        cover_multi_miss++;
      end
    end
  end

  // scenario tasks
  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send(int count);
    for (int n = 0; n < count; n++) begin
      send_queue.push_back(make_cluster());
    end
  endtask

  task automatic send_one(logic frame_start, logic keep, logic cone, int level, int tx, int ty, int depth = -1);
    cluster_s c;
    c = make_cluster();
    if (depth >= 0) begin
      c.depth = 16'(depth);
    end
    c.meta.frame_start = frame_start;
    c.meta.marker = 1'b0;
    c.keep = keep;
    c.cone = cone;
    c.level = 4'(level);
    c.tx = 12'(tx);
    c.ty = 12'(ty);
    send_queue.push_back(c);
  endtask

  function automatic bit busy();
    return send_queue.size() != 0 || dp_valid || expected_results.size() != 0 || expected_drops.size() != 0 || l1_queue.size() != 0 || tile_fill_valid;
  endfunction

  task automatic drain(string name, int limit);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    run(4);
    if (busy()) begin
      $display("ERROR %s: %0d results and %0d drops still expected after %0d cycles", name, expected_results.size(), expected_drops.size(), limit);
      errors++;
      send_queue.delete();
      expected_results.delete();
      expected_drops.delete();
    end
  endtask

  // texels change only behind a frame start, as a new pyramid would
  task automatic new_frame(int value);
    generation = value;
    send_one(1'b1, 1'b1, 1'b0, 0, 0, 0);
    drain("frame start", 20000);
  endtask

  task automatic traffic_defaults();
    bank_select = -1;
    frame_percent = 2;
    keep_percent = 10;
    cone_percent = 10;
    marker_percent = 30;
    gap_percent = 20;
    result_ready_percent = 70;
    request_ready_percent = 80;
    beat_percent = 80;
    latency_low = 3;
    latency_high = 40;
    region_low = 0;
    region_high = 63;
    level_high = 2;
  endtask

  task automatic quiet_traffic();
    frame_percent = 0;
    keep_percent = 0;
    cone_percent = 0;
    gap_percent = 0;
    result_ready_percent = 100;
    request_ready_percent = 100;
    beat_percent = 100;
  endtask

  int requests_before;
  int taken_before;
  int first_cycle;
  real rate;
  int lengths[3] = '{1, 3, 7};

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9e3779b9 + 32'h7f4a7c15;
    errors = 0;
    serial = 0;
    generation = 0;
    send_generation = 0;
    inject_stray = 0;
    res_ready = 1'b0;
    consts = '0;
    consts[0].pyr_handle = 16'h1234;
    consts[1].pyr_handle = 16'h5678;
    traffic_defaults();
    rst = 1'b1;
    run(5);
    rst = 1'b0;

    // random traffic
    for (int round = 0; round < 4; round++) begin
      traffic_defaults();
      result_ready_percent = pick(30, 100);
      request_ready_percent = pick(30, 100);
      region_high = pick(15, 127);
      send(1000);
      drain("random", 60000);
    end

    // lone entries and short runs then idle
    traffic_defaults();
    quiet_traffic();
    region_high = 15;
    level_high = 0;
    send(200);
    drain("warm-up", 20000);
    foreach (lengths[r]) begin
      send(lengths[r]);
      drain("short run", RUN_BOUND);
    end

    // same handle with new texels in frame three
    traffic_defaults();
    quiet_traffic();
    bank_select = 0;
    generation = GEN_NEAR;
    send_one(1'b1, 1'b0, 1'b0, 1, 40, 40);
    for (int n = 0; n < 20; n++) begin
      send_one(1'b0, 1'b0, 1'b0, 1, pick(32, 55), pick(32, 55));
    end
    send_one(1'b0, 1'b0, 1'b0, 1, 44, 41, 65535);
    drain("frame one", 20000);
    generation = 7;
    send_one(1'b1, 1'b0, 1'b1, 1, 40, 40);
    drain("empty frame two", 20000);
    generation = GEN_FAR;
    requests_before = requests;
    send_one(1'b1, 1'b0, 1'b0, 1, 40, 40);
    for (int n = 0; n < 20; n++) begin
      send_one(1'b0, 1'b0, 1'b0, 1, pick(32, 55), pick(32, 55));
    end
    send_one(1'b0, 1'b0, 1'b0, 1, 44, 41, 0);
    drain("frame three", 20000);
    if (requests == requests_before) begin
      $display("ERROR: frame three fetched no tile again");
      errors++;
    end

    // two misses on one tile, and one cluster over four tiles
    new_frame(9);
    requests_before = requests;
    send_one(1'b0, 1'b0, 1'b0, 2, 82, 82);
    send_one(1'b0, 1'b0, 1'b0, 2, 83, 84);
    drain("two misses on one tile", 20000);
    if (requests - requests_before != 1) begin
      $display("ERROR: two clusters on one tile made %0d requests", requests - requests_before);
      errors++;
    end
    requests_before = requests;
    send_one(1'b0, 1'b0, 1'b0, 2, 103, 103);
    drain("four tiles", 20000);
    if (requests - requests_before != 4) begin
      $display("ERROR: a cluster over four tiles made %0d requests", requests - requests_before);
      errors++;
    end

    // ways run out while results are held back
    traffic_defaults();
    new_frame(11);
    result_ready_percent = 0;
    region_high = 255;
    level_high = 3;
    send(700);
    run(6000);
    result_ready_percent = 60;
    drain("way pressure", 60000);

    // in-flight buffer fills on hits while results are held back
    traffic_defaults();
    quiet_traffic();
    region_high = 7;
    level_high = 0;
    result_ready_percent = 0;
    send(900);
    run(3000);
    result_ready_percent = 100;
    drain("full buffer", 60000);

    // fill beat with no request outstanding
    inject_stray = 1;
    run(10);
    traffic_defaults();
    send(300);
    drain("after stray beat", 30000);

    // all hits at one cluster a cycle
    traffic_defaults();
    quiet_traffic();
    region_high = 14;
    level_high = 0;
    bank_select = 0;
    send(100);
    drain("all-hit warm-up", 20000);
    taken_before = clusters_taken;
    send(2000);
    run(3);
    first_cycle = cycle;
    taken_before = clusters_taken;
    run(1500);
    rate = real'(clusters_taken - taken_before) / real'(cycle - first_cycle);
    $display("tb_cache: %0.3f hit clusters per cycle", rate);
    if (rate < 0.99) begin
      $display("ERROR: hit throughput %0.3f below one cluster a cycle", rate);
      errors++;
    end
    drain("all hits", 20000);

    // core reset in mid-traffic, with the l1 reset alongside
    traffic_defaults();
    send(400);
    run(pick(200, 600));
    rst = 1'b1;
    run(1);
    send_queue.delete();
    expected_results.delete();
    expected_drops.delete();
    l1_queue.delete();
    run(24);
    rst = 1'b0;
    culls_expected = culls_seen;
    send(600);
    drain("after reset", 60000);

    $display("tb_cache: %0d clusters, %0d results and %0d drops checked, %0d tile requests, %0d releases",
      clusters_taken, results_checked, drops_checked, requests, releases);
    $display("tb_cache: cover fill_race=%0d pending_hit=%0d way_wait=%0d full_wait=%0d multi_miss=%0d frame_clear=%0d",
      cover_fill_race, cover_pending_hit, cover_way_wait, cover_full_wait, cover_multi_miss, cover_frame_clear);
    if (culls_seen != culls_expected) begin
      $display("ERROR: %0d depth culls flagged, %0d expected", culls_seen, culls_expected);
      errors++;
    end
    if (strays_seen != strays_expected) begin
      $display("ERROR: %0d stray beats flagged, %0d injected", strays_seen, strays_expected);
      errors++;
    end
    if (cover_fill_race == 0 || cover_pending_hit == 0 || cover_way_wait == 0 || cover_full_wait == 0 || cover_multi_miss == 0 || cover_frame_clear == 0) begin
      $display("ERROR: a meeting case was never reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_cache: FAIL with %0d errors", errors);
    end
    $display("tb_cache: PASS");
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "tb_cache: FAIL, time-out");
  end

endmodule
