module tb_ccu_regs;
  timeunit 1ps;
  timeprecision 1ps;

  import ccu_pkg::*;

  parameter int DRAW_SLOTS = 32;
  parameter int CYCLES = 60000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_resp;
  logic [31:0] reg_rdata;
  logic reg_slverr;
  consts_t [1:0] consts;
  logic [1:0][DRAW_SLOTS-1:0][15:0] capacity;
  logic shadow_committed;
  logic active_bank;
  logic frame_swap = 1'b0;
  logic frame_nocommit = 1'b0;
  logic drop_range = 1'b0;
  logic enter_valid = 1'b0;
  logic enter_bank = 1'b0;
  logic drop_valid = 1'b0;
  logic drop_bank = 1'b0;
  logic exit_valid = 1'b0;
  logic exit_bank = 1'b0;
  logic fill_stray = 1'b0;
  logic depth_culled = 1'b0;
  logic drop_full = 1'b0;
  logic appended = 1'b0;
  logic frame_seen = 1'b0;
  logic [DRAW_SLOTS-1:0][15:0] counts = '0;
  logic [DRAW_SLOTS-1:0][15:0] snapshot = '0;

  ccu_regs #(
    .DRAW_SLOTS (DRAW_SLOTS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_resp         (reg_resp),
    .reg_rdata        (reg_rdata),
    .reg_slverr       (reg_slverr),
    .consts           (consts),
    .capacity         (capacity),
    .shadow_committed (shadow_committed),
    .active_bank      (active_bank),
    .frame_swap       (frame_swap),
    .frame_nocommit   (frame_nocommit),
    .drop_range       (drop_range),
    .enter_valid      (enter_valid),
    .enter_bank       (enter_bank),
    .drop_valid       (drop_valid),
    .drop_bank        (drop_bank),
    .exit_valid       (exit_valid),
    .exit_bank        (exit_bank),
    .fill_stray       (fill_stray),
    .depth_culled     (depth_culled),
    .drop_full        (drop_full),
    .appended         (appended),
    .frame_seen       (frame_seen),
    .counts           (counts),
    .snapshot         (snapshot)
  );

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // register model in read-back form
  logic [1:0][15:0][31:0] model_const;
  logic [1:0][DRAW_SLOTS-1:0][15:0] model_capacity;
  logic model_active;
  logic model_committed;
  int model_inflight[2];
  logic [7:0][31:0] model_counter;
  logic expect_resp = 1'b0;
  logic [31:0] expect_rdata;
  logic expect_slverr;
  int errors = 0;
  int responses = 0;
  int refused_locked = 0;
  int refused_busy = 0;
  int accepted_shadow = 0;
  int commit_at_swap = 0;
  int unmapped = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // FP32 to the 20-bit format and back, written from the rounding rule
  function automatic logic [31:0] fp20_readback(logic [31:0] value);
    logic sign;
    int exponent;
    logic [23:0] significand;
    logic [11:0] kept;
    logic [11:0] dropped;
    sign = value[31];
    exponent = value[30:23];
    significand = {1'b1, value[22:0]};
    if (exponent == 255) begin
      return {sign, 8'd254, 11'h7ff, 12'd0};
    end
    if (exponent == 0) begin
      return '0;
    end
    kept = significand[23:12];
    dropped = significand[11:0];
    if (dropped > 12'h800 || (dropped == 12'h800 && kept[0])) begin
      if (kept == 12'hfff) begin
        kept = 12'h800;
        exponent++;
      end else begin
        kept++;
      end
    end
    if (exponent == 255) begin
      return {sign, 8'd254, 11'h7ff, 12'd0};
    end
    return {sign, 8'(exponent), kept[10:0], 12'd0};
  endfunction

  function automatic logic [3:0] size_field(logic [3:0] value);
    return value < 1 ? 4'd1 : value > 12 ? 4'd12 : value;
  endfunction

  function automatic logic [31:0] stored_const(int index, logic [31:0] value);
    if (index < 3) begin
      return value;
    end
    if (index == 15) begin
      return {8'd0, size_field(value[23:20]), size_field(value[19:16]), value[15:0]};
    end
    return fp20_readback(value);
  endfunction

  function automatic consts_t model_bank(int b);
    consts_t c;
    c.cam_x = model_const[b][0];
    c.cam_y = model_const[b][1];
    c.cam_z = model_const[b][2];
    for (int k = 0; k < 9; k++) begin
      c.rot[k] = model_const[b][3 + k][31:12];
    end
    c.znear = model_const[b][12][31:12];
    c.scale_x = model_const[b][13][31:12];
    c.scale_y = model_const[b][14][31:12];
    c.pyr_handle = model_const[b][15][15:0];
    c.pyr_wlog = model_const[b][15][19:16];
    c.pyr_hlog = model_const[b][15][23:20];
    return c;
  endfunction

  task automatic model_reset();
    model_const = '0;
    model_capacity = '0;
    model_active = 1'b0;
    model_committed = 1'b0;
    model_inflight[0] = 0;
    model_inflight[1] = 0;
    model_counter = '0;
  endtask

  // one access against the model, before the events of the same edge
  task automatic model_access(output logic [31:0] rdata, output logic slverr);
    int word;
    int index;
    int shadow;
    logic free;
    logic mapped;
    logic shadow_reg;
    word = reg_addr[11:2];
    index = word % 128;
    shadow = !model_active;
    free = !model_committed && model_inflight[shadow] == 0;
    rdata = '0;
    mapped = 1'b1;
    shadow_reg = 1'b0;
    if (word == 0) begin
      rdata = {16'hcc01, 8'd0, 8'(DRAW_SLOTS)};
    end else if (word == 1) begin
      rdata = {28'd0, free, model_inflight[shadow] != 0, model_committed, model_active};
    end else if (word == 2) begin
      rdata = '0;
    end else if (word >= 4 && word < 12) begin
      rdata = model_counter[word - 4];
    end else if (word >= 'h40 && word < 'h50) begin
      rdata = model_const[shadow][word - 'h40];
      shadow_reg = 1'b1;
    end else if (word >= 'h80 && word < 'h80 + DRAW_SLOTS) begin
      rdata = model_capacity[shadow][index];
      shadow_reg = 1'b1;
    end else if (word >= 'h100 && word < 'h100 + DRAW_SLOTS) begin
      rdata = counts[index];
    end else if (word >= 'h180 && word < 'h180 + DRAW_SLOTS) begin
      rdata = snapshot[index];
    end else begin
      mapped = 1'b0;
    end
    slverr = !mapped || (reg_write && shadow_reg && !free);
    unmapped += int'(!mapped);
    if (reg_write) begin
      rdata = '0;
      if (shadow_reg && !free) begin
        refused_locked += int'(model_committed);
        refused_busy += int'(!model_committed);
      end else if (shadow_reg) begin
        accepted_shadow++;
        if (word < 'h80) begin
          model_const[shadow][word - 'h40] = stored_const(word - 'h40, reg_wdata);
        end else begin
          model_capacity[shadow][index] = reg_wdata[15:0];
        end
      end
    end
    if (slverr) begin
      rdata = '0;
    end
  endtask

  always @(posedge clk) begin
    logic [31:0] rdata;
    logic slverr;
    logic commit;
    logic [7:0] pulses;

    if (rst) begin
      model_reset();
      expect_resp <= 1'b0;
    end else begin
      if (reg_resp !== expect_resp) begin
        fail("reg_resp");
      end
      if (expect_resp && (reg_rdata !== expect_rdata || reg_slverr !== expect_slverr)) begin
        fail($sformatf("response %h/%b, expected %h/%b", reg_rdata, reg_slverr, expect_rdata, expect_slverr));
      end
      responses += int'(expect_resp);

      if (consts !== {model_bank(1), model_bank(0)} || capacity !== model_capacity) begin
        fail("bank contents differ from the model");
      end
      if (active_bank !== model_active || shadow_committed !== model_committed) begin
        fail("active bank or commit");
      end

      commit = 1'b0;
      expect_resp <= reg_req;
      if (reg_req) begin
        model_access(rdata, slverr);
        expect_rdata <= rdata;
        expect_slverr <= slverr;
        commit = reg_write && reg_addr[11:2] == 2 && reg_wdata[0];
      end

      if (frame_swap) begin
        model_active = !model_active;
        model_committed = 1'b0;
        commit_at_swap += int'(commit);
      end
      if (commit) begin
        model_committed = 1'b1;
      end

      if (enter_valid) begin
        model_inflight[enter_bank]++;
      end
      if (drop_valid) begin
        model_inflight[drop_bank]--;
      end
      if (exit_valid) begin
        model_inflight[exit_bank]--;
      end
      if (model_inflight[0] < 0 || model_inflight[1] < 0) begin
        fail("testbench drove an in-flight count below 0");
      end

      pulses = {frame_seen, appended, depth_culled, drop_valid, frame_nocommit, fill_stray, drop_full, drop_range};
      for (int k = 0; k < 8; k++) begin
        model_counter[k] += 32'(pulses[k]);
      end
    end
  end

  // stimulus
  function automatic logic [31:0] random_float();
    logic [31:0] value;
    value = $urandom();
    case ($urandom_range(0, 9))
      0: value[30:23] = 8'd255;
      1: value[30:23] = 8'd0;
      2: value[30:12] = {8'd254, 11'h7ff};
      3: value[11:0] = 12'h800;
      4: value[30:0] = '0;
      default: ;
    endcase
    return value;
  endfunction

  task automatic random_access(int write_rate, int shadow_rate);
    int pick;
    reg_write = $urandom_range(1, 100) <= write_rate;
    pick = $urandom_range(1, 100);
    if (pick <= shadow_rate) begin
      if ($urandom_range(0, 1)) begin
        reg_addr = 12'h100 + 12'(4 * $urandom_range(0, 15));
      end else begin
        reg_addr = 12'h200 + 12'(4 * $urandom_range(0, DRAW_SLOTS - 1));
      end
    end else if (pick <= shadow_rate + 15) begin
      reg_addr = 12'(4 * $urandom_range(0, 12));
    end else if (pick <= shadow_rate + 25) begin
      reg_addr = 12'h008;
    end else if (pick <= shadow_rate + 45) begin
      reg_addr = 12'h400 + 12'h200 * 12'($urandom_range(0, 1)) + 12'(4 * $urandom_range(0, DRAW_SLOTS - 1));
    end else begin
      reg_addr = $urandom();
    end
    reg_addr[1:0] = $urandom();
    reg_wdata = reg_addr[11:8] == 4'h1 ? random_float() : $urandom();
    reg_req = 1'b1;
  endtask

  int inflight[2] = '{0, 0};

  task automatic random_events(int rate);
    logic committed_now;
    committed_now = shadow_committed;
    enter_valid = $urandom_range(1, 100) <= rate;
    frame_swap = enter_valid && committed_now && $urandom_range(0, 19) == 0;
    frame_nocommit = enter_valid && !committed_now && $urandom_range(0, 19) == 0;
    enter_bank = active_bank ^ frame_swap;
    drop_bank = $urandom_range(0, 1);
    drop_valid = inflight[drop_bank] > 0 && $urandom_range(1, 100) <= rate / 2;
    inflight[drop_bank] -= int'(drop_valid);
    exit_bank = $urandom_range(0, 1);
    exit_valid = inflight[exit_bank] > 0 && $urandom_range(1, 100) <= rate;
    inflight[exit_bank] -= int'(exit_valid);
    inflight[enter_bank] += int'(enter_valid);
    {frame_seen, appended, depth_culled, fill_stray, drop_full, drop_range} = $urandom();
  endtask

  task automatic clear_events();
    {enter_valid, frame_swap, frame_nocommit, drop_valid, exit_valid} = '0;
    {frame_seen, appended, depth_culled, fill_stray, drop_full, drop_range} = '0;
  endtask

  initial begin
    int cycle;
    int access_rate;
    int event_rate;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 2000 == 0) begin
        access_rate = $urandom_range(5, 100);
        event_rate = $urandom_range(0, 60);
      end
      @(negedge clk);
      reg_req = 1'b0;
      if ($urandom_range(1, 100) <= access_rate) begin
        random_access(60, 50);
      end
      if (cycle % 2000 < 1500) begin
        random_events(event_rate);
      end else begin
        // drain the banks so the shadow bank becomes free
        clear_events();
        for (int b = 0; b < 2; b++) begin
          if (inflight[b] > 0 && !exit_valid) begin
            exit_valid = 1'b1;
            exit_bank = b;
            inflight[b]--;
          end
        end
      end
      if ($urandom_range(0, 200) == 0) begin
        for (int i = 0; i < DRAW_SLOTS; i++) begin
          counts[i] = $urandom();
          snapshot[i] = $urandom();
        end
      end
      if (cycle == CYCLES / 2) begin
        // counters near their wrap
        for (int k = 0; k < 8; k++) begin
          model_counter[k] = 32'hffff_fff0 + k;
        end
        force dut.g_counter[0].total = 32'hffff_fff0;
        force dut.g_counter[1].total = 32'hffff_fff1;
        force dut.g_counter[2].total = 32'hffff_fff2;
        force dut.g_counter[3].total = 32'hffff_fff3;
        force dut.g_counter[4].total = 32'hffff_fff4;
        force dut.g_counter[5].total = 32'hffff_fff5;
        force dut.g_counter[6].total = 32'hffff_fff6;
        force dut.g_counter[7].total = 32'hffff_fff7;
        #1;
        release dut.g_counter[0].total;
        release dut.g_counter[1].total;
        release dut.g_counter[2].total;
        release dut.g_counter[3].total;
        release dut.g_counter[4].total;
        release dut.g_counter[5].total;
        release dut.g_counter[6].total;
        release dut.g_counter[7].total;
      end
      if ($urandom_range(0, 9999) == 0) begin
        rst = 1'b1;
        clear_events();
        reg_req = 1'b0;
        inflight = '{0, 0};
        @(negedge clk);
        rst = 1'b0;
      end
    end

    @(negedge clk);
    reg_req = 1'b0;
    clear_events();
    repeat (3) @(negedge clk);

    if (refused_locked == 0 || refused_busy == 0 || accepted_shadow == 0 || commit_at_swap == 0 || unmapped == 0) begin
      fail($sformatf("a case was not reached: locked %0d busy %0d accepted %0d commit at swap %0d unmapped %0d", refused_locked, refused_busy, accepted_shadow, commit_at_swap, unmapped));
    end

    $display("tb_ccu_regs slots=%0d responses=%0d accepted=%0d locked=%0d busy=%0d commit_at_swap=%0d errors=%0d", DRAW_SLOTS, responses, accepted_shadow, refused_locked, refused_busy, commit_at_swap, errors);
    if (errors != 0) begin
      $error("tb_ccu_regs failed");
    end
    $finish;
  end

endmodule
