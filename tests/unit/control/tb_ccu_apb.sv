module tb_ccu_apb;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int TRANSFERS = 6000;
  parameter int CLK_HALF = 471;
  parameter int PCLK_HALF = 2500;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst = 1'b1;
  logic prst = 1'b1;

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic req;
  logic req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic done;
  logic [31:0] done_rdata;
  logic done_slverr;

  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_resp = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic reg_slverr = 1'b0;

  ccu_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .done        (done),
    .done_rdata  (done_rdata),
    .done_slverr (done_slverr)
  );

  ccu_cdc_bridge u_bridge (
    .pclk        (pclk),
    .prst        (prst),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .done        (done),
    .done_rdata  (done_rdata),
    .done_slverr (done_slverr),
    .clk         (clk),
    .rst         (rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_resp    (reg_resp),
    .reg_rdata   (reg_rdata),
    .reg_slverr  (reg_slverr)
  );

  // asynchronous clocks with a random phase
  initial begin
    #($urandom_range(0, 2 * CLK_HALF));
    forever begin
      #CLK_HALF clk = 1'b1;
      #(2 * CLK_HALF + 1 - CLK_HALF) clk = 1'b0;
    end
  end

  initial begin
    #($urandom_range(0, 2 * PCLK_HALF));
    forever begin
      #PCLK_HALF pclk = !pclk;
    end
  end

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // register file stand-in, answering one cycle after the request with an error above 0x800
  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic slverr;
  } access_t;

  logic [15:0][31:0] memory;
  access_t accesses[$];
  logic waiting_resp = 1'b0;

  always @(posedge clk) begin
    access_t a;
    if (rst) begin
      memory <= '0;
      reg_resp <= 1'b0;
      waiting_resp <= 1'b0;
    end else begin
      reg_resp <= reg_req;
      if (reg_req) begin
        if (waiting_resp) begin
          fail("request ahead of the answer");
        end
        a.write = reg_write;
        a.addr = reg_addr;
        a.wdata = reg_wdata;
        a.slverr = reg_addr[11];
        a.rdata = reg_write || a.slverr ? '0 : memory[reg_addr[5:2]];
        if (reg_write && !a.slverr) begin
          memory[reg_addr[5:2]] <= reg_wdata;
        end
        reg_rdata <= a.rdata;
        reg_slverr <= a.slverr;
        accesses.push_back(a);
      end
      waiting_resp <= reg_req;
    end
  end

  // reset activity, kept as the last time each reset was high
  realtime core_reset_seen = 0;
  realtime rst_started = 0;
  realtime apb_reset_seen = 0;
  logic core_reset_ended = 1'b0;
  logic apb_reset_ended = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      core_reset_seen = $realtime;
    end
  end

  always @(posedge pclk) begin
    if (prst) begin
      apb_reset_seen = $realtime;
    end
  end

  // requester
  int completed = 0;
  int clean = 0;
  int in_core_reset = 0;
  int caught = 0;
  int first_after_reset = 0;

  task automatic transfer();
    realtime start;
    int log_start;
    int wait_cycles;
    logic overlap;
    logic held_in_reset;
    logic abandoned;
    access_t a;

    pwrite = $urandom_range(0, 1);
    paddr = $urandom_range(0, 3) == 0 ? 12'($urandom()) : {6'd0, 4'($urandom()), 2'($urandom())};
    pwdata = $urandom();
    psel = 1'b1;
    penable = 1'b0;
    start = $realtime;
    log_start = accesses.size();
    held_in_reset = rst && rst_started + 4 * 2 * PCLK_HALF < start;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    wait_cycles = 0;
    abandoned = 1'b0;
    do begin
      @(posedge pclk);
      wait_cycles++;
      if (pready && pslverr && prdata !== '0) begin
        fail("read data with an error");
      end
      abandoned = prst;
    end while (!pready && !abandoned && wait_cycles < 200);

    // the requester is reset with the apb side and drops its transfer
    if (abandoned) begin
      if (accesses.size() - log_start > 1) begin
        fail("an abandoned transfer reached the core more than once");
      end
      caught++;
      #1;
      psel = 1'b0;
      penable = 1'b0;
      wait (!prst);
      @(posedge pclk);
      #1;
      return;
    end
    if (!pready) begin
      fail($sformatf("transfer at %0t did not complete", start));
    end

    // attribute the accesses that reached the core to this transfer
    held_in_reset = held_in_reset && apb_reset_seen < start - 2 * PCLK_HALF;
    overlap = core_reset_seen >= start - 5 * 2 * PCLK_HALF || apb_reset_seen >= start - 2 * PCLK_HALF;
    if (accesses.size() - log_start > 1) begin
      fail("one transfer reached the core more than once");
    end
    if (!overlap && accesses.size() - log_start != 1) begin
      fail($sformatf("transfer at %0t reached the core %0d times", start, accesses.size() - log_start));
    end
    if (accesses.size() - log_start == 1) begin
      a = accesses[accesses.size() - 1];
      if (a.write !== pwrite || a.addr !== paddr || (pwrite && a.wdata !== pwdata)) begin
        fail("access differs from the transfer");
      end
      if (!pslverr && (prdata !== a.rdata || a.slverr)) begin
        fail($sformatf("read data %h, core gave %h", prdata, a.rdata));
      end
      if (!overlap && pslverr !== a.slverr) begin
        fail("pslverr differs from the core's answer");
      end
    end else if (!pslverr) begin
      fail("transfer completed without error and without reaching the core");
    end
    if (held_in_reset) begin
      in_core_reset++;
      if (!pslverr || wait_cycles > 2) begin
        fail($sformatf("transfer during a core reset took %0d cycles, pslverr %b, apb reset at %0t, start %0t", wait_cycles, pslverr, apb_reset_seen, start));
      end
    end
    completed++;
    clean += int'(!overlap);
    caught += int'(overlap && !held_in_reset);

    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // the requester starts no transfer in its own reset
  initial begin
    wait (!prst);
    @(posedge pclk);
    #1;
    while (completed < TRANSFERS) begin
      if (!prst && (core_reset_ended || apb_reset_ended || $urandom_range(0, 2) == 0)) begin
        first_after_reset += int'(core_reset_ended || apb_reset_ended);
        core_reset_ended = 1'b0;
        apb_reset_ended = 1'b0;
        transfer();
      end else begin
        @(posedge pclk);
        #1;
      end
    end
    finish_run();
  end

  // resets of the minimum length and longer, alone and together

  initial begin
    repeat (30) @(posedge clk);
    #1 rst = 1'b0;
    forever begin
      repeat ($urandom_range(100, 3000)) @(posedge clk);
      #1 rst = 1'b1;
      rst_started = $realtime;
      repeat ($urandom_range(0, 3) == 0 ? 24 : $urandom_range(24, 120)) @(posedge clk);
      #1 rst = 1'b0;
      @(posedge pclk);
      core_reset_ended = 1'b1;
    end
  end

  initial begin
    repeat (6) @(posedge pclk);
    #1 prst = 1'b0;
    forever begin
      repeat ($urandom_range(20, 600)) @(posedge pclk);
      #1 prst = 1'b1;
      repeat ($urandom_range(0, 3) == 0 ? 4 : $urandom_range(4, 12)) @(posedge pclk);
      #1 prst = 1'b0;
      apb_reset_ended = 1'b1;
    end
  end

  // protocol
  always @(posedge pclk) begin
    if (!prst && pready && !(psel && penable)) begin
      fail("pready outside an access phase");
    end
  end

  task automatic finish_run();
    if (clean < TRANSFERS / 2 || in_core_reset == 0 || caught == 0 || first_after_reset == 0) begin
      fail($sformatf("a case was not reached: clean %0d in core reset %0d caught %0d first after reset %0d", clean, in_core_reset, caught, first_after_reset));
    end
    $display("tb_ccu_apb transfers=%0d clean=%0d in_core_reset=%0d caught=%0d first_after_reset=%0d errors=%0d", completed, clean, in_core_reset, caught, first_after_reset, errors);
    if (errors != 0) begin
      $error("tb_ccu_apb failed");
    end
    $finish;
  endtask

endmodule
