module tb_datapath;
  import ccu_pkg::*;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = !clk;

  logic rst;
  logic stall;
  consts_t [1:0] consts;
  logic in_valid;
  meta_t in_meta;
  logic [2:0][31:0] in_center;
  logic [31:0] in_radius;
  logic [2:0][7:0] in_axis;
  logic [7:0] in_cutoff;
  logic out_valid;
  meta_t out_meta;
  logic out_cone_cull;
  logic out_keep;
  logic [3:0] out_level;
  logic [11:0] out_tx;
  logic [11:0] out_ty;
  logic [15:0] out_depth;

  ccu_datapath u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .stall         (stall),
    .consts        (consts),
    .in_valid      (in_valid),
    .in_meta       (in_meta),
    .in_center     (in_center),
    .in_radius     (in_radius),
    .in_axis       (in_axis),
    .in_cutoff     (in_cutoff),
    .out_valid     (out_valid),
    .out_meta      (out_meta),
    .out_cone_cull (out_cone_cull),
    .out_keep      (out_keep),
    .out_level     (out_level),
    .out_tx        (out_tx),
    .out_ty        (out_ty),
    .out_depth     (out_depth)
  );

  // a vector line holds the constants, descriptor bits 159:0 and the six outputs
  localparam int LINE_BITS = 584;
  localparam int MAX_VECTORS = 1 << 16;

  logic [LINE_BITS-1:0] vectors [MAX_VECTORS + 1];

  function automatic consts_t line_consts(logic [LINE_BITS-1:0] line);
    consts_t c;
    logic [359:0] word;
    word = line[583:224];
    c.cam_x = word[31:0];
    c.cam_y = word[63:32];
    c.cam_z = word[95:64];
    for (int i = 0; i < 9; i++) begin
      c.rot[i] = word[96 + 20 * i +: 20];
    end
    c.znear = word[276 +: 20];
    c.scale_x = word[296 +: 20];
    c.scale_y = word[316 +: 20];
    c.pyr_handle = word[336 +: 16];
    c.pyr_wlog = word[352 +: 4];
    c.pyr_hlog = word[356 +: 4];
    return c;
  endfunction

  function automatic logic [45:0] actual_outputs();
    return {out_cone_cull, out_keep, out_level, out_tx, out_ty, out_depth};
  endfunction

  // xorshift, so that a seed gives the same run in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return next_random() % 100 < percent;
  endfunction

  int count;
  int seed;
  int stall_percent;
  int idle_percent;
  string path;

  int queue_index[$];
  meta_t queue_meta[$];
  int inflight[2];
  int next_vector;
  logic presented;
  int checked;
  int failures;
  int cycles;
  int reset_at;
  int reset_left;
  logic hold_check;
  logic [46+$bits(meta_t):0] held;

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("MISMATCH cycle %0d: %s", cycles, message);
    end
  endtask

  task automatic consume();
    int index;
    meta_t meta;
    logic [45:0] expected;
    if (queue_index.size() == 0) begin
      fail("output with no cluster in flight");
      return;
    end
    index = queue_index.pop_front();
    meta = queue_meta.pop_front();
    expected = vectors[index][45:0];
    inflight[meta.bank]--;
    checked++;
    if (out_meta !== meta) begin
      fail($sformatf("vector %0d: meta %h, expected %h", index, out_meta, meta));
    end else if (actual_outputs() !== expected) begin
      fail($sformatf("vector %0d: cone %b keep %b level %0d tx %0d ty %0d depth %0d, expected %012h, got %012h",
                     index, out_cone_cull, out_keep, out_level, out_tx, out_ty, out_depth, expected,
                     actual_outputs()));
    end
  endtask

  task automatic present();
    consts_t wanted;
    int chosen;
    logic [31:0] bits;
    logic [LINE_BITS-1:0] line;
    if (next_vector > count || chance(idle_percent)) begin
      in_valid = 1'b0;
      return;
    end
    line = vectors[next_vector];
    wanted = line_consts(line);

    // a bank whose constants match, else one with no cluster in flight
    chosen = -1;
    for (int b = 0; b < 2; b++) begin
      if (chosen < 0 && consts[b] == wanted) begin
        chosen = b;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (chosen < 0 && inflight[b] == 0) begin
        chosen = b;
        consts[b] = wanted;
      end
    end
    if (chosen < 0) begin
      in_valid = 1'b0;
      return;
    end

    in_valid = 1'b1;
    in_meta.id = 32'(next_vector);
    bits = next_random();
    in_meta.slot = bits[SLOT_W-1:0];
    in_meta.marker = bits[8];
    in_meta.frame_start = bits[9];
    in_meta.bank = chosen[0];
    in_center[0] = line[95:64];
    in_center[1] = line[127:96];
    in_center[2] = line[159:128];
    in_radius = line[191:160];
    in_axis[0] = line[199:192];
    in_axis[1] = line[207:200];
    in_axis[2] = line[215:208];
    in_cutoff = line[223:216];
    presented = 1'b1;
    next_vector++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "usage: +vectors=FILE [+seed=N] [+stall=PERCENT] [+idle=PERCENT]");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 10;
    end
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;

    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, path);
    end

    rst = 1'b1;
    stall = 1'b0;
    in_valid = 1'b0;
    in_meta = '0;
    consts = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    next_vector = 1;
    presented = 1'b0;
    inflight[0] = 0;
    inflight[1] = 0;
    checked = 0;
    failures = 0;
    cycles = 0;
    reset_at = count / 2;
    reset_left = 0;
    hold_check = 1'b0;

    while (checked < count && cycles < 200 * count + 10000) begin
      @(negedge clk);
      cycles++;

      // a stalled pipeline holds its outputs
      if (hold_check && {out_valid, out_meta, actual_outputs()} !== held) begin
        fail("outputs moved under stall");
      end
      hold_check = 1'b0;

      // one reset in mid-traffic under random stall, after which the work in flight is sent again
      if (reset_left > 0) begin
        reset_left--;
        rst = reset_left > 0;
        stall = chance(50);
        in_valid = 1'b0;
        continue;
      end
      if (checked >= reset_at && reset_at > 0) begin
        reset_at = 0;
        reset_left = 4;
        rst = 1'b1;
        stall = chance(50);
        if (in_valid) begin
          next_vector--;
        end
        if (queue_index.size() > 0) begin
          next_vector = queue_index[0];
        end
        queue_index.delete();
        queue_meta.delete();
        inflight[0] = 0;
        inflight[1] = 0;
        in_valid = 1'b0;
        presented = 1'b0;
        continue;
      end

      stall = chance(stall_percent);

      if ($isunknown(out_valid)) begin
        fail("out_valid unknown after reset");
      end
      if (out_valid && !stall) begin
        consume();
      end

      if (!presented) begin
        present();
      end
      if (in_valid && !stall) begin
        queue_index.push_back(int'(in_meta.id));
        queue_meta.push_back(in_meta);
        inflight[in_meta.bank]++;
        presented = 1'b0;
      end

      if (out_valid && stall) begin
        hold_check = 1'b1;
        held = {out_valid, out_meta, actual_outputs()};
      end
    end

    if (checked < count) begin
      fail($sformatf("time-out with %0d of %0d vectors checked", checked, count));
    end
    $display("cycles %0d, vectors %0d", cycles, checked);
    $display("datapath: %0d passed, %0d failed", checked - failures, failures);
    $finish;
  end

endmodule
