module tb_inflight;
  import ccu_pkg::*;

  localparam int LATENCY_BOUND = 8;

  logic clk;
  logic rst;
  logic push;
  entry_t push_entry;
  logic full;
  logic head_valid;
  entry_t head_entry;
  logic pop;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [1:0][127:0] ram_wdata;
  logic [1:0][127:0] ram_rdata;

  ccu_inflight u_inflight (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (push),
    .push_entry (push_entry),
    .full       (full),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop),
    .ram_ce     (ram_ce),
    .ram_we     (ram_we),
    .ram_addr   (ram_addr),
    .ram_wdata  (ram_wdata),
    .ram_rdata  (ram_rdata)
  );

  for (genvar k = 0; k < 2; k++) begin : g_sram
    ccu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ram_ce[k]),
      .we    (ram_we[k]),
      .addr  (ram_addr[k]),
      .wdata (ram_wdata[k]),
      .rdata (ram_rdata[k])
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

  // traffic settings
  int push_percent;
  int pop_percent;
  int push_budget;
  int cycle;
  int errors;
  int serial;
  int accepted;
  int popped;
  int max_latency;
  int watch_latency;

  entry_t expected[$];
  int pushed_cycle[$];

  function automatic entry_t make_entry(int number);
    entry_t entry;
    entry.reserved = 30'(next_random());
    entry.texel = 40'({next_random(), next_random()});
    entry.depth = 16'(next_random());
    entry.keep = next_random() % 2 == 0;
    entry.marker = next_random() % 2 == 0;
    entry.frame_start = next_random() % 2 == 0;
    entry.bank = next_random() % 2 == 0;
    entry.slot = 6'(next_random());
    entry.id = 32'(number);
    return entry;
  endfunction

  // pushes leave a register one cycle after full is seen, as at the tag stage
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      push <= 1'b0;
    end else begin
      if (push) begin
        entry_t carried;
        carried = push_entry;
        carried.reserved = '0;
        expected.push_back(carried);
        pushed_cycle.push_back(cycle);
        accepted++;
      end
      if (!full && push_budget > 0 && chance(push_percent)) begin
        push <= 1'b1;
        push_entry <= make_entry(serial);
        serial++;
        push_budget--;
      end else begin
        push <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    pop = head_valid && chance(pop_percent);
  end

  always @(posedge clk) begin
    if (!rst && pop) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: pop with no entry expected", cycle);
        errors++;
      end else begin
        if (head_entry !== expected[0]) begin
          $display("ERROR cycle %0d: head %h, expected %h", cycle, head_entry, expected[0]);
          errors++;
        end
        if (cycle - pushed_cycle[0] > max_latency) begin
          max_latency = cycle - pushed_cycle[0];
        end
        if (watch_latency != 0 && cycle - pushed_cycle[0] > LATENCY_BOUND) begin
          $display("ERROR cycle %0d: entry %0d took %0d cycles", cycle, expected[0].id, cycle - pushed_cycle[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(pushed_cycle.pop_front());
        popped++;
      end
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((push_budget > 0 || push || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: %0d entries still held after %0d cycles", expected.size(), limit);
      errors++;
    end
  endtask

  int lengths[6] = '{1, 3, 7, 1, 2, 5};
  int start_popped;
  int start_cycle;
  int held;
  real rate;

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9e3779b9 + 32'h7f4a7c15;
    errors = 0;
    serial = 0;
    accepted = 0;
    popped = 0;
    max_latency = 0;
    watch_latency = 0;
    cycle = 0;
    push_budget = 0;
    push_percent = 0;
    pop_percent = 0;
    rst = 1'b1;
    run(5);
    rst = 1'b0;

    // random traffic at several loads
    for (int round = 0; round < 6; round++) begin
      push_percent = 20 + (next_random() % 81);
      pop_percent = 10 + (next_random() % 91);
      push_budget = 1500;
      run(2000);
    end
    push_budget = 0;
    pop_percent = 100;
    drain(4000);

    // fill to full with no pops, then drain
    pop_percent = 0;
    push_percent = 100;
    push_budget = 700;
    run(1500);
    held = expected.size();
    $display("tb_inflight: %0d entries held when full", held);
    if (held < 512) begin
      $display("ERROR: only %0d entries held before full", held);
      errors++;
    end
    push_budget = 0;
    pop_percent = 100;
    drain(2000);

    // lone entries and short runs then idle
    pop_percent = 100;
    watch_latency = 1;
    for (int r = 0; r < 6; r++) begin
      push_percent = 100;
      push_budget = lengths[r];
      run(lengths[r] + 1);
      push_percent = 0;
      drain(LATENCY_BOUND + 4);
      run(next_random() % 5);
    end
    watch_latency = 0;

    // one entry a cycle in and out
    push_percent = 100;
    pop_percent = 100;
    push_budget = 3000;
    run(200);
    start_popped = popped;
    start_cycle = cycle;
    run(2000);
    rate = real'(popped - start_popped) / real'(cycle - start_cycle);
    $display("tb_inflight: %0.3f entries per cycle at full load", rate);
    if (rate < 0.99) begin
      $display("ERROR: throughput %0.3f below one entry a cycle", rate);
      errors++;
    end
    drain(4000);

    $display("tb_inflight: %0d entries pushed, %0d checked, longest stay %0d cycles", accepted, popped, max_latency);
    if (errors != 0 || accepted != popped) begin
      $fatal(1, "tb_inflight: FAIL with %0d errors", errors);
    end
    $display("tb_inflight: PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_inflight: FAIL, time-out");
  end

endmodule
