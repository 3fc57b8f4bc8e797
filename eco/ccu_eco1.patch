diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -43,7 +43,13 @@
 The unit model gives its register reads as they stand after a ``DRAIN``.
 ``make_cases.py`` refuses to place a register access or an ``EPOCH`` where
 clusters may still be in flight, because the outcome would then depend on
-timing.
+timing. ``COMMIT`` is the exception (``Case.commit()``), since it changes no
+bank. The frame start after it swaps the banks only if the frame start
+before it has left intake when the write arrives, so a case places a commit
+only among clusters that fetch no tile and cannot stall intake.
+
+Bit 56 of each expected dispatch entry is the bank that the cluster took at
+intake (release 1.1).
 
 Datapath vectors
 ----------------
diff -ru a/model/ccu_model.py b/model/ccu_model.py
--- a/model/ccu_model.py
+++ b/model/ccu_model.py
@@ -357,7 +357,7 @@
                 self.count("full")
                 result = "full"
             else:
-                self.dispatch.append(fields["id"] | slot << 32 | self.counts[slot] << 40)
+                self.dispatch.append(fields["id"] | slot << 32 | self.counts[slot] << 40 | self.active << 56)
                 self.counts[slot] += 1
                 self.count("append")
                 result = "append"
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -137,6 +137,13 @@
         self.record(APB_WRITE, data | error << 32, address)
         return error
 
+    def commit(self):
+        # unlike other writes, COMMIT may follow clusters in flight, because it changes no bank. The frame
+        # start before it must have left intake when the write lands, so a case uses it only among clusters
+        # that fetch no tile and cannot stall intake
+        self.unit.write(0x008, 1)
+        self.record(APB_WRITE, 1, 0x008)
+
     def read(self, address, mask=0xFFFFFFFF):
         self.quiet()
         data, error = self.unit.read(address)
@@ -710,6 +717,106 @@
     return case
 
 
+def bank_swap_case(draw_slots, seed):
+    rng = random.Random(seed)
+    tiles = RandomTiles(seed, 0.4)
+    camera = Camera((2.0, 1.0, -6.0), yaw=0.3, pitch=0.05, wlog=11, hlog=10, handle=0x0B5A)
+    case = Case("bank_swap", draw_slots, tiles.texel)
+
+    # both banks hold one camera, and slot 5 fills up in bank 1 and slot 6 in bank 0
+    first = [4096] * draw_slots
+    first[5] = 3
+    second = [4096] * draw_slots
+    second[6] = 3
+    case.program(camera, first)
+    case.kept(slot=0, frame_start=1)
+    case.drain()
+    case.program(camera, second)
+
+    # main entry of bank 1, spare of bank 0
+    case.disp_ready(0)
+    case.kept(slot=1)
+    case.kept(slot=1, frame_start=1)
+    case.kept(slot=1)
+    case.kept(slot=2)
+    case.idle(120)
+    case.disp_ready(100)
+    case.drain()
+
+    # main entry of bank 0, spare of bank 1
+    case.commit()
+    case.disp_ready(0)
+    case.kept(slot=3)
+    case.kept(slot=3, frame_start=1)
+    case.kept(slot=3)
+    case.kept(slot=4)
+    case.idle(120)
+    case.disp_ready(100)
+    case.drain()
+
+    # both entries of bank 1 while a marker swaps to bank 0 behind them, then single pops
+    case.commit()
+    case.disp_ready(0)
+    case.kept(slot=1)
+    case.kept(slot=2)
+    case.kept(slot=200, frame_start=1)
+    case.kept(slot=1)
+    case.kept(slot=2)
+    case.kept(slot=3)
+    case.idle(120)
+    for _ in range(5):
+        case.disp_ready(100)
+        case.idle(1)
+        case.disp_ready(0)
+        case.idle(30)
+    case.disp_ready(100)
+    case.drain()
+
+    # swaps every few clusters while entries pop and are written at random; the commit leads its frame
+    # start by a few clusters, so that the swap meets a stream of the old bank
+    def swapping(count):
+        for _ in range(count):
+            pick = rng.random()
+            if pick < 0.25:
+                case.commit()
+                for _ in range(rng.randint(0, 4)):
+                    case.kept(slot=rng.choice([5, 6, rng.randrange(draw_slots)]))
+                slot = rng.randrange(draw_slots) if rng.random() < 0.8 else rng.choice([draw_slots, 200, 0xFF])
+                case.kept(slot=slot, frame_start=1)
+            elif pick < 0.3:
+                case.kept(slot=rng.randrange(draw_slots), frame_start=1)
+            elif pick < 0.35:
+                case.disp_ready(rng.choice([0, 20, 50, 80, 100]))
+            elif pick < 0.4:
+                case.idle(rng.randint(1, 12))
+            else:
+                case.kept(slot=rng.choice([5, 6, rng.randrange(draw_slots)]))
+
+    case.disp_ready(50)
+    swapping(24)
+    case.disp_ready(100)
+    case.drain()
+
+    # tile misses, so that some core resets land in a fill beat
+    case.disp_ready(60)
+    for _ in range(24):
+        z = 2 ** rng.uniform(1, 5)
+        x = 8 * rng.randrange(1, 1 << (camera.wlog - 3)) + rng.uniform(-0.4, 0.4)
+        y = 8 * rng.randrange(1, 1 << (camera.hlog - 3)) + rng.uniform(-0.4, 0.4)
+        case.descriptor(camera.at_texel(x, y, z), 0.4 * z / camera.scale, slot=rng.randrange(draw_slots))
+    case.disp_ready(100)
+    case.drain()
+
+    case.disp_ready(40)
+    swapping(240)
+    case.disp_ready(100)
+    case.drain()
+    case.read_counters()
+    case.read_slots(range(8))
+    case.read(0x004)
+    return case
+
+
 class EdgeTiles:
     # each tile belongs to one cluster, or a frame sets one value for all of its texels
     def __init__(self):
@@ -1276,6 +1383,7 @@
     "capacity": capacity_case,
     "random": random_case,
     "edges": edges_case,
+    "bank_swap": bank_swap_case,
 }
 
 
diff -ru a/rtl/ccu_append.sv b/rtl/ccu_append.sv
--- a/rtl/ccu_append.sv
+++ b/rtl/ccu_append.sv
@@ -204,6 +204,8 @@
   logic write_spare;
   logic main_valid_next;
   logic spare_valid_next;
+  logic main_bank;
+  logic spare_bank;
 
   assign out_push = stage_fire && increment;
   assign out_pop = disp_valid_q && disp_ready;
@@ -227,6 +229,21 @@
     end
   end
 
+  // constant bank of each entry, moved and written with the entry
+  always_ff @(posedge clk) begin
+    if (out_pop && spare_valid) begin
+      main_bank <= spare_bank;
+    end else if (stage_fire && stage_append && write_main) begin
+      main_bank <= stage_bank;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (stage_fire && stage_append && write_spare) begin
+      spare_bank <= stage_bank;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       disp_valid_q <= 1'b0;
@@ -239,6 +256,6 @@
     end
   end
 
-  assign disp_data = {8'd0, out_main.position, {(8 - SLOT_W){1'b0}}, out_main.slot, out_main.id};
+  assign disp_data = {7'd0, main_bank, out_main.position, {(8 - SLOT_W){1'b0}}, out_main.slot, out_main.id};
 
 endmodule
diff -ru a/tb/ccu_tb.sv b/tb/ccu_tb.sv
--- a/tb/ccu_tb.sv
+++ b/tb/ccu_tb.sv
@@ -145,6 +145,7 @@
   // run settings
   string test_name = "workload";
   string case_name = "";
+  string case_folder = "tests/cases";
   int unsigned seed = 1;
   real clk_period = 0.943;
   real clk_high;
@@ -204,6 +205,11 @@
   int core_resets = 0;
   int apb_resets = 0;
 
+  // entries waiting at a core reset, and those of another bank than the first entry after it
+  int reset_waiting = 0;
+  int reset_other_bank = 0;
+  bit bank_run = 1'b0;
+
   // reset intervals for judging APB answers near a core reset
   real reset_fall [2];
   real reset_rise [2];
@@ -358,11 +364,11 @@
     for (int i = 0; i <= MAX_TILES; i++)
       tiles[i] = '1;
 
-    path = {"tests/cases/", case_name, ".stim.hex"};
+    path = {case_folder, "/", case_name, ".stim.hex"};
     $readmemh(path, stimulus);
-    path = {"tests/cases/", case_name, ".disp.hex"};
+    path = {case_folder, "/", case_name, ".disp.hex"};
     $readmemh(path, expected);
-    path = {"tests/cases/", case_name, ".tiles.hex"};
+    path = {case_folder, "/", case_name, ".tiles.hex"};
     $readmemh(path, tiles);
 
     if (stimulus[0][303:296] !== KIND_COUNT) begin
@@ -391,7 +397,7 @@
     end
     expected_count = int'(expected[0]);
     for (int i = 1; i <= expected_count; i++) begin
-      if ($isunknown(expected[i]) || expected[i][63:56] !== 8'h00) begin
+      if ($isunknown(expected[i]) || expected[i][63:57] !== 7'h00) begin
         fail($sformatf("dispatch file ends before entry %0d of %0d", i, expected_count));
         return;
       end
@@ -666,7 +672,7 @@
       race_full++;
     end else begin
       build_entries++;
-      expected[build_entries] = {8'h00, 16'(race_count[slot_select]), 8'(race_slot[slot_select]), id};
+      expected[build_entries] = {7'h00, 1'(race_active), 16'(race_count[slot_select]), 8'(race_slot[slot_select]), id};
       race_count[slot_select]++;
       race_appended++;
     end
@@ -745,10 +751,19 @@
         reset_apb_on = 1'b1;
         reset_total = 50;
       end
+      "bank_swap": begin
+        case_name = "bank_swap";
+        bank_run = 1'b1;
+        reset_run = 1'b1;
+        reset_core_on = 1'b1;
+        reset_total = 24;
+      end
       default: fail({"unknown test ", test_name});
     endcase
     if ($value$plusargs("case=%s", name))
       case_name = name;
+    if ($value$plusargs("cases=%s", name))
+      case_folder = name;
     if ($value$plusargs("resets=%d", value))
       reset_total = int'(value);
 
@@ -917,6 +932,9 @@
     end
     if (received >= expected_count) begin
       fail($sformatf("dispatch entry %016h beyond the %0d expected", entry, expected_count));
+    end else if ((entry ^ expected[received + 1]) === 64'h0100_0000_0000_0000) begin
+      fail($sformatf("dispatch entry %0d is %016h, expected %016h: constant bank %b in bit 56, expected %b",
+        received, entry, expected[received + 1], entry[56], expected[received + 1][56]));
     end else if (entry !== expected[received + 1]) begin
       fail($sformatf("dispatch entry %0d is %016h, expected %016h", received, entry, expected[received + 1]));
     end
@@ -1441,6 +1459,11 @@
   // resets
 
   function automatic void note_core_fall();
+    if (held_disp_valid === 1'b1 && received < expected_count) begin
+      reset_waiting++;
+      if (expected[received + 1][56] !== expected[1][56])
+        reset_other_bank++;
+    end
     reset_fall[0] = reset_fall[1];
     reset_rise[0] = reset_rise[1];
     reset_fall[1] = $realtime;
@@ -1690,6 +1713,8 @@
   int gate_capacity [DRAW_SLOTS];
   int gate_count [DRAW_SLOTS];
   logic [31:0] gate_id = 32'hE000_0000;
+  logic gate_bank = 1'b0;
+  bit gate_locked = 1'b0;
 
   // ID, STATUS, the counters, the shadow constants, then capacity, count and snapshot of every slot
   function automatic logic [11:0] gate_address(int n);
@@ -1744,9 +1769,12 @@
     if (frame_start) begin
       for (int s = 0; s < DRAW_SLOTS; s++)
         gate_count[s] = 0;
+      if (gate_locked)
+        gate_bank = !gate_bank;
+      gate_locked = 1'b0;
     end else if (!face_away && slot < DRAW_SLOTS && gate_count[slot] < gate_capacity[slot]) begin
       expected_count++;
-      expected[expected_count] = {8'h00, 16'(gate_count[slot]), 8'(slot), gate_id};
+      expected[expected_count] = {7'h00, gate_bank, 16'(gate_count[slot]), 8'(slot), gate_id};
       gate_count[slot]++;
     end
     gate_id++;
@@ -1778,6 +1806,7 @@
       directed_write(REG_CAPACITY + 12'(4 * s), data, 1'b0);
     end
     directed_write(REG_COMMIT, 32'h1, 1'b0);
+    gate_locked = 1'b1;
   endtask
 
   task automatic gate_wait_free();
@@ -1786,6 +1815,10 @@
 
     for (int i = 0; i < 200; i++) begin
       directed_access(1'b0, REG_STATUS, 32'h0, status, error);
+      if (error === 1'b0) begin
+        gate_bank = status[0];
+        gate_locked = status[1];
+      end
       if (error === 1'b0 && status[3])
         return;
       if (error === 1'b0 && status[1])
@@ -1958,7 +1991,9 @@
 
     // bank 0 is read after one swap
     if (core) begin
+      gate_bank = 1'b0;
       directed_write(REG_COMMIT, 32'h1, 1'b0);
+      gate_locked = 1'b1;
       gate_cluster(255, 1'b1);
       gate_wait_free();
       for (int n = 10; n < 26 + DRAW_SLOTS; n++) begin
@@ -2003,6 +2038,7 @@
     longint started;
     longint give_up;
     bit by_beat;
+    bit by_bank;
     int sweep_index;
 
     sweep_index = 0;
@@ -2069,9 +2105,18 @@
           wait_clk_steps(1);
       end
 
-      // every fifth core reset lands in a fill beat, the others sweep an APB transfer
+      // every fifth core reset lands in a fill beat, the others sweep an APB transfer; in the bank run, every
+      // other one lands while an entry of another bank than the case's first waits at the dispatch port
       by_beat = reset_core_on && (index % 5) == 4;
-      if (by_beat) begin
+      by_bank = bank_run && !by_beat && (index % 2) == 1;
+      if (by_bank) begin
+        give_up = cycle + 20000;
+        do
+          wait_clk_steps(1);
+        while (!(held_disp_valid === 1'b1 && received < expected_count && expected[received + 1][56] !== expected[1][56])
+               && !(sequence_state == SEQ_END && received == expected_count) && cycle < give_up);
+        #(0.001 * real'(random_below($rtoi(clk_period * 600.0), 2)));
+      end else if (by_beat) begin
         beat = (index / 5) % 4;
         give_up = cycle + 3000;
         do
@@ -2157,6 +2202,9 @@
     if (reset_run)
       $display("BENCH INFO %0d core resets, %0d APB resets, %0d first-cycle descriptors, %0d first-cycle APB accesses, transfer %0d clk cycles, %0d directed accesses",
         core_resets, apb_resets, reset_first_desc, reset_first_apb, transfer_cycles, directed_total);
+    if (reset_run && reset_core_on)
+      $display("BENCH INFO %0d core resets with an entry waiting, %0d of them of another bank than the first entry after it",
+        reset_waiting, reset_other_bank);
     if (error_count == 0) begin
       if (test_name == "all_hits") begin
         if (!mark_done || mark_accepted == 0) begin
@@ -2194,6 +2242,8 @@
       end
       if (received != expected_count)
         fail($sformatf("%0d dispatch entries arrived, %0d expected", received, expected_count));
+      if (bank_run && reset_other_bank == 0)
+        fail("no core reset met a waiting entry of another bank than the first entry after it");
     end
     if (error_count == 0) begin
       $display("BENCH PASS");
diff -ru a/tests/unit/control/tb_ccu_append.sv b/tests/unit/control/tb_ccu_append.sv
--- a/tests/unit/control/tb_ccu_append.sv
+++ b/tests/unit/control/tb_ccu_append.sv
@@ -87,6 +87,12 @@
   int phase = 0;
   int last_position = -1;
 
+  // skid buffer moves between entries of different banks
+  int spare_moves [2][2] = '{'{0, 0}, '{0, 0}};
+  int pop_writes = 0;
+  int spare_writes = 0;
+  int passed_spare = 0;
+
   task automatic fail(string what);
     errors++;
     if (errors <= 10) begin
@@ -109,7 +115,7 @@
       if (model_counts[slot] == capacity[meta.bank][slot]) begin
         after.full = 1;
       end else begin
-        expected.push_back({8'd0, model_counts[slot], 8'(slot), meta.id});
+        expected.push_back({7'd0, meta.bank, model_counts[slot], 8'(slot), meta.id});
         frame_appends += int'(meta.frame_start);
         model_counts[slot]++;
         after.appended = 1;
@@ -146,6 +152,21 @@
       end
       check_next <= 1'b0;
 
+      // banks of the entries that move, from the model's queue, which holds them in dispatch order
+      if (dut.out_pop && dut.spare_valid && expected.size() >= 2) begin
+        spare_moves[expected[0][56]][expected[1][56]]++;
+      end
+      if (dut.out_pop && !dut.spare_valid && dut.out_push && expected.size() >= 2 && expected[0][56] != expected[1][56]) begin
+        pop_writes++;
+      end
+      if (dut.write_spare && dut.out_push && expected.size() >= 2 && expected[0][56] != expected[1][56]) begin
+        spare_writes++;
+      end
+      if (dut.spare_valid && exit_valid && pending.size() != 0 && !pending[0].appended && expected.size() >= 2
+          && pending[0].bank != expected[1][56]) begin
+        passed_spare++;
+      end
+
       if (exit_valid) begin
         if (pending.size() == 0) begin
           fail("exit with nothing pending");
@@ -167,7 +188,9 @@
           fail("dispatch with nothing expected");
         end else begin
           entry = expected.pop_front();
-          if (disp_data !== entry) begin
+          if ((disp_data ^ entry) === 64'h0100_0000_0000_0000) begin
+            fail($sformatf("dispatch %h, expected %h: bank %b in bit 56, expected %b", disp_data, entry, disp_data[56], entry[56]));
+          end else if (disp_data !== entry) begin
             fail($sformatf("dispatch %h, expected %h", disp_data, entry));
           end
           if (phase == 1 && last_position >= 0 && int'(disp_data[55:40]) != last_position + 1) begin
@@ -193,11 +216,13 @@
   // stimulus
   logic bank = 1'b0;
   int hot_slot = 0;
+  int bank_mix = 0;
 
+  // at this level any result may carry either bank, not only one after a frame start
   task automatic new_result(int frame_rate, int survive_rate);
     meta_t meta;
     meta.frame_start = $urandom_range(1, 1000) <= frame_rate;
-    if (meta.frame_start && $urandom_range(0, 1)) begin
+    if ((meta.frame_start && $urandom_range(0, 1)) || $urandom_range(1, 100) <= bank_mix) begin
       bank = !bank;
     end
     meta.marker = meta.frame_start && $urandom_range(0, 2) == 0;
@@ -217,6 +242,42 @@
     end
   endtask
 
+  task automatic offer(logic result_bank, logic survive, logic marker);
+    res_valid = 1'b1;
+    res_meta = '0;
+    res_meta.bank = result_bank;
+    res_meta.marker = marker;
+    res_meta.frame_start = marker;
+    res_meta.slot = SLOT_W'(hot_slot);
+    res_meta.id = $urandom();
+    res_survive = survive;
+    @(negedge clk);
+    while (!beat_moved) begin
+      @(negedge clk);
+    end
+    res_valid = 1'b0;
+  endtask
+
+  // main and spare entries held with the given banks, then results of the other bank behind them and
+  // single pops
+  task automatic hold_pair(logic main_bank, logic spare_bank);
+    disp_ready = 1'b0;
+    offer(main_bank, 1'b1, 1'b0);
+    offer(spare_bank, 1'b1, 1'b0);
+    offer(!spare_bank, 1'b1, 1'b1);
+    offer(!spare_bank, 1'b0, 1'b0);
+    offer(!spare_bank, 1'b1, 1'b0);
+    offer(spare_bank, 1'b1, 1'b0);
+    repeat (6) @(negedge clk);
+    for (int i = 0; i < 5; i++) begin
+      disp_ready = 1'b1;
+      @(negedge clk);
+      disp_ready = 1'b0;
+      repeat (3) @(negedge clk);
+    end
+    drain();
+  endtask
+
   task automatic random_capacity(int small_rate);
     for (int b = 0; b < 2; b++) begin
       for (int s = 0; s < DRAW_SLOTS; s++) begin
@@ -244,18 +305,25 @@
     res_survive = 1'b1;
     for (cycle = 0; cycle < 500; cycle++) begin
       res_meta.id = cycle;
+      res_meta.bank = 1'($urandom_range(0, 1));
       @(negedge clk);
     end
     phase = 0;
     drain();
     same_slot_runs = dispatched;
 
+    // skid entries of either bank
+    for (int pair = 0; pair < 4; pair++) begin
+      hold_pair(pair[0], pair[1]);
+    end
+
     // random traffic, capacities changed between runs while the unit is empty
     for (int run = 0; run < CYCLES / 1000; run++) begin
       random_capacity($urandom_range(0, 100));
       hot_slot = $urandom_range(0, DRAW_SLOTS - 1);
       valid_rate = $urandom_range(10, 100);
       ready_rate = $urandom_range(10, 100);
+      bank_mix = run % 2 == 1 ? $urandom_range(5, 50) : 0;
       res_valid = 1'b0;
       for (cycle = 0; cycle < 1000; cycle++) begin
         @(negedge clk);
@@ -282,8 +350,14 @@
     if (same_slot_runs != 500 || model_full == 0 || frame_appends == 0 || model_frames == 0) begin
       fail("a case was not reached");
     end
+    if (spare_moves[0][1] == 0 || spare_moves[1][0] == 0 || pop_writes == 0 || spare_writes == 0 || passed_spare == 0) begin
+      fail($sformatf("a bank case was not reached: spare moves 0 to 1 %0d, 1 to 0 %0d, writes at a pop %0d, spare writes %0d, results past a spare %0d",
+        spare_moves[0][1], spare_moves[1][0], pop_writes, spare_writes, passed_spare));
+    end
 
-    $display("tb_ccu_append slots=%0d dispatched=%0d full=%0d frames=%0d frame_appends=%0d errors=%0d", DRAW_SLOTS, dispatched, model_full, model_frames, frame_appends, errors);
+    $display("tb_ccu_append slots=%0d dispatched=%0d full=%0d frames=%0d frame_appends=%0d bank_moves=%0d/%0d pop_writes=%0d spare_writes=%0d passed_spare=%0d errors=%0d",
+      DRAW_SLOTS, dispatched, model_full, model_frames, frame_appends, spare_moves[0][1], spare_moves[1][0], pop_writes, spare_writes,
+      passed_spare, errors);
     if (errors != 0) begin
       $error("tb_ccu_append failed");
     end
