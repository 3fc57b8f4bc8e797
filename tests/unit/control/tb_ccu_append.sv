module tb_ccu_append;
  timeunit 1ps;
  timeprecision 1ps;

  import ccu_pkg::*;

  parameter int DRAW_SLOTS = 32;
  parameter int CYCLES = 40000;

  typedef logic [DRAW_SLOTS-1:0][15:0] table_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic res_valid = 1'b0;
  meta_t res_meta = '0;
  logic res_survive = 1'b0;
  logic res_ready;
  logic [1:0][DRAW_SLOTS-1:0][15:0] capacity = '0;
  logic disp_valid_q;
  logic disp_ready = 1'b0;
  logic [63:0] disp_data;
  table_t counts;
  table_t snapshot;
  logic exit_valid;
  logic exit_bank;
  logic drop_full;
  logic appended;
  logic frame_seen;

  ccu_append #(
    .DRAW_SLOTS (DRAW_SLOTS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .res_valid    (res_valid),
    .res_meta     (res_meta),
    .res_survive  (res_survive),
    .res_ready    (res_ready),
    .capacity     (capacity),
    .disp_valid_q (disp_valid_q),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data),
    .counts       (counts),
    .snapshot     (snapshot),
    .exit_valid   (exit_valid),
    .exit_bank    (exit_bank),
    .drop_full    (drop_full),
    .appended     (appended),
    .frame_seen   (frame_seen)
  );

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // slot table model after each accepted result
  typedef struct {
    logic bank;
    table_t counts;
    table_t snapshot;
    int appended;
    int full;
    int frame;
  } after_t;

  table_t model_counts;
  table_t model_snapshot;
  logic [63:0] expected[$];
  after_t pending[$];
  after_t check;
  logic check_next = 1'b0;
  logic beat_moved = 1'b0;
  logic last_rst = 1'b1;
  int errors = 0;
  int model_appended = 0;
  int model_full = 0;
  int model_frames = 0;
  int seen_appended = 0;
  int seen_full = 0;
  int seen_frames = 0;
  int dispatched = 0;
  int same_slot_runs = 0;
  int frame_appends = 0;
  int throughput_gaps = 0;
  int phase = 0;
  int last_position = -1;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  function automatic void model_result(meta_t meta, logic survive);
    after_t after;
    int slot;
    slot = meta.slot;
    after.appended = 0;
    after.full = 0;
    after.frame = int'(meta.frame_start);
    if (meta.frame_start) begin
      model_snapshot = model_counts;
      model_counts = '0;
    end
    if (survive && !meta.marker) begin
      if (model_counts[slot] == capacity[meta.bank][slot]) begin
        after.full = 1;
      end else begin
        expected.push_back({8'd0, model_counts[slot], 8'(slot), meta.id});
        frame_appends += int'(meta.frame_start);
        model_counts[slot]++;
        after.appended = 1;
      end
    end
    after.bank = meta.bank;
    after.counts = model_counts;
    after.snapshot = model_snapshot;
    pending.push_back(after);
  endfunction

  always @(posedge clk) begin
    logic [63:0] entry;

    beat_moved <= !rst && res_valid && res_ready;

    // the registered pulses of the last fire before a reset still show in its first cycle
    if (!last_rst) begin
      seen_appended += int'(appended);
      seen_full += int'(drop_full);
    end
    seen_frames += int'(frame_seen && !rst);
    last_rst <= rst;

    if (rst) begin
      model_counts = '0;
      model_snapshot = '0;
      expected.delete();
      pending.delete();
      check_next <= 1'b0;
    end else begin
      if (check_next && (counts !== check.counts || snapshot !== check.snapshot)) begin
        fail("slot table differs from the model");
      end
      check_next <= 1'b0;

      if (exit_valid) begin
        if (pending.size() == 0) begin
          fail("exit with nothing pending");
        end else begin
          if (exit_bank !== pending[0].bank) begin
            fail("exit_bank");
          end
          check <= pending[0];
          check_next <= 1'b1;
          model_appended += pending[0].appended;
          model_full += pending[0].full;
          model_frames += pending[0].frame;
          void'(pending.pop_front());
        end
      end

      if (disp_valid_q && disp_ready) begin
        if (expected.size() == 0) begin
          fail("dispatch with nothing expected");
        end else begin
          entry = expected.pop_front();
          if (disp_data !== entry) begin
            fail($sformatf("dispatch %h, expected %h", disp_data, entry));
          end
          if (phase == 1 && last_position >= 0 && int'(disp_data[55:40]) != last_position + 1) begin
            fail("positions of one slot not consecutive");
          end
          last_position = disp_data[55:40];
          dispatched++;
        end
      end
      if (phase == 1 && dispatched > 0 && !disp_valid_q) begin
        throughput_gaps++;
      end
      if (phase == 1 && !res_ready) begin
        throughput_gaps++;
      end

      if (res_valid && res_ready) begin
        model_result(res_meta, res_survive);
      end
    end
  end

  // stimulus
  logic bank = 1'b0;
  int hot_slot = 0;

  task automatic new_result(int frame_rate, int survive_rate);
    meta_t meta;
    meta.frame_start = $urandom_range(1, 1000) <= frame_rate;
    if (meta.frame_start && $urandom_range(0, 1)) begin
      bank = !bank;
    end
    meta.marker = meta.frame_start && $urandom_range(0, 2) == 0;
    meta.bank = bank;
    meta.slot = $urandom_range(0, 3) != 0 ? SLOT_W'(hot_slot) : SLOT_W'($urandom_range(0, DRAW_SLOTS - 1));
    meta.id = $urandom();
    res_meta = meta;
    res_survive = $urandom_range(1, 100) <= survive_rate;
  endtask

  task automatic drain();
    res_valid = 1'b0;
    disp_ready = 1'b1;
    repeat (12) @(negedge clk);
    if (expected.size() != 0 || pending.size() != 0) begin
      fail($sformatf("%0d dispatches and %0d results left after the drain", expected.size(), pending.size()));
    end
  endtask

  task automatic random_capacity(int small_rate);
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < DRAW_SLOTS; s++) begin
        capacity[b][s] = $urandom_range(1, 100) <= small_rate ? 16'($urandom_range(0, 6)) : 16'($urandom_range(100, 65535));
      end
    end
  endtask

  initial begin
    int cycle;
    int valid_rate;
    int ready_rate;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // back-to-back survivors of one slot at full rate
    phase = 1;
    capacity = '1;
    hot_slot = 5;
    disp_ready = 1'b1;
    res_valid = 1'b1;
    res_meta = '0;
    res_meta.slot = SLOT_W'(hot_slot);
    res_survive = 1'b1;
    for (cycle = 0; cycle < 500; cycle++) begin
      res_meta.id = cycle;
      @(negedge clk);
    end
    phase = 0;
    drain();
    same_slot_runs = dispatched;

    // random traffic, capacities changed between runs while the unit is empty
    for (int run = 0; run < CYCLES / 1000; run++) begin
      random_capacity($urandom_range(0, 100));
      hot_slot = $urandom_range(0, DRAW_SLOTS - 1);
      valid_rate = $urandom_range(10, 100);
      ready_rate = $urandom_range(10, 100);
      res_valid = 1'b0;
      for (cycle = 0; cycle < 1000; cycle++) begin
        @(negedge clk);
        if (!res_valid || beat_moved) begin
          res_valid = $urandom_range(1, 100) <= valid_rate;
          new_result(20, 85);
        end
        disp_ready = $urandom_range(1, 100) <= ready_rate;
        if (run % 7 == 3 && cycle == 500) begin
          rst = 1'b1;
        end else begin
          rst = 1'b0;
        end
      end
      drain();
    end

    if (seen_appended != model_appended || seen_full != model_full || seen_frames != model_frames) begin
      fail($sformatf("event totals appended %0d/%0d full %0d/%0d frames %0d/%0d", seen_appended, model_appended, seen_full, model_full, seen_frames, model_frames));
    end
    if (throughput_gaps != 0) begin
      fail($sformatf("%0d bubbles at full rate", throughput_gaps));
    end
    if (same_slot_runs != 500 || model_full == 0 || frame_appends == 0 || model_frames == 0) begin
      fail("a case was not reached");
    end

    $display("tb_ccu_append slots=%0d dispatched=%0d full=%0d frames=%0d frame_appends=%0d errors=%0d", DRAW_SLOTS, dispatched, model_full, model_frames, frame_appends, errors);
    if (errors != 0) begin
      $error("tb_ccu_append failed");
    end
    $finish;
  end

endmodule
