`timescale 1ps/1ps

module apb_reset_tb;

  localparam int DRAW_SLOTS = 16;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAM_X = 12'h100;
  localparam logic [31:0] ID_VALUE = {16'hCC01, 8'h00, 8'(DRAW_SLOTS)};

  // bounds of the rst_n table, in clk and pclk cycles
  localparam int FALL_EITHER_CLK = 3;
  localparam int FALL_EITHER_PCLK = 5;
  localparam int RISE_ERROR_CLK = 1;
  localparam int RISE_ERROR_PCLK = 0;
  localparam int RISE_NORMAL_CLK = 3;
  localparam int RISE_NORMAL_PCLK = 2;

  // minimum low times
  localparam int CORE_RESET_CLK = 24;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_CLK = 8;
  localparam int APB_RESET_PCLK = 4;

  // sweeps run this far past the table on each side
  localparam int MARGIN_CLK = 2;
  localparam int MARGIN_PCLK = 2;
  localparam int STEPS_PER_PERIOD = 3;

  localparam int HANG_PCLK = 400;
  localparam longint UNSET = longint'(1) <<< 40;
  localparam int REPORT_LIMIT = 20;

  // clock pairs in ps, the fourth with pclk locked to three clk cycles
  localparam int PAIRS = 5;
  localparam longint CLK_PS [PAIRS] = '{943, 943, 943, 943, 2500};
  localparam longint PCLK_PS [PAIRS] = '{5000, 1000, 700, 2829, 1000};

  // table rows, with the case before any reset first
  localparam int BEFORE_FALL = 0;
  localparam int FALL_EITHER = 1;
  localparam int FALL_ERROR = 2;
  localparam int RISE_ERROR = 3;
  localparam int RISE_EITHER = 4;
  localparam int RISE_NORMAL = 5;
  localparam int ROWS = 6;
  localparam int UNCLASSIFIED = -1;

  localparam int EXPECT_NORMAL = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;

  logic desc_valid;
  logic desc_ready;
  logic [255:0] desc_data;
  logic tile_req_valid;
  logic tile_req_ready;
  logic [39:0] tile_req_data;
  logic tile_fill_valid;
  logic tile_fill_ready;
  logic [255:0] tile_fill_data;
  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ccu #(
    .DRAW_SLOTS (DRAW_SLOTS)
  ) u_ccu (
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

  typedef struct {
    int pair_index;
    int number;
    bit rise;
    bit write;
    longint offset;
    longint fall_time;
    longint rise_time;
    longint clk_phase;
    longint pclk_phase;
    longint setup_time;
    longint done_time;
    longint measured;
    bit hung;
    logic error;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit readback_hung;
    logic readback_error;
    logic [31:0] readback;
    int row;
  } trial_t;

  // clock settings of the running pair
  longint clk_period = CLK_PS[0];
  longint pclk_period = PCLK_PS[0];
  longint pclk_skew = PCLK_PS[0] / 5;
  longint clk_stretch = 0;
  longint pclk_stretch = 0;
  longint clk_edge_time = -1;
  longint pclk_edge_time = -1;

  // the swept reset pulse
  longint pulse_fall;
  longint pulse_rise;
  bit pulse_done;
  longint pulse_clk_phase;
  longint pulse_pclk_phase;
  bit pulse_phase_at_rise;

  int unsigned seed = 1;
  int only_pair = -1;
  bit watch_outputs = 1'b0;
  int failures = 0;
  int trials_total = 0;
  int unreached = 0;
  longint latency;

  // per pair, by row and outcome
  int row_count [ROWS][2];
  longint fall_normal_latest;
  longint fall_error_earliest;
  longint fall_done_latest;
  longint fall_low_time;
  longint rise_normal_earliest;
  longint rise_error_latest;
  longint fall_measured_first;
  longint fall_measured_last;
  longint rise_measured_first;
  longint rise_measured_last;

  // idle inputs
  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    tile_req_ready = 1'b1;
    tile_fill_valid = 1'b0;
    tile_fill_data = '0;
    disp_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // clocks, each low phase taking any stretch asked for before it starts
  initial begin
    longint stretch;
    clk = 1'b0;
    forever begin
      stretch = clk_stretch;
      clk_stretch = 0;
      #(clk_period - clk_period / 2 + stretch);
      clk = 1'b1;
      clk_edge_time = $time;
      #(clk_period / 2);
      clk = 1'b0;
    end
  end

  initial begin
    longint stretch;
    pclk = 1'b0;
    #(PCLK_PS[0] / 3);
    forever begin
      stretch = pclk_stretch;
      pclk_stretch = 0;
      #(pclk_period - pclk_period / 2 + stretch);
      pclk = 1'b1;
      pclk_edge_time = $time;
      #(pclk_period / 2);
      pclk = 1'b0;
    end
  end

  // The requester samples the completer one skew after each pclk edge, which
  // holds only while these outputs move at the edge itself.
  always @(apb_pready or apb_pslverr) begin
    if (watch_outputs && $time != pclk_edge_time)
      report_failure($sformatf("apb_pready or apb_pslverr changed at %0d ps, between pclk edges", $time));
  end

  function automatic longint span(int clk_cycles, int pclk_cycles);
    return clk_cycles * clk_period + pclk_cycles * pclk_period;
  endfunction

  function automatic longint longer(longint first, longint second);
    return first > second ? first : second;
  endfunction

  function automatic string cycles(int clk_cycles, int pclk_cycles);
    if (pclk_cycles == 0)
      return $sformatf("%0d clk", clk_cycles);
    return $sformatf("%0d clk + %0d pclk", clk_cycles, pclk_cycles);
  endfunction

  function automatic string ns(longint ps);
    return $sformatf("%0.3f ns", real'(ps) / 1000.0);
  endfunction

  function automatic string row_text(int row);
    case (row)
      BEFORE_FALL: return "completes before rst_n falls";
      FALL_EITHER: return $sformatf("completes within %s after rst_n falls", cycles(FALL_EITHER_CLK, FALL_EITHER_PCLK));
      FALL_ERROR: return "completes later, until rst_n rises";
      RISE_ERROR: return $sformatf("setup starts less than %s after rst_n rises", cycles(RISE_ERROR_CLK, RISE_ERROR_PCLK));
      RISE_EITHER: return $sformatf("setup starts from %s to %s after rst_n rises", cycles(RISE_ERROR_CLK, RISE_ERROR_PCLK),
                                    cycles(RISE_NORMAL_CLK, RISE_NORMAL_PCLK));
      RISE_NORMAL: return $sformatf("setup starts %s or more after rst_n rises", cycles(RISE_NORMAL_CLK, RISE_NORMAL_PCLK));
      default: return "completes after rst_n rises, outside every row";
    endcase
  endfunction

  function automatic int row_expect(int row);
    case (row)
      BEFORE_FALL: return EXPECT_NORMAL;
      FALL_ERROR: return EXPECT_ERROR;
      RISE_ERROR: return EXPECT_ERROR;
      RISE_NORMAL: return EXPECT_NORMAL;
      default: return EXPECT_EITHER;
    endcase
  endfunction

  function automatic string pair_text(int pair_index);
    return $sformatf("clk %0d ps pclk %0d ps", CLK_PS[pair_index], PCLK_PS[pair_index]);
  endfunction

  function automatic void report_failure(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("APB RESET FAIL %s", text);
  endfunction

  task automatic next_pclk();
    @(posedge pclk);
    #(pclk_skew);
  endtask

  // called one skew after the pclk edge that starts the setup phase
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output longint setup_time, output longint done_time, output logic error,
                              output logic [31:0] rdata, output bit hung);
    logic ready;
    int waited;

    setup_time = pclk_edge_time;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : '0;
    next_pclk();

    apb_penable = 1'b1;
    waited = 0;
    do begin
      ready = apb_pready;
      error = apb_pslverr;
      rdata = apb_prdata;
      next_pclk();
      waited++;
    end while (ready !== 1'b1 && waited < HANG_PCLK);
    hung = ready !== 1'b1;
    done_time = pclk_edge_time;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // a new phase between the clocks, from one slow cycle of each
  task automatic shift_phases();
    clk_stretch = longint'($urandom_range(int'(clk_period) - 1));
    pclk_stretch = longint'($urandom_range(int'(pclk_period) - 1));
    wait (clk_stretch == 0 && pclk_stretch == 0);
    @(posedge clk);
    next_pclk();
    next_pclk();
  endtask

  task automatic run_pulse();
    pulse_done = 1'b0;
    #(pulse_fall - $time);
    rst_n = 1'b0;
    if (!pulse_phase_at_rise) begin
      pulse_clk_phase = $time - clk_edge_time;
      pulse_pclk_phase = $time - pclk_edge_time;
    end
    #(pulse_rise - pulse_fall);
    rst_n = 1'b1;
    if (pulse_phase_at_rise) begin
      pulse_clk_phase = $time - clk_edge_time;
      pulse_pclk_phase = $time - pclk_edge_time;
    end
    pulse_done = 1'b1;
  endtask

  function automatic int classify(trial_t trial);
    if (trial.rise) begin
      if (trial.measured < span(RISE_ERROR_CLK, RISE_ERROR_PCLK))
        return RISE_ERROR;
      if (trial.measured < span(RISE_NORMAL_CLK, RISE_NORMAL_PCLK))
        return RISE_EITHER;
      return RISE_NORMAL;
    end
    if (trial.measured < 0)
      return BEFORE_FALL;
    if (trial.measured <= span(FALL_EITHER_CLK, FALL_EITHER_PCLK))
      return FALL_EITHER;
    if (trial.done_time < trial.rise_time)
      return FALL_ERROR;
    return UNCLASSIFIED;
  endfunction

  function automatic string trial_text(trial_t trial);
    return $sformatf({"%s %s trial %0d %s %03h: rst_n %s %0d ps after a clk edge and %0d ps after a pclk edge, ",
                      "setup start %s and completion %s after rst_n falls, setup start %s after rst_n rises, %s"},
                     pair_text(trial.pair_index), trial.rise ? "rise" : "fall", trial.number,
                     trial.write ? "write" : "read", trial.write ? REG_CAM_X : REG_ID,
                     trial.rise ? "rose" : "fell", trial.clk_phase, trial.pclk_phase,
                     ns(trial.setup_time - trial.fall_time), ns(trial.done_time - trial.fall_time),
                     ns(trial.setup_time - trial.rise_time),
                     trial.hung ? "no apb_pready" : trial.error === 1'b1 ? "pslverr" : trial.error === 1'b0 ? "normal" : "pslverr unknown");
  endfunction

  // one reset pulse with one access placed against its fall or its rise
  task automatic run_trial(inout trial_t trial, input longint low_time);
    longint start_edge;
    longint first_event;
    int edges;
    longint settle;
    longint setup_time;
    longint done_time;
    logic [31:0] expected;

    shift_phases();

    // setup start at a later pclk edge, rst_n placed against it
    first_event = trial.rise ? trial.offset + low_time : trial.offset;
    edges = 1;
    while (edges * pclk_period <= first_event + pclk_skew)
      edges++;
    start_edge = pclk_edge_time + edges * pclk_period;
    pulse_phase_at_rise = trial.rise;
    pulse_fall = start_edge - first_event;
    pulse_rise = pulse_fall + low_time;
    fork
      run_pulse();
    join_none
    repeat (edges)
      next_pclk();

    apb_transfer(trial.write, trial.write ? REG_CAM_X : REG_ID, trial.wdata, trial.setup_time, trial.done_time,
                 trial.error, trial.rdata, trial.hung);
    wait (pulse_done);
    trial.fall_time = pulse_fall;
    trial.rise_time = pulse_rise;
    trial.clk_phase = pulse_clk_phase;
    trial.pclk_phase = pulse_pclk_phase;
    trial.measured = trial.rise ? trial.setup_time - trial.rise_time : trial.done_time - trial.fall_time;

    // read back once both domains are well clear of the reset
    settle = span(RISE_NORMAL_CLK + MARGIN_CLK, RISE_NORMAL_PCLK + MARGIN_PCLK);
    while ($time < trial.rise_time + settle)
      next_pclk();
    trial.readback_hung = 1'b0;
    trial.readback_error = 1'b0;
    trial.readback = '0;
    if (trial.write)
      apb_transfer(1'b0, REG_CAM_X, '0, setup_time, done_time, trial.readback_error, trial.readback, trial.readback_hung);

    trial.row = classify(trial);
    trials_total++;
    $display("apb-reset trial %s, row: %s", trial_text(trial), row_text(trial.row));

    if (trial.hung) begin
      report_failure($sformatf("%s: no apb_pready within %0d pclk cycles", trial_text(trial), HANG_PCLK));
      return;
    end
    if ($isunknown(trial.error)) begin
      report_failure($sformatf("%s: outcome not classified", trial_text(trial)));
      return;
    end
    if (trial.row == UNCLASSIFIED) begin
      report_failure($sformatf("%s: %s", trial_text(trial), row_text(trial.row)));
      return;
    end
    row_count[trial.row][trial.error]++;

    if (row_expect(trial.row) == EXPECT_NORMAL && trial.error)
      report_failure($sformatf("%s: %s, expected normal", trial_text(trial), row_text(trial.row)));
    if (row_expect(trial.row) == EXPECT_ERROR && !trial.error)
      report_failure($sformatf("%s: %s, expected pslverr", trial_text(trial), row_text(trial.row)));
    if (!trial.write && trial.error && trial.rdata !== '0)
      report_failure($sformatf("%s: read data %08h with pslverr, expected 0", trial_text(trial), trial.rdata));
    if (!trial.write && !trial.error && trial.rdata !== ID_VALUE)
      report_failure($sformatf("%s: ID read %08h, expected %08h", trial_text(trial), trial.rdata, ID_VALUE));

    // the core reset clears a write that completed before it
    if (trial.write) begin
      expected = trial.rise && !trial.error ? trial.wdata : '0;
      if (trial.readback_hung || trial.readback_error !== 1'b0)
        report_failure($sformatf("%s: read-back of CAM_X %s", trial_text(trial),
                                 trial.readback_hung ? "had no apb_pready" : "completed with pslverr"));
      else if (trial.readback !== expected)
        report_failure($sformatf("%s: CAM_X reads back %08h, expected %08h", trial_text(trial), trial.readback, expected));
    end

    if (trial.rise) begin
      if (!trial.error && trial.measured < rise_normal_earliest)
        rise_normal_earliest = trial.measured;
      if (trial.error && trial.measured > rise_error_latest)
        rise_error_latest = trial.measured;
    end else begin
      if (!trial.error && trial.measured > fall_normal_latest)
        fall_normal_latest = trial.measured;
      if (trial.error && trial.measured < fall_error_earliest)
        fall_error_earliest = trial.measured;
      if (trial.measured > fall_done_latest)
        fall_done_latest = trial.measured;
    end
  endtask

  // an access with both domains settled, which also times a normal access
  task automatic calibrate(input int pair_index, output bit usable);
    longint setup_time;
    longint done_time;
    logic error;
    logic [31:0] rdata;
    bit hung;

    next_pclk();
    apb_transfer(1'b0, REG_ID, '0, setup_time, done_time, error, rdata, hung);
    latency = done_time - setup_time;
    usable = !hung && error === 1'b0 && rdata === ID_VALUE;
    if (!usable) begin
      unreached += ROWS;
      report_failure($sformatf("%s: ID read with both resets long released gave %s, data %08h", pair_text(pair_index),
                               hung ? "no apb_pready" : error ? "pslverr" : "normal", rdata));
    end
  endtask

  function automatic void clear_extremes();
    for (int row = 0; row < ROWS; row++) begin
      row_count[row][0] = 0;
      row_count[row][1] = 0;
    end
    fall_normal_latest = -UNSET;
    fall_error_earliest = UNSET;
    fall_done_latest = -UNSET;
    rise_normal_earliest = UNSET;
    rise_error_latest = -UNSET;
  endfunction

  function automatic string extreme(longint ps);
    return ps > -UNSET && ps < UNSET ? ns(ps) : "none";
  endfunction

  function automatic void report_pair(int pair_index, int fall_trials, int rise_trials);
    string prefix;
    prefix = $sformatf("apb-reset %s:", pair_text(pair_index));
    $display("%s %0d fall and %0d rise trials, normal access %s, rst_n low %s in fall trials", prefix, fall_trials,
             rise_trials, ns(latency), ns(fall_low_time));
    $display("%s fall swept: completion from %s to %s after rst_n falls", prefix, ns(fall_measured_first),
             ns(fall_measured_last));
    $display("%s rise swept: setup start from %s to %s after rst_n rises", prefix, ns(rise_measured_first),
             ns(rise_measured_last));
    $display("%s latest normal completion after rst_n falls %s, bound %s = %s", prefix,
             extreme(fall_normal_latest),
             cycles(FALL_EITHER_CLK, FALL_EITHER_PCLK), ns(span(FALL_EITHER_CLK, FALL_EITHER_PCLK)));
    $display("%s earliest pslverr completion after rst_n falls %s", prefix,
             extreme(fall_error_earliest));
    $display("%s latest completion after rst_n falls %s, rst_n rises at %s", prefix,
             extreme(fall_done_latest), ns(fall_low_time));
    $display("%s earliest normal setup start after rst_n rises %s, bound %s = %s", prefix,
             extreme(rise_normal_earliest),
             cycles(RISE_ERROR_CLK, RISE_ERROR_PCLK), ns(span(RISE_ERROR_CLK, RISE_ERROR_PCLK)));
    $display("%s latest pslverr setup start after rst_n rises %s, bound %s = %s", prefix,
             extreme(rise_error_latest),
             cycles(RISE_NORMAL_CLK, RISE_NORMAL_PCLK), ns(span(RISE_NORMAL_CLK, RISE_NORMAL_PCLK)));
    for (int row = 0; row < ROWS; row++) begin
      $display("%s row '%s': %0d normal, %0d pslverr", prefix, row_text(row), row_count[row][0], row_count[row][1]);
      if (row_count[row][0] + row_count[row][1] == 0) begin
        unreached++;
        report_failure($sformatf("%s: no trial reached row '%s'", pair_text(pair_index), row_text(row)));
      end
    end
  endfunction

  task automatic run_pair(int pair_index);
    longint step;
    longint first;
    longint last;
    longint core_low;
    int number;
    int fall_trials;
    int rise_trials;
    bit usable;
    trial_t trial;

    clk_period = CLK_PS[pair_index];
    pclk_period = PCLK_PS[pair_index];
    pclk_skew = pclk_period / 5;
    repeat (2)
      @(posedge clk);
    repeat (2)
      next_pclk();
    clear_extremes();
    calibrate(pair_index, usable);
    if (!usable)
      return;

    step = (clk_period < pclk_period ? clk_period : pclk_period) / STEPS_PER_PERIOD;
    core_low = longer(span(CORE_RESET_CLK, 0), span(0, CORE_RESET_PCLK));
    number = 0;

    // setup start against the fall, from accesses done before it to ones begun well inside the reset
    first = -(latency + span(MARGIN_CLK, MARGIN_PCLK));
    last = span(FALL_EITHER_CLK + MARGIN_CLK, FALL_EITHER_PCLK + MARGIN_PCLK);
    fall_low_time = longer(core_low, last + 2 * latency + span(MARGIN_CLK, MARGIN_PCLK));
    fall_measured_first = UNSET;
    fall_measured_last = -UNSET;
    fall_trials = 0;
    for (longint offset = first; offset <= last; offset += step) begin
      trial.pair_index = pair_index;
      trial.number = number++;
      trial.rise = 1'b0;
      trial.write = fall_trials % 2;
      trial.offset = offset + longint'($urandom_range(int'(step) - 1));
      trial.wdata = {8'hA5, 8'(pair_index), 16'(trial.number)};
      run_trial(trial, fall_low_time);
      if (trial.measured < fall_measured_first)
        fall_measured_first = trial.measured;
      if (trial.measured > fall_measured_last)
        fall_measured_last = trial.measured;
      fall_trials++;
    end

    // setup start against the rise, after a reset of the minimum length
    first = -span(MARGIN_CLK, MARGIN_PCLK);
    last = span(RISE_NORMAL_CLK + MARGIN_CLK, RISE_NORMAL_PCLK + MARGIN_PCLK);
    rise_measured_first = UNSET;
    rise_measured_last = -UNSET;
    rise_trials = 0;
    for (longint offset = first; offset <= last; offset += step) begin
      trial.pair_index = pair_index;
      trial.number = number++;
      trial.rise = 1'b1;
      trial.write = rise_trials % 2;
      trial.offset = offset + longint'($urandom_range(int'(step) - 1));
      trial.wdata = {8'h5A, 8'(pair_index), 16'(trial.number)};
      run_trial(trial, core_low);
      if (trial.measured < rise_measured_first)
        rise_measured_first = trial.measured;
      if (trial.measured > rise_measured_last)
        rise_measured_last = trial.measured;
      rise_trials++;
    end

    report_pair(pair_index, fall_trials, rise_trials);
  endtask

  initial begin
    longint core_low;
    longint apb_low;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("pair=%d", only_pair));
    $display("apb-reset: seed %0d, %s", seed, only_pair < 0 ? "every clock pair" : pair_text(only_pair));

    // both domains from reset at their minimum lengths
    core_low = longer(span(CORE_RESET_CLK, 0), span(0, CORE_RESET_PCLK));
    apb_low = longer(span(0, APB_RESET_PCLK), span(APB_RESET_CLK, 0));
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(core_low) rst_n = 1'b1;
      #(apb_low) presetn = 1'b1;
    join
    repeat (RISE_NORMAL_CLK + MARGIN_CLK)
      @(posedge clk);
    repeat (RISE_NORMAL_PCLK + MARGIN_PCLK)
      next_pclk();
    watch_outputs = 1'b1;

    for (int pair_index = 0; pair_index < PAIRS; pair_index++) begin
      if (only_pair < 0 || only_pair == pair_index)
        run_pair(pair_index);
    end

    if (trials_total == 0)
      report_failure("no trial was run");
    if (failures > 0) begin
      $display("APB RESET FAIL %0d failures in %0d trials, %0d rows never reached", failures, trials_total, unreached);
      $fatal(1, "apb-reset: failed");
    end
    $display("APB RESET PASS %0d trials, every row reached at every clock pair", trials_total);
    $finish;
  end

endmodule
