`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int APB_CHAIN = CHAINS - 1;
  localparam logic [7:0] HEADER = 8'b0011_0101;
  localparam int REPORT_LIMIT = 4;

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

  // both clocks at the shift period, pclk a quarter period behind
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = !pclk;
  end

  // 0011 0101, then a one that walks through every stage of the chain
  function automatic logic pattern(input int k);
    if (k < 8)
      return HEADER[7 - k];
    return k == 8;
  endfunction

  function automatic int pattern_length(input int chain);
    return CHAIN_LENGTH[chain] + 8;
  endfunction

  function automatic bit on_pclk(input int chain);
    return chain == APB_CHAIN;
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];

  // at each falling edge scan_out is compared with the bit that entered
  // length - 1 edges earlier, and the next bit is applied
  task automatic shift(input bit apb_domain);
    int cycles;
    int k;
    logic expected;

    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (on_pclk(i) == apb_domain && CHAIN_TRACED[i]) begin
        cycles = cycles > CHAIN_LENGTH[i] + pattern_length(i) ? cycles : CHAIN_LENGTH[i] + pattern_length(i);
        scan_in[i] = pattern(0);
      end
    end

    for (int c = 0; c < cycles; c++) begin
      if (apb_domain)
        @(negedge pclk);
      else
        @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (on_pclk(i) != apb_domain || !CHAIN_TRACED[i])
          continue;
        k = c - CHAIN_LENGTH[i] + 1;
        if (k >= 0 && k < pattern_length(i)) begin
          expected = pattern(k) ^ CHAIN_INVERTS[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= REPORT_LIMIT)
              $display("chain %0d: bit %0d of the pattern left as %b, expected %b, at %0t", i, k, scan_out[i],
                       expected, $time);
          end
        end
        scan_in[i] = c + 1 < pattern_length(i) ? pattern(c + 1) : 1'b0;
      end
    end
  endtask

  initial begin
    int failed;

    // shift mode, resets held off at the pins
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    tile_req_ready = 1'b0;
    tile_fill_valid = 1'b0;
    tile_fill_data = '0;
    disp_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_in = '0;

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // results
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!CHAIN_TRACED[i]) begin
        failed++;
        $display("chain %2d on %s: not traced, FAIL", i, on_pclk(i) ? "pclk" : "clk ");
      end else if (mismatches[i] != 0 || checked[i] != pattern_length(i)) begin
        failed++;
        $display("chain %2d on %s: length %0d, %0d of %0d bits wrong, FAIL", i, on_pclk(i) ? "pclk" : "clk ",
                 CHAIN_LENGTH[i], mismatches[i] + pattern_length(i) - checked[i], pattern_length(i));
      end else begin
        $display("chain %2d on %s: length %0d, %s, %0d bits shifted through, pass", i, on_pclk(i) ? "pclk" : "clk ",
                 CHAIN_LENGTH[i], CHAIN_INVERTS[i] ? "inverting" : "non-inverting", checked[i]);
      end
    end

    if (failed != 0)
      $fatal(1, "scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan-shift: passed, %0d chains at %0t", CHAINS, $time);
    $finish;
  end

endmodule
