module tb_ccu_intake;
  timeunit 1ps;
  timeprecision 1ps;

  import ccu_pkg::*;

  parameter int DRAW_SLOTS = 32;
  parameter int CYCLES = 30000;

  typedef struct packed {
    meta_t meta;
    logic [2:0][31:0] center;
    logic [31:0] radius;
    logic [2:0][7:0] axis;
    logic [7:0] cutoff;
  } cluster_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  logic desc_ready_q;
  logic stall = 1'b0;
  logic shadow_committed = 1'b0;
  logic active_bank = 1'b0;
  logic frame_swap;
  logic frame_nocommit;
  logic drop_range;
  logic enter_valid;
  logic enter_bank;
  logic out_valid;
  cluster_t out;

  ccu_intake #(
    .DRAW_SLOTS (DRAW_SLOTS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready_q     (desc_ready_q),
    .stall            (stall),
    .shadow_committed (shadow_committed),
    .active_bank      (active_bank),
    .frame_swap       (frame_swap),
    .frame_nocommit   (frame_nocommit),
    .drop_range       (drop_range),
    .enter_valid      (enter_valid),
    .enter_bank       (enter_bank),
    .out_valid        (out_valid),
    .out_meta         (out.meta),
    .out_center       (out.center),
    .out_radius       (out.radius),
    .out_axis         (out.axis),
    .out_cutoff       (out.cutoff)
  );

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // reference
  logic [255:0] accepted[$];
  cluster_t expected[$];
  cluster_t held;
  logic was_held = 1'b0;
  logic commit_request = 1'b0;
  int errors = 0;
  int taken = 0;
  int swaps = 0;
  int nocommits = 0;
  int drops = 0;
  int markers = 0;
  int ready_gaps = 0;
  int phase = 0;
  logic beat_moved = 1'b0;

  function automatic cluster_t decode(logic [255:0] data, logic bank);
    cluster_t c;
    logic out_of_range;
    out_of_range = data[DESC_SLOT +: 8] >= DRAW_SLOTS;
    c.meta.marker = out_of_range;
    c.meta.frame_start = data[DESC_FRAME_START];
    c.meta.bank = bank;
    c.meta.slot = out_of_range ? '0 : data[DESC_SLOT +: SLOT_W];
    c.meta.id = data[DESC_ID +: 32];
    c.center[0] = data[DESC_CENTER_X +: 32];
    c.center[1] = data[DESC_CENTER_Y +: 32];
    c.center[2] = data[DESC_CENTER_Z +: 32];
    c.radius = data[DESC_RADIUS +: 32];
    c.axis[0] = data[DESC_AXIS_X +: 8];
    c.axis[1] = data[DESC_AXIS_Y +: 8];
    c.axis[2] = data[DESC_AXIS_Z +: 8];
    c.cutoff = data[DESC_CUTOFF +: 8];
    return c;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    logic [255:0] d;
    cluster_t c;
    logic frame;
    logic out_of_range;

    beat_moved <= !rst && desc_valid && desc_ready_q;

    if (rst) begin
      accepted.delete();
      expected.delete();
      was_held <= 1'b0;
      active_bank <= 1'b0;
      shadow_committed <= 1'b0;
    end else begin
      if (drop_range && enter_valid) begin
        fail("drop and entry in one cycle");
      end

      if (drop_range || enter_valid) begin
        if (accepted.size() == 0) begin
          fail("pop with nothing accepted");
        end else begin
          d = accepted.pop_front();
          frame = d[DESC_FRAME_START];
          out_of_range = d[DESC_SLOT +: 8] >= DRAW_SLOTS;
          if (drop_range && !(out_of_range && !frame)) begin
            fail("drop of a descriptor in range or a frame start");
          end
          if (enter_valid && out_of_range && !frame) begin
            fail("descriptor out of range entered");
          end
          if (enter_valid) begin
            if (frame_swap != (frame && shadow_committed) || frame_nocommit != (frame && !shadow_committed)) begin
              fail($sformatf("frame pulses swap=%b nocommit=%b for frame=%b committed=%b", frame_swap, frame_nocommit, frame, shadow_committed));
            end
            c = decode(d, active_bank ^ (frame && shadow_committed));
            if (enter_bank != c.meta.bank) begin
              fail("enter_bank");
            end
            expected.push_back(c);
            swaps += int'(frame_swap);
            nocommits += int'(frame_nocommit);
            markers += int'(c.meta.marker);
          end
          drops += int'(drop_range);
        end
      end else if (frame_swap || frame_nocommit) begin
        fail("frame pulse without an entry");
      end

      if (out_valid && !stall) begin
        if (expected.size() == 0) begin
          fail("output with nothing expected");
        end else begin
          c = expected.pop_front();
          if (out !== c) begin
            fail($sformatf("output %h, expected %h", out, c));
          end
          taken++;
        end
      end

      if (was_held && out !== held) begin
        fail("output changed under stall");
      end
      was_held <= out_valid && stall;
      held <= out;

      // register bank behavior of the frame swap and commit
      active_bank <= active_bank ^ frame_swap;
      if (commit_request) begin
        shadow_committed <= 1'b1;
      end else if (frame_swap) begin
        shadow_committed <= 1'b0;
      end

      if (desc_valid && desc_ready_q) begin
        accepted.push_back(desc_data);
      end
      if (phase == 1 && taken > 0 && !desc_ready_q) begin
        ready_gaps++;
      end
    end
  end

  // stimulus
  function automatic logic [255:0] random_descriptor();
    logic [255:0] d;
    for (int w = 0; w < 8; w++) begin
      d[32 * w +: 32] = $urandom();
    end
    d[DESC_SLOT +: 8] = $urandom_range(0, 9) < 8 ? 8'($urandom_range(0, DRAW_SLOTS - 1)) : 8'($urandom_range(DRAW_SLOTS, 255));
    d[DESC_FRAME_START] = $urandom_range(0, 15) == 0;
    return d;
  endfunction

  initial begin
    int cycle;
    int stall_rate;
    int valid_rate;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // full rate with no stall
    phase = 1;
    desc_valid = 1'b1;
    desc_data = random_descriptor();
    for (cycle = 0; cycle < 2000; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      commit_request = $urandom_range(0, 7) == 0;
      if (beat_moved) begin
        desc_data = random_descriptor();
      end
    end
    phase = 2;

    // random valid, stall and resets
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 1000 == 0) begin
        stall_rate = $urandom_range(0, 90);
        valid_rate = $urandom_range(10, 100);
      end
      @(posedge clk);
      @(negedge clk);
      if (!desc_valid || beat_moved) begin
        desc_valid = $urandom_range(1, 100) <= valid_rate;
        desc_data = random_descriptor();
      end
      stall = $urandom_range(1, 100) <= stall_rate;
      commit_request = $urandom_range(0, 7) == 0;
      rst = $urandom_range(0, 4999) == 0;
    end

    // drain
    desc_valid = 1'b0;
    stall = 1'b0;
    rst = 1'b0;
    commit_request = 1'b0;
    repeat (10) @(negedge clk);

    if (accepted.size() != 0 || expected.size() != 0) begin
      fail($sformatf("%0d accepted and %0d expected left after the drain", accepted.size(), expected.size()));
    end
    if (ready_gaps != 0) begin
      fail($sformatf("desc_ready fell %0d times at full rate with no stall", ready_gaps));
    end
    if (swaps == 0 || nocommits == 0 || drops == 0 || markers == 0) begin
      fail("a case was not reached");
    end

    $display("tb_ccu_intake slots=%0d taken=%0d drops=%0d markers=%0d swaps=%0d nocommits=%0d errors=%0d", DRAW_SLOTS, taken, drops, markers, swaps, nocommits, errors);
    if (errors != 0) begin
      $error("tb_ccu_intake failed");
    end
    $finish;
  end

endmodule
