`timescale 1ns/1ps

module ccu_tb;

  localparam int MAX_RECORDS = 65536;
  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_TILES = 8192;
  localparam int QUEUE_DEPTH = 1024;
  localparam int DRAW_SLOTS = 16;
  localparam longint STALL_LIMIT = 20000;

  // stimulus record kinds
  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_DESC = 8'h01;
  localparam logic [7:0] KIND_IDLE = 8'h02;
  localparam logic [7:0] KIND_DRAIN = 8'h03;
  localparam logic [7:0] KIND_EPOCH = 8'h04;
  localparam logic [7:0] KIND_APB_WRITE = 8'h05;
  localparam logic [7:0] KIND_APB_READ = 8'h06;
  localparam logic [7:0] KIND_DISP_READY = 8'h07;
  localparam logic [7:0] KIND_MARK_START = 8'h08;
  localparam logic [7:0] KIND_MARK_END = 8'h09;
  localparam logic [7:0] KIND_COUNT = 8'h0F;
  localparam logic [7:0] KIND_MISSING = 8'hFF;

  // records that only the shadow-bank race program uses
  localparam logic [7:0] KIND_RACE_WRITE = 8'h10;
  localparam logic [7:0] KIND_APB_WAIT = 8'h11;
  localparam logic [7:0] KIND_WAIT_FREE = 8'h12;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_CNT_RANGE = 12'h010;
  localparam logic [11:0] REG_CNT_FULL = 12'h014;
  localparam logic [11:0] REG_CNT_STRAY = 12'h018;
  localparam logic [11:0] REG_CNT_NOCOMMIT = 12'h01C;
  localparam logic [11:0] REG_CNT_CONE = 12'h020;
  localparam logic [11:0] REG_CNT_DEPTH = 12'h024;
  localparam logic [11:0] REG_CNT_APPEND = 12'h028;
  localparam logic [11:0] REG_CNT_FRAMES = 12'h02C;
  localparam logic [11:0] REG_CAM_X = 12'h100;
  localparam logic [11:0] REG_ZNEAR = 12'h130;
  localparam logic [11:0] REG_CAPACITY = 12'h200;
  localparam logic [11:0] REG_COUNT = 12'h400;
  localparam logic [11:0] REG_SNAPSHOT = 12'h600;

  localparam logic [31:0] ID_VALUE = {16'hCC01, 8'h00, 8'(DRAW_SLOTS)};
  localparam logic [31:0] ID_MASK = 32'hFFFF_00FF;
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;

  typedef enum int {
    SEQ_HOLD,
    SEQ_RUN,
    SEQ_DESC,
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_DRAIN_IDLE,
    SEQ_APB,
    SEQ_APB_WAIT,
    SEQ_WAIT_FREE,
    SEQ_END
  } sequence_state_t;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [255:0] desc_data = '0;

  logic tile_req_valid;
  logic tile_req_ready = 1'b0;
  logic [39:0] tile_req_data;

  logic tile_fill_valid = 1'b0;
  logic tile_fill_ready;
  logic [255:0] tile_fill_data = '0;

  logic disp_valid;
  logic disp_ready = 1'b0;
  logic [63:0] disp_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ccu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .tile_req_valid  (tile_req_valid),
    .tile_req_ready  (tile_req_ready),
    .tile_req_data   (tile_req_data),
    .tile_fill_valid (tile_fill_valid),
    .tile_fill_ready (tile_fill_ready),
    .tile_fill_data  (tile_fill_data),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // case data
  logic [303:0] stimulus [0:MAX_RECORDS];
  logic [63:0] expected [0:MAX_ENTRIES];
  logic [1087:0] tiles [0:MAX_TILES];
  int drain_target [0:MAX_RECORDS];
  int entry_ordinal [0:MAX_ENTRIES];
  int tile_index [logic [47:0]];
  int record_count;
  int expected_count;
  int tile_count;
  int case_descriptors;

  // run settings
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real clk_period = 0.943;
  real clk_high;
  real clk_low;
  real clk_skew;
  real pclk_period = 5.0;
  real pclk_skew = 1.0;
  int gap_percent = 0;
  int l1_ready_percent = 75;
  int l1_gap_percent = 10;
  bit check_burst = 1'b0;
  bit race_run = 1'b0;
  bit reset_run = 1'b0;
  bit reset_core_on = 1'b0;
  bit reset_apb_on = 1'b0;
  bit test_mode_run = 1'b0;
  int reset_total = 0;
  longint cycle_limit = 3000000;

  // random numbers
  logic [63:0] random_state [3];

  // failures
  int error_count = 0;
  bit run_finished = 1'b0;

  // clock edges
  real clk_edge_time = -1.0;
  real pclk_edge_time = -1.0;
  longint cycle = 0;
  longint pcycle = 0;
  longint last_progress = 0;

  // values at the last clk edge
  logic edge_desc_valid;
  bit edge_desc_inject;
  logic edge_tile_req_ready;
  logic edge_fill_valid;
  bit edge_fill_stray;
  logic edge_disp_ready;
  logic edge_rst_n;

  // outputs held since the last clk step
  logic held_desc_ready;
  logic held_req_valid;
  logic [39:0] held_req_data;
  logic held_fill_ready;
  logic held_disp_valid;
  logic [63:0] held_disp_data;

  // core reset seen through a model of its synchronizer
  logic sync_first = 1'b1;
  logic core_reset = 1'b0;
  bit clk_checks = 1'b0;
  int edges_after_reset = 0;
  bit apb_checks = 1'b0;
  int core_resets = 0;
  int apb_resets = 0;

  // reset intervals for judging APB answers near a core reset
  real reset_fall [2];
  real reset_rise [2];
  real apb_rise = 0.0;

  // dispatch comparison
  int received = 0;
  longint entries_total = 0;

  // descriptor sequencer
  sequence_state_t sequence_state = SEQ_HOLD;
  int record_index = 1;
  int sequence_generation = 0;
  int idle_left = 0;
  int drain_left = 0;
  int desc_gap = 0;
  int disp_percent = 100;
  int poll_count = 0;
  bit inject_offer = 1'b0;
  logic [255:0] inject_data;
  bit offer_inject = 1'b0;
  int injected_count = 0;
  int case_desc_accepted = 0;
  longint desc_accepted_total = 0;

  // throughput measurement
  bit mark_open = 1'b0;
  bit mark_started = 1'b0;
  bit mark_done = 1'b0;
  longint mark_first;
  longint mark_last;
  longint mark_accepted = 0;
  longint mark_requests = 0;
  int window_first = -1;
  int window_last = -1;
  int out_first_ordinal = -1;
  int out_last_ordinal;
  longint out_first_cycle;
  longint out_last_cycle;
  longint stream_first = -1;
  longint stream_last = -1;
  longint stream_accepted = 0;

  // L1 model
  logic [39:0] queue_addr [QUEUE_DEPTH];
  logic [7:0] queue_epoch [QUEUE_DEPTH];
  longint queue_ready [QUEUE_DEPTH];
  int queue_head = 0;
  int queue_tail = 0;
  int queue_count = 0;
  int beat_index = 0;
  logic [7:0] l1_epoch = 8'h00;
  longint requests_total = 0;
  longint beats_total = 0;
  int last_beat_index = -1;
  longint last_beat_cycle = -1;
  int stray_left = 0;
  bit stray_driven = 1'b0;
  logic [255:0] stray_data;

  // APB requests by channel (sequencer, racing writes, background reads)
  bit request_pending [3];
  bit request_write [3];
  logic [11:0] request_addr [3];
  logic [31:0] request_data [3];
  logic [31:0] request_mask [3];
  bit request_error [3];
  int request_generation [3];
  bit request_done [3];
  logic [31:0] request_result [3];
  int request_retries [3];
  bit background_on = 1'b0;

  // APB transfer in progress
  int active_channel = -1;
  bit transfer_write;
  logic [11:0] transfer_addr;
  logic [31:0] transfer_data;
  logic [31:0] transfer_mask;
  bit transfer_error;
  int transfer_generation;
  real transfer_start_time;
  longint transfer_start_pcycle;
  longint transfers_started = 0;
  longint transfers_done = 0;
  int apb_gap = 0;
  int transfer_cycles = 0;
  logic edge_psel;
  logic edge_penable;
  logic edge_presetn;
  logic held_pready;
  logic [31:0] held_prdata;
  logic held_pslverr;
  logic apb_sync_first = 1'b1;
  logic apb_reset = 1'b0;

  // test-mode sequence, which drives the APB inputs itself
  bit apb_directed = 1'b0;
  int directed_total = 0;

  // end of run
  bit resets_done = 1'b0;
  bit final_phase = 1'b0;
  int final_left = 0;
  int reset_first_desc = 0;
  int reset_first_apb = 0;

  // separate streams for the core side, the APB side and the resets keep each one's draws in a fixed order
  function automatic logic [31:0] random_word(int stream = 0);
    random_state[stream] = random_state[stream] ^ (random_state[stream] << 13);
    random_state[stream] = random_state[stream] ^ (random_state[stream] >> 7);
    random_state[stream] = random_state[stream] ^ (random_state[stream] << 17);
    return random_state[stream][63:32];
  endfunction

  function automatic int random_below(int limit, int stream = 0);
    if (limit <= 0)
      return 0;
    return int'(random_word(stream) % limit);
  endfunction

  function automatic bit random_percent(int percent, int stream = 0);
    return random_below(100, stream) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic real larger(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // case files

  function automatic void load_case();
    string path;

    for (int i = 0; i <= MAX_RECORDS; i++)
      stimulus[i] = {KIND_MISSING, 296'h0};
    for (int i = 0; i <= MAX_ENTRIES; i++)
      expected[i] = '1;
    for (int i = 0; i <= MAX_TILES; i++)
      tiles[i] = '1;

    path = {"tests/cases/", case_name, ".stim.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", case_name, ".disp.hex"};
    $readmemh(path, expected);
    path = {"tests/cases/", case_name, ".tiles.hex"};
    $readmemh(path, tiles);

    if (stimulus[0][303:296] !== KIND_COUNT) begin
      fail({"stimulus of case ", case_name, " is missing or has no count record"});
      return;
    end
    record_count = int'(stimulus[0][31:0]);
    if (record_count < 1 || record_count > MAX_RECORDS) begin
      fail($sformatf("stimulus record count %0d out of range", record_count));
      return;
    end
    for (int i = 1; i <= record_count; i++) begin
      if ($isunknown(stimulus[i]) || stimulus[i][303:296] === KIND_MISSING) begin
        fail($sformatf("stimulus ends before record %0d of %0d", i, record_count));
        return;
      end
    end
    if (stimulus[record_count][303:296] !== KIND_END) begin
      fail("stimulus does not close with an END record");
      return;
    end

    if ($isunknown(expected[0]) || expected[0] > MAX_ENTRIES) begin
      fail("dispatch file is missing or its count is out of range");
      return;
    end
    expected_count = int'(expected[0]);
    for (int i = 1; i <= expected_count; i++) begin
      if ($isunknown(expected[i]) || expected[i][63:56] !== 8'h00) begin
        fail($sformatf("dispatch file ends before entry %0d of %0d", i, expected_count));
        return;
      end
    end

    if ($isunknown(tiles[0]) || tiles[0][1087:32] !== '0 || tiles[0][31:0] > MAX_TILES) begin
      fail("tile file is missing or its count is out of range");
      return;
    end
    tile_count = int'(tiles[0][31:0]);
    for (int i = 1; i <= tile_count; i++) begin
      if ($isunknown(tiles[i]) || tiles[i][1087:1072] !== 16'h0000) begin
        fail($sformatf("tile file ends before tile %0d of %0d", i, tile_count));
        return;
      end
      tile_index[tiles[i][1071:1024]] = i;
    end

    prepare_records();
  endfunction

  // each DRAIN waits for the entry of the survivor that the generator put before it
  function automatic void prepare_records();
    logic [7:0] kind;
    int drain_from;
    bit desc_since_drain;
    logic [255:0] last_desc;
    bit found;

    drain_from = 0;
    desc_since_drain = 1'b0;
    case_descriptors = 0;
    for (int i = 1; i <= record_count; i++) begin
      kind = stimulus[i][303:296];
      drain_target[i] = 0;
      if (kind == KIND_DESC) begin
        last_desc = stimulus[i][255:0];
        desc_since_drain = 1'b1;
        case_descriptors++;
      end else if (kind == KIND_DRAIN) begin
        if (desc_since_drain) begin
          found = 1'b0;
          for (int j = drain_from; j < expected_count && !found; j++) begin
            if (expected[j+1][31:0] == last_desc[191:160] && expected[j+1][39:32] == last_desc[199:192]) begin
              found = 1'b1;
              drain_from = j + 1;
            end
          end
          if (!found)
            fail($sformatf("record %0d: DRAIN follows a cluster that has no dispatch entry", i));
        end
        drain_target[i] = drain_from;
        desc_since_drain = 1'b0;
      end
    end
    prepare_window();
  endfunction

  // descriptor ordinal of every dispatch entry, and the ordinals inside the last measured window
  function automatic void prepare_window();
    logic [7:0] kind;
    logic [255:0] word;
    int ordinal;
    int entry;

    ordinal = 0;
    entry = 0;
    window_first = -1;
    window_last = -1;
    for (int i = 1; i <= record_count; i++) begin
      kind = stimulus[i][303:296];
      word = stimulus[i][255:0];
      if (kind == KIND_MARK_START) begin
        window_first = ordinal + 1;
      end else if (kind == KIND_MARK_END) begin
        window_last = ordinal;
      end else if (kind == KIND_DESC) begin
        ordinal++;
        if (entry < expected_count && expected[entry+1][31:0] == word[191:160] && expected[entry+1][39:32] == word[199:192]) begin
          entry++;
          entry_ordinal[entry] = ordinal;
        end
      end
    end
    if (entry != expected_count)
      fail($sformatf("only %0d of %0d dispatch entries match a descriptor of the case", entry, expected_count));
  endfunction

  // shadow-bank race program

  int build_records;
  int build_entries;
  int race_active = 0;
  bit race_committed = 1'b0;
  logic [15:0] race_capacity [2][2] = '{'{16'h0, 16'h0}, '{16'h0, 16'h0}};
  logic [31:0] race_camera [2] = '{32'h0, 32'h0};
  int race_count [2] = '{0, 0};
  int race_snapshot [2] = '{0, 0};
  int race_slot [2] = '{3, 7};
  int race_appended = 0;
  int race_full = 0;
  int race_frames = 0;
  int race_nocommit = 0;

  function automatic void add_record(logic [7:0] kind, logic [39:0] aux, logic [255:0] payload);
    build_records++;
    stimulus[build_records] = {kind, aux, payload};
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] data, bit error);
    add_record(KIND_APB_WRITE, {28'h0, address}, {223'h0, error, data});
  endfunction

  function automatic void add_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask);
    add_record(KIND_APB_READ, {28'h0, address}, {191'h0, 1'b0, mask, data});
  endfunction

  function automatic void add_race(logic [11:0] address, logic [31:0] data);
    add_record(KIND_RACE_WRITE, {28'h0, address}, {223'h0, 1'b1, data});
  endfunction

  function automatic logic [255:0] race_descriptor(logic [31:0] id, logic [7:0] slot, bit frame_start);
    logic [255:0] word;
    word = '0;
    word[127:96] = FP32_ONE;
    word[159:152] = 8'h7F;
    word[191:160] = id;
    word[199:192] = slot;
    word[200] = frame_start;
    return word;
  endfunction

  function automatic void build_race();
    logic [31:0] next_id;
    logic [31:0] junk;
    int old_bank;
    bit close_pair;

    build_records = 0;
    build_entries = 0;
    next_id = 32'h0000_1000;

    add_read(REG_ID, ID_VALUE, ID_MASK);
    add_read(REG_STATUS, 32'h8, 32'hF);

    // first frame on bank 1
    add_write(REG_ZNEAR, FP32_ONE, 1'b0);
    add_write(REG_CAPACITY + 12'(4 * race_slot[0]), 32'd60, 1'b0);
    add_write(REG_CAPACITY + 12'(4 * race_slot[1]), 32'd2, 1'b0);
    add_write(REG_CAM_X, 32'h3F80_0001, 1'b0);
    race_capacity[1][0] = 16'd60;
    race_capacity[1][1] = 16'd2;
    race_camera[1] = 32'h3F80_0001;
    add_read(REG_ZNEAR, FP32_ONE, 32'hFFFF_FFFF);
    add_read(REG_CAPACITY + 12'(4 * race_slot[0]), 32'd60, 32'hFFFF);
    add_write(REG_COMMIT, 32'h1, 1'b0);
    race_committed = 1'b1;
    add_read(REG_COMMIT, 32'h0, 32'hFFFF_FFFF);
    add_read(REG_STATUS, 32'h2, 32'hF);
    add_record(KIND_DISP_READY, '0, 256'd100);

    for (int iteration = -1; iteration < 32; iteration++) begin
      close_pair = (iteration % 4) == 3;

      if (iteration >= 0) begin
        add_record(KIND_DISP_READY, '0, 256'd0);

        // clusters of the running frame stay in flight behind disp_ready
        for (int n = 0; n < 8; n++) begin
          add_record(KIND_DESC, '0, race_descriptor(next_id, 8'(race_slot[0]), 1'b0));
          race_cluster(next_id, 0, 1'b0);
          next_id++;
        end
        add_write(REG_COMMIT, 32'h1, 1'b0);
        race_committed = 1'b1;
        add_read(REG_STATUS, 32'(2 + race_active), 32'hF);
        add_race(REG_CAPACITY + 12'(4 * race_slot[0]), 32'h0);
        if (iteration > 0)
          add_record(KIND_IDLE, '0, 256'(iteration));
      end

      old_bank = race_active;
      add_record(KIND_DESC, '0, race_descriptor(next_id, 8'(race_slot[0]), 1'b1));
      race_cluster(next_id, 0, 1'b1);
      next_id++;
      if (close_pair) begin
        if (iteration % 8 > 0)
          add_record(KIND_IDLE, '0, 256'(iteration % 8));
        add_record(KIND_DESC, '0, race_descriptor(next_id, 8'(race_slot[0]), 1'b1));
        race_cluster(next_id, 0, 1'b1);
        next_id++;
      end

      if (iteration >= 0) begin
        add_record(KIND_APB_WAIT, '0, '0);
        junk = random_word() | 32'h4000_0000;
        add_race(REG_CAM_X, junk);
        add_record(KIND_APB_WAIT, '0, '0);
        add_record(KIND_IDLE, '0, 256'd4);
        add_read(REG_STATUS, 32'(4 + race_active), 32'hF);
        add_read(REG_CAPACITY + 12'(4 * race_slot[0]), 32'(race_capacity[old_bank][0]), 32'hFFFF);
        add_read(REG_CAM_X, race_camera[old_bank], 32'hFFFF_FFFF);
        add_record(KIND_DISP_READY, '0, 256'd100);
      end

      // rest of the new frame
      for (int n = 0; n < 3; n++) begin
        add_record(KIND_DESC, '0, race_descriptor(next_id, 8'(race_slot[1]), 1'b0));
        race_cluster(next_id, 1, 1'b0);
        next_id++;
      end
      for (int n = 0; n < 4; n++) begin
        add_record(KIND_DESC, '0, race_descriptor(next_id, 8'(race_slot[0]), 1'b0));
        race_cluster(next_id, 0, 1'b0);
        next_id++;
      end

      add_record(KIND_DRAIN, '0, 256'd2);
      add_record(KIND_WAIT_FREE, '0, '0);
      add_read(REG_STATUS, 32'(8 + race_active), 32'hF);
      add_read(REG_CAPACITY + 12'(4 * race_slot[0]), 32'(race_capacity[1 - race_active][0]), 32'hFFFF);
      add_read(REG_CAM_X, race_camera[1 - race_active], 32'hFFFF_FFFF);

      // next constants into the free shadow bank
      race_capacity[1 - race_active][0] = 16'(40 + (iteration + 1) % 16);
      race_capacity[1 - race_active][1] = 16'd2;
      race_camera[1 - race_active] = 32'h3F80_0000 + 32'(iteration + 2);
      add_write(REG_ZNEAR, FP32_ONE, 1'b0);
      add_write(REG_CAPACITY + 12'(4 * race_slot[0]), 32'(race_capacity[1 - race_active][0]), 1'b0);
      add_write(REG_CAPACITY + 12'(4 * race_slot[1]), 32'd2, 1'b0);
      add_write(REG_CAM_X, race_camera[1 - race_active], 1'b0);
    end

    add_read(REG_CNT_RANGE, 32'h0, 32'hFFFF_FFFF);
    add_read(REG_CNT_FULL, 32'(race_full), 32'hFFFF_FFFF);
    add_read(REG_CNT_STRAY, 32'h0, 32'hFFFF_FFFF);
    add_read(REG_CNT_NOCOMMIT, 32'(race_nocommit), 32'hFFFF_FFFF);
    add_read(REG_CNT_CONE, 32'h0, 32'hFFFF_FFFF);
    add_read(REG_CNT_DEPTH, 32'h0, 32'hFFFF_FFFF);
    add_read(REG_CNT_APPEND, 32'(race_appended), 32'hFFFF_FFFF);
    add_read(REG_CNT_FRAMES, 32'(race_frames), 32'hFFFF_FFFF);
    add_read(REG_COUNT + 12'(4 * race_slot[0]), 32'(race_count[0]), 32'hFFFF);
    add_read(REG_COUNT + 12'(4 * race_slot[1]), 32'(race_count[1]), 32'hFFFF);
    add_read(REG_SNAPSHOT + 12'(4 * race_slot[0]), 32'(race_snapshot[0]), 32'hFFFF);
    add_read(REG_SNAPSHOT + 12'(4 * race_slot[1]), 32'(race_snapshot[1]), 32'hFFFF);
    add_record(KIND_END, '0, '0);

    stimulus[0] = {KIND_COUNT, 40'h0, 256'(build_records)};
    record_count = build_records;
    expected[0] = 64'(build_entries);
    expected_count = build_entries;
    tile_count = 0;
    prepare_records();
  endfunction

  // every cluster of the race program is kept, so only the bank, the counts and the capacities decide
  function automatic void race_cluster(logic [31:0] id, int slot_select, bit frame_start);
    if (frame_start) begin
      if (race_committed) begin
        race_active = 1 - race_active;
        race_committed = 1'b0;
      end else begin
        race_nocommit++;
      end
      race_frames++;
      race_snapshot[0] = race_count[0];
      race_snapshot[1] = race_count[1];
      race_count[0] = 0;
      race_count[1] = 0;
    end
    if (race_count[slot_select] == int'(race_capacity[race_active][slot_select])) begin
      race_full++;
    end else begin
      build_entries++;
      expected[build_entries] = {8'h00, 16'(race_count[slot_select]), 8'(race_slot[slot_select]), id};
      race_count[slot_select]++;
      race_appended++;
    end
  endfunction

  // plusargs and settings

  function automatic void configure();
    string name;
    real period;
    int unsigned value;

    if ($value$plusargs("test=%s", name))
      test_name = name;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("seed=%d", value))
      seed = value;

    random_state[0] = {seed, 32'h9E37_79B9} ^ {32'h0, $urandom};
    for (int i = 0; i < test_name.len(); i++)
      random_state[0] = (random_state[0] ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state[0] == '0)
      random_state[0] = 64'h1;
    random_state[1] = random_state[0] ^ 64'h5851_F42D_4C95_7F2D;
    random_state[2] = random_state[0] ^ 64'h1405_7B7E_F767_814F;
    for (int stream = 0; stream < 3; stream++)
      void'(random_word(stream));

    case (test_name)
      "all_hits": begin
        case_name = "all_hits";
        check_burst = 1'b1;
      end
      "workload": case_name = "workload";
      "misses": begin
        case_name = "misses";
        gap_percent = 20;
      end
      "frames": begin
        case_name = "frames";
        gap_percent = 20;
      end
      "capacity": begin
        case_name = "capacity";
        gap_percent = 20;
      end
      "random": begin
        case_name = "random";
        gap_percent = 5 + random_below(40);
        l1_ready_percent = 40 + random_below(60);
        l1_gap_percent = random_below(30);
      end
      "apb_race": race_run = 1'b1;
      "reset_core": begin
        case_name = "misses";
        gap_percent = 20;
        reset_run = 1'b1;
        reset_core_on = 1'b1;
        test_mode_run = 1'b1;
        reset_total = 50;
      end
      "reset_apb": begin
        case_name = "frames";
        gap_percent = 20;
        reset_run = 1'b1;
        reset_apb_on = 1'b1;
        test_mode_run = 1'b1;
        reset_total = 36;
      end
      "reset_both": begin
        case_name = "random";
        gap_percent = 20;
        reset_run = 1'b1;
        reset_core_on = 1'b1;
        reset_apb_on = 1'b1;
        reset_total = 50;
      end
      default: fail({"unknown test ", test_name});
    endcase
    if ($value$plusargs("case=%s", name))
      case_name = name;
    if ($value$plusargs("resets=%d", value))
      reset_total = int'(value);

    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low = clk_period - clk_high;
    clk_skew = 0.25 * clk_period;
    background_on = reset_run;
    $display("BENCH INFO test %s, case %s, seed %0d, clk %0.3f ns", test_name, race_run ? "built in" : case_name, seed, clk_period);
  endfunction

  // clocks

  task automatic run_clk();
    #(clk_low);
    forever begin
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  endtask

  task automatic run_pclk();
    #(0.1 + 0.001 * real'(random_below(4800, 2)));
    forever begin
      pclk_edge_time = $realtime;
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  endtask

  // outputs change only at an edge of their own clock
  always @(desc_ready or tile_req_valid or tile_req_data or tile_fill_ready or disp_valid or disp_data) begin
    if (clk_checks && !run_finished && $realtime != clk_edge_time)
      fail("a core output changed between clk edges");
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if (apb_checks && !run_finished && $realtime != pclk_edge_time)
      fail("an APB output changed between pclk edges");
  end

  // clk domain

  task automatic run_core_side();
    forever begin
      @(posedge clk);
      edge_desc_valid = desc_valid;
      edge_desc_inject = offer_inject;
      edge_tile_req_ready = tile_req_ready;
      edge_fill_valid = tile_fill_valid;
      edge_fill_stray = stray_driven;
      edge_disp_ready = disp_ready;
      edge_rst_n = rst_n;
      #(clk_skew);
      clk_step();
    end
  endtask

  function automatic void clk_step();
    logic window;
    logic desc_fire;
    logic req_fire;
    logic fill_fire;
    logic disp_fire;

    cycle++;

    // window is the synchronized core reset that gates the outputs seen at this edge
    window = core_reset;
    core_reset = !sync_first;
    sync_first = edge_rst_n;

    if (clk_checks) begin
      if (window) begin
        if (held_desc_ready !== 1'b0 || held_req_valid !== 1'b0 || held_fill_ready !== 1'b0 || held_disp_valid !== 1'b0)
          fail($sformatf("handshake output not low inside the core reset (desc_ready %b, tile_req_valid %b, tile_fill_ready %b, disp_valid %b)",
            held_desc_ready, held_req_valid, held_fill_ready, held_disp_valid));
      end else begin
        // ready may come back a cycle late, since no fill can be due before the first request
        if (held_fill_ready !== 1'b1 && edges_after_reset > 2)
          fail("tile_fill_ready not high outside reset");
        if ($isunknown({held_desc_ready, held_req_valid, held_disp_valid}))
          fail("handshake output unknown after reset");
      end
    end

    desc_fire = clk_checks && edge_desc_valid && held_desc_ready === 1'b1;
    req_fire = clk_checks && held_req_valid === 1'b1 && edge_tile_req_ready;
    fill_fire = clk_checks && edge_fill_valid && held_fill_ready === 1'b1;
    disp_fire = clk_checks && held_disp_valid === 1'b1 && edge_disp_ready;

    // senders hold valid and data until the beat moves
    if (clk_checks && !core_reset) begin
      if (held_req_valid === 1'b1 && !edge_tile_req_ready && (tile_req_valid !== 1'b1 || tile_req_data !== held_req_data))
        fail("tile request withdrawn or changed before it was taken");
      if (held_disp_valid === 1'b1 && !edge_disp_ready && (disp_valid !== 1'b1 || disp_data !== held_disp_data))
        fail("dispatch entry withdrawn or changed before it was taken");
    end

    if (check_burst && mark_open && mark_started && held_desc_ready !== 1'b1)
      fail("desc_ready fell inside the measured all-hit burst");

    if (req_fire) begin
      l1_accept(held_req_data);
      if (mark_open && mark_started && !reset_run)
        mark_requests++;
    end
    if (fill_fire && edge_fill_stray)
      stray_left--;
    else if (fill_fire)
      l1_beat_taken();
    if (disp_fire)
      check_entry(held_disp_data);
    if (desc_fire)
      desc_taken();

    edges_after_reset = window ? 0 : edges_after_reset + 1;
    if (core_reset && !window) begin
      received = 0;
      injected_count = 0;
    end
    if (core_reset && !clk_checks)
      clk_checks = 1'b1;

    if (!rst_n && sequence_state != SEQ_HOLD)
      sequence_hold();

    l1_drive();
    disp_ready = random_percent(disp_percent);
    sequence_cycle();
    sequence_advance();
    desc_drive();
    finish_check();

    held_desc_ready = desc_ready;
    held_req_valid = tile_req_valid;
    held_req_data = tile_req_data;
    held_fill_ready = tile_fill_ready;
    held_disp_valid = disp_valid;
    held_disp_data = disp_data;

    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("no progress for %0d cycles: record %0d of %0d (state %s), %0d of %0d entries, %0d requests outstanding",
        STALL_LIMIT, record_index, record_count, sequence_state.name(), received, expected_count, queue_count));
    if (cycle > cycle_limit)
      fail("cycle limit reached");
    if (error_count > 0)
      finish_run();
  endfunction

  function automatic void check_entry(logic [63:0] entry);
    last_progress = cycle;
    entries_total++;
    if (!reset_run && received < expected_count && entry_ordinal[received + 1] >= window_first
        && entry_ordinal[received + 1] <= window_last) begin
      if (out_first_ordinal < 0) begin
        out_first_ordinal = entry_ordinal[received + 1];
        out_first_cycle = cycle;
      end
      out_last_ordinal = entry_ordinal[received + 1];
      out_last_cycle = cycle;
    end
    if (received >= expected_count) begin
      fail($sformatf("dispatch entry %016h beyond the %0d expected", entry, expected_count));
    end else if (entry !== expected[received + 1]) begin
      fail($sformatf("dispatch entry %0d is %016h, expected %016h", received, entry, expected[received + 1]));
    end
    received++;
  endfunction

  // L1 model

  function automatic void l1_accept(logic [39:0] address);
    if (!edge_rst_n)
      return;
    if ($isunknown(address))
      fail("tile request address unknown");
    else if (!tile_index.exists({l1_epoch, address}))
      fail($sformatf("request for tile %010h, which no cluster of the case reaches in epoch %0d", address, l1_epoch));
    if (queue_count == QUEUE_DEPTH) begin
      fail("L1 model queue overflow");
      return;
    end
    queue_addr[queue_tail] = address;
    queue_epoch[queue_tail] = l1_epoch;
    queue_ready[queue_tail] = cycle + 4 + random_below(28);
    queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
    queue_count++;
    requests_total++;
  endfunction

  function automatic void l1_beat_taken();
    if (queue_count == 0) begin
      fail("fill beat sent with no request outstanding");
      return;
    end
    last_beat_index = beat_index;
    last_beat_cycle = cycle;
    beats_total++;
    beat_index++;
    if (beat_index == 4) begin
      beat_index = 0;
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
    end
  endfunction

  function automatic logic [255:0] l1_beat(logic [39:0] address, logic [7:0] epoch, int beat);
    logic [47:0] key;
    key = {epoch, address};
    if (tile_index.exists(key))
      return tiles[tile_index[key]][256*beat +: 256];
    return '0;
  endfunction

  // the L1's queue and return path are reset with rst_n
  function automatic void l1_drive();
    stray_driven = 1'b0;
    if (!rst_n) begin
      queue_head = 0;
      queue_tail = 0;
      queue_count = 0;
      beat_index = 0;
      tile_req_ready = 1'b0;
      tile_fill_valid = 1'b0;
      tile_fill_data = random_wide();
      return;
    end
    tile_req_ready = random_percent(l1_ready_percent);

    // a beat with no request outstanding, which the unit drops and counts
    if (stray_left > 0 && queue_count == 0) begin
      stray_driven = 1'b1;
      tile_fill_valid = 1'b1;
      tile_fill_data = stray_data;
      return;
    end

    if (edge_fill_valid && held_fill_ready !== 1'b1 && queue_count > 0)
      return;
    if (queue_count > 0 && cycle >= queue_ready[queue_head] && !random_percent(l1_gap_percent)) begin
      tile_fill_valid = 1'b1;
      tile_fill_data = l1_beat(queue_addr[queue_head], queue_epoch[queue_head], beat_index);
    end else begin
      tile_fill_valid = 1'b0;
      tile_fill_data = random_wide();
    end
    if (tile_fill_valid && queue_count == 0)
      fail("L1 model drives a fill with no request outstanding");
  endfunction

  // descriptor sequencer

  function automatic void desc_drive();
    if (!rst_n || (sequence_state == SEQ_HOLD && !inject_offer)) begin
      desc_valid = 1'b0;
      offer_inject = 1'b0;
      desc_data = random_wide();
    end else if (inject_offer) begin
      desc_valid = 1'b1;
      offer_inject = 1'b1;
      desc_data = inject_data;
    end else if (sequence_state == SEQ_DESC && desc_gap == 0) begin
      desc_valid = 1'b1;
      offer_inject = 1'b0;
      desc_data = stimulus[record_index][255:0];
    end else begin
      desc_valid = 1'b0;
      offer_inject = 1'b0;
      desc_data = random_wide();
    end
  endfunction

  function automatic void desc_taken();
    last_progress = cycle;
    desc_accepted_total++;
    if (edge_desc_inject) begin
      inject_offer = 1'b0;
      injected_count++;
      return;
    end
    if (sequence_state != SEQ_DESC) begin
      fail("descriptor taken that the bench did not offer");
      return;
    end
    case_desc_accepted++;
    if (!reset_run) begin
      if (stream_first < 0)
        stream_first = cycle;
      stream_last = cycle;
      stream_accepted++;
      if (mark_open) begin
        if (!mark_started) begin
          mark_started = 1'b1;
          mark_first = cycle;
        end
        mark_last = cycle;
        mark_accepted++;
      end
    end
    record_index++;
    sequence_state = SEQ_RUN;
  endfunction

  function automatic void sequence_hold();
    sequence_state = SEQ_HOLD;
    inject_offer = 1'b0;
    desc_valid = 1'b0;
    offer_inject = 1'b0;
  endfunction

  function automatic void sequence_restart(bit inject);
    sequence_generation++;
    record_index = 1;
    sequence_state = SEQ_RUN;
    disp_percent = 100;
    l1_epoch = 8'h00;
    mark_open = 1'b0;
    case_desc_accepted = 0;
    request_pending[0] = 1'b0;
    request_pending[1] = 1'b0;
    request_done[0] = 1'b0;
    request_done[1] = 1'b0;
    if (inject) begin
      // an out-of-range slot is dropped at intake and only counts in CNT_RANGE
      inject_data = random_wide();
      inject_data[199:192] = 8'hFF;
      inject_data[200] = 1'b0;
      inject_offer = 1'b1;
    end
  endfunction

  function automatic void post_request(int channel, logic [303:0] record);
    logic [7:0] kind;
    kind = record[303:296];
    request_write[channel] = kind != KIND_APB_READ;
    request_addr[channel] = record[267:256];
    request_data[channel] = record[31:0];
    request_mask[channel] = (kind == KIND_APB_READ) ? record[63:32] : 32'h0;
    request_error[channel] = (kind == KIND_APB_READ) ? record[64] : record[32];
    request_generation[channel] = sequence_generation;
    request_retries[channel] = 0;
    request_done[channel] = 1'b0;
    request_pending[channel] = 1'b1;
  endfunction

  function automatic void post_poll();
    request_write[0] = 1'b0;
    request_addr[0] = REG_STATUS;
    request_data[0] = 32'h0;
    request_mask[0] = 32'h0;
    request_error[0] = 1'b0;
    request_generation[0] = sequence_generation;
    request_retries[0] = 0;
    request_done[0] = 1'b0;
    request_pending[0] = 1'b1;
  endfunction

  function automatic void next_record();
    record_index++;
    sequence_state = SEQ_RUN;
    last_progress = cycle;
  endfunction

  function automatic void sequence_cycle();
    case (sequence_state)
      SEQ_DESC: begin
        if (desc_gap > 0)
          desc_gap--;
      end
      SEQ_IDLE: begin
        idle_left--;
        if (idle_left <= 0)
          next_record();
      end
      SEQ_DRAIN: begin
        if (received >= drain_target[record_index] && queue_count == 0) begin
          if (drain_left <= 0)
            next_record();
          else
            sequence_state = SEQ_DRAIN_IDLE;
        end
      end
      SEQ_DRAIN_IDLE: begin
        drain_left--;
        if (drain_left <= 0)
          next_record();
      end
      SEQ_APB: begin
        if (request_done[0])
          next_record();
      end
      SEQ_APB_WAIT: begin
        if (!request_pending[1] && !(active_channel == 1))
          next_record();
      end
      SEQ_WAIT_FREE: begin
        if (request_done[0]) begin
          if (request_result[0][3]) begin
            next_record();
          end else if (poll_count >= 400) begin
            fail("shadow bank never became free");
            sequence_state = SEQ_END;
          end else begin
            poll_count++;
            post_poll();
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void sequence_advance();
    logic [303:0] record;
    logic [7:0] kind;
    logic [255:0] payload;

    while (sequence_state == SEQ_RUN) begin
      if (record_index > record_count) begin
        fail("stimulus ran past its last record");
        sequence_state = SEQ_END;
        return;
      end
      record = stimulus[record_index];
      kind = record[303:296];
      payload = record[255:0];
      case (kind)
        KIND_DESC: begin
          desc_gap = (gap_percent > 0 && !mark_open && random_percent(gap_percent)) ? 1 + random_below(4) : 0;
          sequence_state = SEQ_DESC;
        end
        KIND_IDLE: begin
          idle_left = int'(payload[31:0]);
          if (idle_left > 0)
            sequence_state = SEQ_IDLE;
          else
            record_index++;
        end
        KIND_DRAIN: begin
          drain_left = int'(payload[31:0]);
          sequence_state = SEQ_DRAIN;
        end
        KIND_EPOCH: begin
          l1_epoch = payload[7:0];
          record_index++;
        end
        KIND_APB_WRITE, KIND_APB_READ: begin
          post_request(0, record);
          sequence_state = SEQ_APB;
        end
        KIND_DISP_READY: begin
          disp_percent = int'(payload[7:0]);
          if (disp_percent > 100)
            fail("DISP_READY percentage above 100");
          record_index++;
        end
        KIND_MARK_START: begin
          mark_open = 1'b1;
          mark_started = 1'b0;
          mark_accepted = 0;
          mark_requests = 0;
          record_index++;
        end
        KIND_MARK_END: begin
          mark_open = 1'b0;
          mark_done = mark_started;
          record_index++;
        end
        KIND_RACE_WRITE: begin
          if (request_pending[1] || active_channel == 1)
            fail("racing write posted while another is in progress");
          post_request(1, {KIND_APB_WRITE, record[295:0]});
          record_index++;
        end
        KIND_APB_WAIT: sequence_state = SEQ_APB_WAIT;
        KIND_WAIT_FREE: begin
          poll_count = 0;
          post_poll();
          sequence_state = SEQ_WAIT_FREE;
        end
        KIND_END: sequence_state = SEQ_END;
        default: begin
          fail($sformatf("record %0d has unknown kind %02h", record_index, kind));
          sequence_state = SEQ_END;
        end
      endcase
    end
  endfunction

  // APB requester on pclk

  task automatic run_apb_side();
    forever begin
      @(posedge pclk);
      edge_psel = apb_psel;
      edge_penable = apb_penable;
      edge_presetn = presetn;
      #(pclk_skew);
      apb_step();
    end
  endtask

  function automatic void apb_step();
    logic window;

    pcycle++;

    // window is the synchronized APB reset that gates the outputs seen at this edge
    window = apb_reset;
    apb_reset = !apb_sync_first;
    apb_sync_first = edge_presetn;
    if (apb_reset && clk_checks)
      apb_checks = 1'b1;
    if (apb_checks && window && (held_pready !== 1'b0 || held_pslverr !== 1'b0))
      fail($sformatf("APB output not low inside the APB reset (apb_pready %b, apb_pslverr %b)", held_pready, held_pslverr));

    if (!apb_directed) begin
      if (!presetn) begin
        if (active_channel == 0 || active_channel == 1) begin
          if (transfer_generation == sequence_generation)
            request_pending[active_channel] = 1'b1;
        end
        active_channel = -1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_gap = 0;
      end else if (edge_psel && !edge_penable) begin
        apb_penable = 1'b1;
      end else if (edge_psel && edge_penable && held_pready === 1'b1) begin
        apb_complete(held_prdata, held_pslverr);
        apb_penable = 1'b0;
        apb_gap = random_below(4, 1);
        if (apb_gap == 0)
          apb_start();
        if (active_channel < 0)
          apb_psel = 1'b0;
      end else if (edge_psel && edge_penable) begin
        if (pcycle - transfer_start_pcycle > 400) begin
          fail($sformatf("APB access to %03h never completed", transfer_addr));
          active_channel = -1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end else if (active_channel < 0) begin
        if (apb_gap > 0)
          apb_gap--;
        else
          apb_start();
      end

      if (!apb_psel) begin
        apb_paddr = 12'(random_word(1));
        apb_pwdata = random_word(1);
        apb_pwrite = random_percent(50, 1);
      end
    end

    held_pready = apb_pready;
    held_prdata = apb_prdata;
    held_pslverr = apb_pslverr;
  endfunction

  function automatic void apb_start(bit background_now = 1'b0);
    int channel;
    channel = -1;
    if (active_channel >= 0 || !presetn || apb_directed)
      return;
    if (request_pending[0])
      channel = 0;
    else if (request_pending[1])
      channel = 1;
    else if (background_on && rst_n && (background_now || random_percent(50, 1)))
      channel = 2;
    if (channel < 0)
      return;

    active_channel = channel;
    if (channel == 2) begin
      transfer_write = 1'b0;
      transfer_addr = REG_ID;
      transfer_data = ID_VALUE;
      transfer_mask = ID_MASK;
      transfer_error = 1'b0;
      transfer_generation = -1;
    end else begin
      request_pending[channel] = 1'b0;
      transfer_write = request_write[channel];
      transfer_addr = request_addr[channel];
      transfer_data = request_data[channel];
      transfer_mask = request_mask[channel];
      transfer_error = request_error[channel];
      transfer_generation = request_generation[channel];
    end

    // the low address bits are ignored by the design, so they are drawn at random
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = transfer_write;
    apb_paddr = {transfer_addr[11:2], 2'(random_word(1))};
    apb_pwdata = transfer_write ? transfer_data : random_word(1);
    transfer_start_time = $realtime;
    transfer_start_pcycle = pcycle;
    transfers_started++;
  endfunction

  // an access that met the core reset on the APB side must fail, and one near a reset may end either way
  function automatic void reset_nearness(real start, real finish, output bit strict, output bit near);
    real known;
    strict = 1'b0;
    near = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (reset_fall[i] < 0.0)
        continue;
      known = reset_fall[i] + 2.0 * clk_period + 3.0 * pclk_period;
      if (start >= known && start <= reset_rise[i] && start >= apb_rise + 3.0 * pclk_period)
        strict = 1'b1;
      if (start < reset_fall[i] && finish > known + 2.0 * pclk_period)
        strict = 1'b1;
      if (finish >= reset_fall[i] && start <= reset_rise[i] + 4.0 * clk_period + 5.0 * pclk_period)
        near = 1'b1;
    end
  endfunction

  function automatic void apb_complete(logic [31:0] read_data, logic error);
    int channel;
    bit strict;
    bit near;
    logic [31:0] want;

    channel = active_channel;
    active_channel = -1;
    transfers_done++;
    last_progress = cycle;
    reset_nearness(transfer_start_time, $realtime, strict, near);

    if ($isunknown(error)) begin
      fail($sformatf("apb_pslverr unknown at the end of an access to %03h", transfer_addr));
      return;
    end
    if (!near && !error)
      transfer_cycles = $rtoi(($realtime - transfer_start_time) / clk_period);
    if (error && !transfer_write && read_data !== 32'h0)
      fail($sformatf("read of %03h with pslverr returned %08h, not 0", transfer_addr, read_data));
    if (strict && !error)
      fail($sformatf("APB access to %03h completed without pslverr while the core was in reset", transfer_addr));

    if (channel == 2) begin
      if (strict || (near && error))
        return;
      if (error)
        fail($sformatf("ID read begun at %0.3f ns completed with pslverr (APB reset released at %0.3f ns)", transfer_start_time, apb_rise));
      else if (((read_data ^ transfer_data) & transfer_mask) !== 32'h0)
        fail($sformatf("ID read %08h, expected %08h", read_data, transfer_data));
      return;
    end

    // an access begun before a core reset belongs to a stream that is replayed
    if (transfer_generation != sequence_generation)
      return;

    // an access that reaches the core while it leaves reset fails with no effect, so it is repeated
    if (near && error && !transfer_error) begin
      request_retries[channel]++;
      if (request_retries[channel] > 64)
        fail($sformatf("APB access to %03h kept failing after reset", transfer_addr));
      request_pending[channel] = 1'b1;
      return;
    end

    if (error !== transfer_error) begin
      fail($sformatf("APB %s of %03h completed with pslverr %b, expected %b",
        transfer_write ? "write" : "read", transfer_addr, error, transfer_error));
    end else if (!transfer_write && !error) begin
      want = transfer_data;
      if (transfer_addr[11:2] == REG_CNT_RANGE[11:2])
        want = want + 32'(injected_count);
      if (((read_data ^ want) & transfer_mask) !== 32'h0)
        fail($sformatf("APB read of %03h returned %08h, expected %08h under mask %08h",
          transfer_addr, read_data, want, transfer_mask));
    end
    request_result[channel] = read_data;
    request_done[channel] = 1'b1;
  endfunction

  // resets

  function automatic void note_core_fall();
    reset_fall[0] = reset_fall[1];
    reset_rise[0] = reset_rise[1];
    reset_fall[1] = $realtime;
    reset_rise[1] = 1.0e18;
  endfunction

  function automatic void release_core(bit inject, bit start = 1'b1);
    rst_n = 1'b1;
    reset_rise[1] = $realtime;
    if (!start)
      return;
    sequence_restart(inject);
    sequence_advance();
    desc_drive();
    if (desc_valid)
      reset_first_desc++;
    if (active_channel < 0 && presetn) begin
      apb_start();
      if (active_channel >= 0)
        reset_first_apb++;
    end
  endfunction

  function automatic void release_apb();
    presetn = 1'b1;
    apb_rise = $realtime;
    if (active_channel < 0) begin
      apb_start(1'b1);
      if (active_channel >= 0)
        reset_first_apb++;
    end
  endfunction

  task automatic wait_clk_steps(int count);
    repeat (count) begin
      @(posedge clk);
      #(clk_skew + 0.002);
    end
  endtask

  // test-mode resets

  task automatic wait_pclk_steps(int count);
    repeat (count) begin
      @(posedge pclk);
      #(pclk_skew + 0.002);
    end
  endtask

  // clocks run and valid inputs stay low across a change of test_mode, whose reset paths differ
  task automatic settle_clocks();
    wait_clk_steps(8);
    wait_pclk_steps(3);
  endtask

  task automatic directed_access(bit write, logic [11:0] address, logic [31:0] data,
                                 output logic [31:0] read_data, output logic error);
    int waited;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {address[11:2], 2'(random_word(1))};
    apb_pwdata = write ? data : random_word(1);
    wait_pclk_steps(1);

    apb_penable = 1'b1;
    waited = 0;
    while (held_pready !== 1'b1 && waited < 400) begin
      wait_pclk_steps(1);
      waited++;
    end
    read_data = held_prdata;
    error = held_pslverr;
    if (held_pready !== 1'b1) begin
      fail($sformatf("test-mode APB access to %03h never completed", address));
      error = 1'bx;
    end

    wait_pclk_steps(1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    directed_total++;
    last_progress = cycle;
  endtask

  task automatic directed_write(logic [11:0] address, logic [31:0] data, bit error_expected);
    logic [31:0] read_data;
    logic error;
    directed_access(1'b1, address, data, read_data, error);
    if (error !== error_expected)
      fail($sformatf("test-mode APB write of %03h completed with pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic directed_read(logic [11:0] address, logic [31:0] data, logic [31:0] mask, bit error_expected);
    logic [31:0] read_data;
    logic error;
    directed_access(1'b0, address, 32'h0, read_data, error);
    if (error !== error_expected)
      fail($sformatf("test-mode APB read of %03h completed with pslverr %b, expected %b", address, error, error_expected));
    else if (error && read_data !== 32'h0)
      fail($sformatf("test-mode APB read of %03h with pslverr returned %08h, not 0", address, read_data));
    else if (!error && ((read_data ^ data) & mask) !== 32'h0)
      fail($sformatf("test-mode APB read of %03h returned %08h, expected %08h under mask %08h", address, read_data, data, mask));
  endtask

  task automatic offer_descriptor(logic [255:0] word);
    int waited;

    inject_data = word;
    inject_offer = 1'b1;
    waited = 0;
    while (inject_offer && waited < 2000) begin
      wait_clk_steps(1);
      waited++;
    end
    if (inject_offer) begin
      fail($sformatf("directed descriptor for slot %0d not taken", word[199:192]));
      inject_offer = 1'b0;
    end
  endtask

  task automatic offer_out_of_range();
    logic [255:0] word;

    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = random_word(2);
    word[199:192] = 8'hFF;
    word[200] = 1'b0;
    offer_descriptor(word);
  endtask

  // in test_mode the core reset acts straight from rst_n and clears every register
  task automatic test_mode_core(real core_hold);
    logic [11:0] capacity_address;
    logic [15:0] capacity;
    logic [31:0] camera;
    real fall;

    capacity_address = REG_CAPACITY + 12'(4 * random_below(DRAW_SLOTS, 2));
    capacity = 16'(random_word(2)) | 16'h0001;
    camera = random_word(2) | 32'h4000_0000;

    repeat (3)
      offer_out_of_range();
    directed_write(capacity_address, 32'(capacity), 1'b0);
    directed_write(REG_CAM_X, camera, 1'b0);
    directed_read(capacity_address, 32'(capacity), 32'hFFFF, 1'b0);
    directed_read(REG_CAM_X, camera, 32'hFFFF_FFFF, 1'b0);
    directed_read(REG_CNT_RANGE, 32'd3, 32'hFFFF_FFFF, 1'b0);
    directed_write(REG_COMMIT, 32'h1, 1'b0);
    directed_read(REG_STATUS, 32'h2, 32'hF, 1'b0);

    rst_n = 1'b0;
    note_core_fall();
    fall = $realtime;
    wait_pclk_steps(3);
    directed_read(capacity_address, 32'h0, 32'h0, 1'b1);
    if ($realtime - fall < core_hold)
      #(core_hold - ($realtime - fall));
    rst_n = 1'b1;
    reset_rise[1] = $realtime;

    wait_clk_steps(8);
    wait_pclk_steps(4);
    directed_read(REG_ID, ID_VALUE, ID_MASK, 1'b0);
    directed_read(REG_STATUS, 32'h8, 32'hF, 1'b0);
    directed_read(capacity_address, 32'h0, 32'hFFFF, 1'b0);
    directed_read(REG_CAM_X, 32'h0, 32'hFFFF_FFFF, 1'b0);
    for (logic [11:0] address = REG_CNT_RANGE; address <= REG_CNT_FRAMES; address += 12'h4)
      directed_read(address, 32'h0, 32'hFFFF_FFFF, 1'b0);
  endtask

  // in test_mode the APB reset acts straight from presetn, so an access offered as it falls is never taken
  task automatic test_mode_apb();
    logic [11:0] capacity_address;
    logic [15:0] kept;
    logic [15:0] offered;

    capacity_address = REG_CAPACITY + 12'(4 * random_below(DRAW_SLOTS, 2));
    kept = 16'(random_word(2)) | 16'h0001;
    offered = ~kept;

    directed_write(capacity_address, 32'(kept), 1'b0);
    directed_read(capacity_address, 32'(kept), 32'hFFFF, 1'b0);

    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = {capacity_address[11:2], 2'(random_word(1))};
    apb_pwdata = 32'(offered);
    wait_pclk_steps(1);
    apb_penable = 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (held_pready !== 1'b0 || held_pslverr !== 1'b0)
        fail($sformatf("APB access offered in test mode with presetn low was answered (apb_pready %b, apb_pslverr %b)",
          held_pready, held_pslverr));
      wait_pclk_steps(1);
    end

    // the requester is in reset too and abandons the access
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_pclk_steps(2);
    presetn = 1'b1;
    apb_rise = $realtime;

    wait_pclk_steps(4);
    directed_read(REG_ID, ID_VALUE, ID_MASK, 1'b0);
    directed_read(capacity_address, 32'(kept), 32'hFFFF, 1'b0);
    directed_write(capacity_address, 32'(offered), 1'b0);
    directed_read(capacity_address, 32'(offered), 32'hFFFF, 1'b0);
  endtask

  task automatic run_test_mode(real core_hold);
    longint give_up;

    give_up = pcycle + 400;
    do
      wait_pclk_steps(1);
    while (active_channel >= 0 && pcycle < give_up);
    if (active_channel >= 0)
      fail("APB requester never idle before the test-mode resets");
    apb_directed = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    settle_clocks();
    test_mode = 1'b1;
    settle_clocks();
    if (reset_core_on)
      test_mode_core(core_hold);
    if (reset_apb_on)
      test_mode_apb();
    settle_clocks();
    test_mode = 1'b0;
    settle_clocks();
  endtask

  // reset through closed clock gates

  localparam int GATE_REGISTERS = 26 + 3 * DRAW_SLOTS;

  logic [31:0] gate_before [GATE_REGISTERS];
  logic [31:0] gate_camera [3];
  int gate_capacity [DRAW_SLOTS];
  int gate_count [DRAW_SLOTS];
  logic [31:0] gate_id = 32'hE000_0000;

  // ID, STATUS, the counters, the shadow constants, then capacity, count and snapshot of every slot
  function automatic logic [11:0] gate_address(int n);
    if (n < 2)
      return 12'(4 * n);
    if (n < 10)
      return REG_CNT_RANGE + 12'(4 * (n - 2));
    if (n < 26)
      return REG_CAM_X + 12'(4 * (n - 10));
    return REG_CAPACITY + 12'(12'h200 * ((n - 26) / DRAW_SLOTS)) + 12'(4 * ((n - 26) % DRAW_SLOTS));
  endfunction

  function automatic logic [31:0] gate_reset_value(int n);
    if (n == 0)
      return ID_VALUE;
    if (n == 1)
      return 32'h8;
    return 32'h0;
  endfunction

  function automatic logic [31:0] gate_float(int low, int high);
    logic [31:0] bits;
    bits = random_word(2);
    bits[30:23] = 8'(low + random_below(high - low + 1, 2));
    return bits;
  endfunction

  task automatic gate_read(int n, output logic [31:0] data);
    logic error;
    directed_access(1'b0, gate_address(n), 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of %03h in the reset check completed with pslverr %b", gate_address(n), error));
  endtask

  // a cluster at the camera is kept whatever the rotation, and one at the origin with cutoff -1 faces
  // away, since the camera is at least 8 units from the origin
  task automatic gate_cluster(int slot, bit frame_start = 1'b0, bit face_away = 1'b0);
    logic [255:0] word;

    word = '0;
    if (!face_away) begin
      word[31:0] = gate_camera[0];
      word[63:32] = gate_camera[1];
      word[95:64] = gate_camera[2];
    end
    word[127:96] = FP32_ONE;
    word[159:152] = face_away ? 8'h81 : 8'h7F;
    word[191:160] = gate_id;
    word[199:192] = 8'(slot);
    word[200] = frame_start;

    if (frame_start) begin
      for (int s = 0; s < DRAW_SLOTS; s++)
        gate_count[s] = 0;
    end else if (!face_away && slot < DRAW_SLOTS && gate_count[slot] < gate_capacity[slot]) begin
      expected_count++;
      expected[expected_count] = {8'h00, 16'(gate_count[slot]), 8'(slot), gate_id};
      gate_count[slot]++;
    end
    gate_id++;
    offer_descriptor(word);
  endtask

  task automatic gate_fill_shadow(bit clusters);
    logic [31:0] data;

    for (int k = 0; k < 16; k++) begin
      if (k < 3)
        data = gate_float(130, 140);
      else if (k == 12)
        data = gate_float(100, 150) & 32'h7FFF_FFFF;
      else if (k == 15)
        data = random_word(2) | 32'h1;
      else
        data = gate_float(100, 150);
      if (clusters && k < 3)
        gate_camera[k] = data;
      directed_write(REG_CAM_X + 12'(4 * k), data, 1'b0);
    end

    // slot 0 gets room for two, so its third cluster is dropped as full
    for (int s = 0; s < DRAW_SLOTS; s++) begin
      data = (s == 0) ? 32'd2 : 32'(8 + random_below(1000, 2));
      if (clusters)
        gate_capacity[s] = int'(data);
      directed_write(REG_CAPACITY + 12'(4 * s), data, 1'b0);
    end
    directed_write(REG_COMMIT, 32'h1, 1'b0);
  endtask

  task automatic gate_wait_free();
    logic [31:0] status;
    logic error;

    for (int i = 0; i < 200; i++) begin
      directed_access(1'b0, REG_STATUS, 32'h0, status, error);
      if (error === 1'b0 && status[3])
        return;
      if (error === 1'b0 && status[1])
        gate_cluster(255, 1'b1);
    end
    fail("shadow bank never became free in the reset check");
  endtask

  task automatic gate_drain();
    longint give_up;

    give_up = cycle + 20000;
    while ((received != expected_count || queue_count != 0 || stray_left != 0) && cycle < give_up)
      wait_clk_steps(1);
    if (received != expected_count || stray_left != 0)
      fail($sformatf("reset check traffic did not drain: %0d of %0d entries, %0d stray beats left",
        received, expected_count, stray_left));
    wait_clk_steps(40);
  endtask

  // presetn falls while a write's setup phase is on the bus. Sampled at the first pclk edge after the fall,
  // the write never reaches the core, because its request crosses to clk at the same edges as the APB reset
  // copy, which clears the core side of the crossing. Sampled before the fall, it has started in the core
  // and is carried out.
  task automatic check_abandoned_writes(real apb_hold);
    logic [11:0] address;
    logic [15:0] held;
    logic [15:0] offered;
    logic [31:0] data;
    real setup_edge;
    real fall;
    bit sampled;

    gate_cluster(255, 1'b1);
    gate_wait_free();
    address = REG_CAPACITY + 12'(4 * random_below(DRAW_SLOTS, 2));
    gate_read(26 + int'(address[6:2]), data);
    held = data[15:0];

    for (int i = 0; i < 16; i++) begin
      sampled = (i % 2) == 1;
      offered = held ^ 16'(1 + random_below(65535, 2));
      wait_pclk_steps(1);
      setup_edge = pclk_edge_time + pclk_period;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = {address[11:2], 2'(random_word(1))};
      apb_pwdata = 32'(offered);
      if (sampled) begin
        wait_pclk_steps(1);
        apb_penable = 1'b1;
        fall = setup_edge + 1.2 + 0.001 * real'(random_below(3600, 2));
      end else begin
        fall = setup_edge - 0.1 - 0.001 * real'(random_below(3700, 2));
      end
      #(fall - $realtime);
      presetn = 1'b0;
      apb_resets++;

      // the requester is reset too and drops the access at its next edge
      wait_pclk_steps(1);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if ($realtime - fall < apb_hold)
        #(apb_hold - ($realtime - fall));
      release_apb();
      wait_clk_steps(8);
      wait_pclk_steps(6);

      gate_read(26 + int'(address[6:2]), data);
      if (data[15:0] !== (sampled ? offered : held))
        fail($sformatf("write of %04h to %03h with presetn falling %0.3f ns %s its setup edge left %04h, expected %04h",
          offered, address, sampled ? fall - setup_edge : setup_edge - fall, sampled ? "after" : "before",
          data[15:0], sampled ? offered : held));
      held = data[15:0];
    end
  endtask

  // every register first holds a value other than its reset value, then traffic stops and one reset acts
  task automatic check_gated_reset(real core_hold, real apb_hold);
    longint give_up;
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask;
    int saved_injected;
    int case_entries;
    bit core;
    bit apb;

    core = reset_core_on;
    apb = reset_apb_on;

    give_up = cycle + 400000;
    while (!(sequence_state == SEQ_END && received == expected_count && queue_count == 0
             && !request_pending[0] && !request_pending[1] && !inject_offer) && cycle < give_up)
      wait_clk_steps(1);
    if (cycle >= give_up)
      fail("case did not finish before the reset check");

    give_up = pcycle + 400;
    do
      wait_pclk_steps(1);
    while (active_channel >= 0 && pcycle < give_up);
    if (active_channel >= 0)
      fail("APB requester never idle before the reset check");
    apb_directed = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_pclk_steps(2);
    saved_injected = injected_count;
    case_entries = expected_count;

    // both banks, counts, snapshots and all eight counters away from reset
    gate_wait_free();
    gate_fill_shadow(1'b1);
    gate_cluster(255, 1'b1);
    offer_out_of_range();
    gate_cluster(0, 1'b0, 1'b1);
    for (int s = 0; s < DRAW_SLOTS; s++)
      repeat (s == 0 ? 3 : 1 + random_below(3, 2))
        gate_cluster(s);
    gate_cluster(255, 1'b1);
    for (int s = 0; s < DRAW_SLOTS; s++)
      repeat (1 + random_below(2, 2))
        gate_cluster(s);
    gate_drain();
    for (int i = 0; i < 8; i++)
      stray_data[32*i +: 32] = random_word(2);
    stray_left = 2;
    gate_drain();
    gate_wait_free();
    gate_fill_shadow(1'b0);

    for (int n = 0; n < GATE_REGISTERS; n++) begin
      gate_read(n, gate_before[n]);
      if (n > 0 && gate_before[n] === gate_reset_value(n))
        fail($sformatf("register %03h holds its reset value before the reset check, so the check shows nothing", gate_address(n)));
    end

    // idle, then the reset alone at a random phase
    wait_clk_steps(20 + random_below(40, 2));
    #(0.001 * real'(random_below($rtoi(clk_period * 600.0), 2)));
    if (core) begin
      rst_n = 1'b0;
      note_core_fall();
      core_resets++;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_resets++;
    end
    #(larger(core ? core_hold : 0.0, apb ? apb_hold : 0.0));
    if (core)
      release_core(1'b0, 1'b0);
    if (apb)
      release_apb();
    wait_clk_steps(8);
    wait_pclk_steps(6);

    // a core reset clears every register, an APB reset alone none of them
    for (int n = 0; n < GATE_REGISTERS; n++) begin
      gate_read(n, data);
      want = core ? gate_reset_value(n) : gate_before[n];
      mask = (n == 0) ? ID_MASK : 32'hFFFF_FFFF;
      if (((data ^ want) & mask) !== 32'h0)
        fail($sformatf("after %s reset, %03h reads %08h, expected %08h", core ? "a core" : "an APB",
          gate_address(n), data, want));
    end

    // bank 0 is read after one swap
    if (core) begin
      directed_write(REG_COMMIT, 32'h1, 1'b0);
      gate_cluster(255, 1'b1);
      gate_wait_free();
      for (int n = 10; n < 26 + DRAW_SLOTS; n++) begin
        gate_read(n, data);
        if (data !== 32'h0)
          fail($sformatf("after a core reset and one swap, %03h of bank 0 reads %08h, expected 0", gate_address(n), data));
      end
    end

    if (!core)
      check_abandoned_writes(apb_hold);

    apb_directed = 1'b0;
    if (core) begin
      // the run ends with the case replayed after an ordinary reset, as after every other one
      expected_count = case_entries;
      rst_n = 1'b0;
      note_core_fall();
      core_resets++;
      if (apb) begin
        presetn = 1'b0;
        apb_resets++;
      end
      #(larger(core_hold, apb ? apb_hold : 0.0));
      release_core(1'b1);
      if (apb)
        release_apb();
    end else begin
      injected_count = saved_injected;
    end
  endtask

  task automatic run_resets();
    real core_hold;
    real apb_hold;
    real core_release;
    real apb_release;
    int threshold;
    int offset;
    int span;
    int beat;
    longint started;
    longint give_up;
    bit by_beat;
    int sweep_index;

    sweep_index = 0;
    core_hold = larger(24.0 * clk_period, 4.0 * pclk_period) + 0.001;
    apb_hold = larger(4.0 * pclk_period, 8.0 * clk_period) + 0.001;

    // power-on reset
    reset_fall[0] = -1.0;
    reset_rise[0] = -1.0;
    reset_fall[1] = 0.0;
    reset_rise[1] = 1.0e18;
    core_release = 30.0 * clk_period + 0.001 * real'(random_below(3000, 2));
    apb_release = 6.0 * pclk_period + 0.001 * real'(random_below(3000, 2));
    if (core_release < apb_release) begin
      #(core_release);
      release_core(1'b0, !test_mode_run);
      #(apb_release - core_release);
      release_apb();
    end else begin
      #(apb_release);
      release_apb();
      #(core_release - apb_release);
      release_core(1'b0, !test_mode_run);
    end

    // the case starts after the test-mode resets and an ordinary reset of both sides
    if (test_mode_run) begin
      run_test_mode(core_hold);
      rst_n = 1'b0;
      note_core_fall();
      presetn = 1'b0;
      apb_directed = 1'b0;
      if (core_hold < apb_hold) begin
        #(core_hold);
        release_core(1'b0);
        #(apb_hold - core_hold);
        release_apb();
      end else begin
        #(apb_hold);
        release_apb();
        #(core_hold - apb_hold);
        release_core(1'b0);
      end
    end

    for (int index = 0; index < reset_total; index++) begin

      // the design answers at least one access between resets
      started = transfers_done;
      give_up = cycle + 20000;
      while (transfers_done == started && cycle < give_up)
        wait_clk_steps(1);

      // mid-traffic
      if (reset_core_on) begin
        threshold = 1 + random_below(case_descriptors > 80 ? 64 : (case_descriptors > 2 ? case_descriptors - 1 : 1), 2);
        give_up = cycle + 200000;
        while (case_desc_accepted < threshold && sequence_state != SEQ_END && cycle < give_up)
          wait_clk_steps(1);
      end else begin
        give_up = cycle + 200000;
        while (longint'(case_desc_accepted) * longint'(reset_total + 1) < longint'(case_descriptors) * longint'(index + 1)
               && sequence_state != SEQ_END && cycle < give_up)
          wait_clk_steps(1);
      end

      // every fifth core reset lands in a fill beat, the others sweep an APB transfer
      by_beat = reset_core_on && (index % 5) == 4;
      if (by_beat) begin
        beat = (index / 5) % 4;
        give_up = cycle + 3000;
        do
          wait_clk_steps(1);
        while (!(last_beat_cycle == cycle && last_beat_index == beat) && cycle < give_up);
        #(0.001 * real'(random_below($rtoi(clk_period * 600.0), 2)));
      end else begin
        span = transfer_cycles + 3;
        if (span < 8)
          span = 8;
        offset = sweep_index % span;
        sweep_index++;
        started = transfers_started;
        give_up = cycle + 3000;
        while (transfers_started == started && cycle < give_up)
          wait_clk_steps(1);
        repeat (offset)
          wait_clk_steps(1);
        #(0.001 * real'(random_below($rtoi(clk_period * 600.0), 2)));
      end

      if (reset_core_on && reset_apb_on) begin
        rst_n = 1'b0;
        note_core_fall();
        presetn = 1'b0;
        core_resets++;
        apb_resets++;
        if (core_hold < apb_hold) begin
          #(core_hold);
          release_core(1'b1);
          #(apb_hold - core_hold);
          release_apb();
        end else begin
          #(apb_hold);
          release_apb();
          #(core_hold - apb_hold);
          release_core(1'b1);
        end
      end else if (reset_core_on) begin
        rst_n = 1'b0;
        note_core_fall();
        core_resets++;
        #(core_hold);
        release_core(1'b1);
      end else begin
        presetn = 1'b0;
        apb_resets++;
        #(apb_hold);
        release_apb();
      end
    end
    if (reset_run)
      check_gated_reset(core_hold, apb_hold);
    resets_done = 1'b1;
  endtask

  // end of run

  function automatic void finish_check();
    if (!final_phase) begin
      if (sequence_state == SEQ_END && resets_done && received == expected_count && queue_count == 0
          && !request_pending[0] && !request_pending[1] && !inject_offer) begin
        final_phase = 1'b1;
        final_left = 400;
        background_on = 1'b0;
      end
    end else if (final_left > 0) begin
      final_left--;
    end else if (active_channel < 0) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    real figure;
    real misses;
    real bound;
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("BENCH INFO %0d clk cycles, %0d descriptors taken, %0d entries, %0d tile requests, %0d fill beats, %0d APB accesses",
      cycle, desc_accepted_total, entries_total, requests_total, beats_total, transfers_done);
    if (reset_run)
      $display("BENCH INFO %0d core resets, %0d APB resets, %0d first-cycle descriptors, %0d first-cycle APB accesses, transfer %0d clk cycles, %0d directed accesses",
        core_resets, apb_resets, reset_first_desc, reset_first_apb, transfer_cycles, directed_total);
    if (error_count == 0) begin
      if (test_name == "all_hits") begin
        if (!mark_done || mark_accepted == 0) begin
          fail("no measured burst between MARK_START and MARK_END");
        end else begin
          figure = real'(mark_accepted) / real'(mark_last - mark_first + 1);
          $display("FIGURE hit_clusters_per_cycle %0.4f", figure);
        end
      end
      if (test_name == "misses") begin
        if (!mark_done || mark_accepted == 0 || out_first_ordinal < 0 || out_last_cycle == out_first_cycle) begin
          fail("no measured miss window between MARK_START and MARK_END");
        end else begin
          figure = real'(out_last_ordinal - out_first_ordinal) / real'(out_last_cycle - out_first_cycle);
          misses = real'(mark_requests) / real'(mark_accepted);
          bound = 1.0 / (1.0 + 4.0 * misses);
          $display("FIGURE miss_clusters_per_cycle %0.4f", figure);
          $display("FIGURE misses_per_cluster %0.4f", misses);
          $display("BENCH INFO miss window: %0d clusters taken in %0d cycles with %0d tile requests, %0d clusters dispatched in %0d cycles, bound 1/(1+4m) = %0.4f",
            mark_accepted, mark_last - mark_first + 1, mark_requests, out_last_ordinal - out_first_ordinal,
            out_last_cycle - out_first_cycle, bound);
          if (misses < 0.05)
            fail($sformatf("miss window has %0.4f misses a cluster, below 0.05", misses));
          if (figure < 0.9 * bound)
            fail($sformatf("miss-path throughput %0.4f clusters a cycle is below 0.9 of the bound %0.4f", figure, bound));
        end
      end
      if (test_name == "workload") begin
        if (stream_accepted == 0) begin
          fail("no descriptor was taken");
        end else begin
          figure = real'(stream_accepted) / real'(stream_last - stream_first + 1);
          $display("FIGURE clusters_per_cycle %0.4f", figure);
        end
      end
      if (received != expected_count)
        fail($sformatf("%0d dispatch entries arrived, %0d expected", received, expected_count));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  initial begin
    for (int channel = 0; channel < 3; channel++) begin
      request_pending[channel] = 1'b0;
      request_done[channel] = 1'b0;
      request_retries[channel] = 0;
    end
    configure();
    if (race_run)
      build_race();
    else if (error_count == 0)
      load_case();
    if (error_count > 0) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "BENCH FAIL");
    end
    fork
      run_clk();
      run_pclk();
      run_core_side();
      run_apb_side();
      run_resets();
    join_none
  end

endmodule
