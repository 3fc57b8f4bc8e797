`timescale 1ns/1ps

module xreset_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime PCLK_PERIOD = 5.0;

  // minimum low times of the two resets
  localparam realtime CORE_RESET_TIME = 24 * CLK_PERIOD > 4 * PCLK_PERIOD ? 24 * CLK_PERIOD : 4 * PCLK_PERIOD;
  localparam realtime APB_RESET_TIME = 4 * PCLK_PERIOD > 8 * CLK_PERIOD ? 4 * PCLK_PERIOD : 8 * CLK_PERIOD;

  // outputs are sampled this long after the edge that launches them
  localparam realtime SAMPLE_DELAY = 0.1;

  // resets change this long after a clk edge, on neither clock's grid
  localparam realtime RESET_OFFSET = 0.213;

  localparam int RUN_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;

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

  ccu u_ccu (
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

  // held inputs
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

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  // pclk starts off the clk grid
  initial begin
    pclk = 1'b0;
    #0.37;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  string phase = "power-up";
  bit core_armed;
  bit apb_armed;
  int core_edges_in_reset;
  int apb_edges_in_reset;
  int core_checks;
  int apb_checks;
  int unknowns;

  task automatic report_unknown(input string name, input logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("x-reset: FAIL %s is %b at %0.3f ns (%s)", name, value, $realtime, phase);
  endtask

  // clk outputs, checked from the second edge after rst_n falls
  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_edges_in_reset < 2) begin
      core_edges_in_reset++;
      if (core_edges_in_reset == 2)
        core_armed = 1'b1;
    end
    if (core_armed) begin
      #(SAMPLE_DELAY);
      core_checks++;
      if ($isunknown(desc_ready))
        report_unknown("desc_ready", desc_ready);
      if ($isunknown(tile_req_valid))
        report_unknown("tile_req_valid", tile_req_valid);
      if ($isunknown(tile_fill_ready))
        report_unknown("tile_fill_ready", tile_fill_ready);
      if ($isunknown(disp_valid))
        report_unknown("disp_valid", disp_valid);
    end
  end

  // pclk outputs, checked from the second edge after presetn falls
  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_edges_in_reset < 2) begin
      apb_edges_in_reset++;
      if (apb_edges_in_reset == 2)
        apb_armed = 1'b1;
    end
    if (apb_armed) begin
      #(SAMPLE_DELAY);
      apb_checks++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_edges_in_reset = 0;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_edges_in_reset = 0;
  endtask

  task automatic run_clk_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #(RESET_OFFSET);
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    run_clk_cycles(3);

    // a two-state run would pass every check below
    if (!$isunknown({desc_ready, tile_req_valid, tile_fill_ready, disp_valid, apb_pready, apb_pslverr}))
      $fatal(1, "x-reset: FAIL the control outputs are known before any reset, so the run is not four-state");

    // both resets from the unknown start, released at their own minimum length
    phase = "rst_n and presetn together";
    fork
      begin
        assert_core_reset();
        #(CORE_RESET_TIME);
        rst_n = 1'b1;
      end
      begin
        assert_apb_reset();
        #(APB_RESET_TIME);
        presetn = 1'b1;
      end
    join
    phase = "after rst_n and presetn";
    run_clk_cycles(RUN_CYCLES);

    // core reset while pclk and the APB side keep running
    phase = "rst_n alone";
    assert_core_reset();
    #(CORE_RESET_TIME);
    rst_n = 1'b1;
    phase = "after rst_n alone";
    run_clk_cycles(RUN_CYCLES);

    // APB reset while the core keeps running
    phase = "presetn alone";
    assert_apb_reset();
    #(APB_RESET_TIME);
    presetn = 1'b1;
    phase = "after presetn alone";
    run_clk_cycles(RUN_CYCLES);

    if (core_checks == 0 || apb_checks == 0)
      $fatal(1, "x-reset: FAIL no edges were checked (clk %0d, pclk %0d)", core_checks, apb_checks);
    if (unknowns > 0)
      $fatal(1, "x-reset: FAIL %0d unknown control outputs in %0d clk and %0d pclk edges", unknowns, core_checks,
             apb_checks);
    $display("x-reset: passed, control outputs known at %0d clk and %0d pclk edges", core_checks, apb_checks);
    $finish;
  end

endmodule
