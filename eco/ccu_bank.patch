diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -44,12 +44,17 @@
 ``make_cases.py`` refuses to place a register access or an ``EPOCH`` where
 clusters may still be in flight, because the outcome would then depend on
 timing. ``COMMIT`` is the exception (``Case.commit()``), since it changes no
-bank. The frame start after it swaps the banks only if the frame start
-before it has left intake when the write arrives, so a case places a commit
-only among clusters that fetch no tile and cannot stall intake.
+bank. A frame start swaps the banks exactly when a commit was written before
+its handshake at the descriptor port, and the testbench completes each
+access before it offers the next descriptor, so a case may place a commit
+anywhere among clusters. For the same reason the active-bank and lock bits
+of ``STATUS`` may be read with clusters in flight (``Case.read_lock()``).
 
 Bit 56 of each expected dispatch entry is the bank that the cluster took at
-intake (release 1.1).
+its handshake at the descriptor port (release 1.1).
+
+``PYRAMID`` resets to 0 in both banks. With a size field of 0 no level is
+usable, so every cluster that reaches the depth test is kept.
 
 Datapath vectors
 ----------------
diff -ruN a/model/ccu_model.py b/model/ccu_model.py
--- a/model/ccu_model.py
+++ b/model/ccu_model.py
@@ -134,11 +134,11 @@
     x_lo, x_hi = axis_bounds(vx, vz, rw, c, c_inv, consts["scale_x"], widen_rect, trace, "x")
     y_lo, y_hi = axis_bounds(vy, vz, rw, c, c_inv, consts["scale_y"], widen_rect, trace, "y")
 
-    # texel rectangle at level 0
+    # texel rectangle at level 0, with no usable level before the first PYRAMID write
     wlog = consts["wlog"]
     hlog = consts["hlog"]
-    x0, x1 = texel_range(x_lo, x_hi, wlog)
-    y0, y1 = texel_range(y_lo, y_hi, hlog)
+    x0, x1 = texel_range(x_lo, x_hi, wlog) if wlog > 0 else (0, 0)
+    y0, y1 = texel_range(y_lo, y_hi, hlog) if hlog > 0 else (0, 0)
 
     # smallest level with a 2x2 footprint
     level = None
@@ -181,8 +181,8 @@
         self.scale_x = 0
         self.scale_y = 0
         self.handle = 0
-        self.wlog = 1
-        self.hlog = 1
+        self.wlog = 0
+        self.hlog = 0
         self.capacity = [0] * draw_slots
 
     def consts(self):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -138,12 +138,19 @@
         return error
 
     def commit(self):
-        # unlike other writes, COMMIT may follow clusters in flight, because it changes no bank. The frame
-        # start before it must have left intake when the write lands, so a case uses it only among clusters
-        # that fetch no tile and cannot stall intake
+        # unlike other writes, COMMIT may follow clusters in flight, because it changes no bank. A frame
+        # start takes it exactly when the write completed before the frame start's handshake, and the bench
+        # completes each access before it offers the next descriptor
         self.unit.write(0x008, 1)
         self.record(APB_WRITE, 1, 0x008)
 
+    def read_lock(self):
+        # the active bank and lock bits of STATUS follow the order of commits and frame-start handshakes
+        # alone, so they are compared with clusters in flight
+        data, error = self.unit.read(0x004)
+        self.record(APB_READ, data | 0x3 << 32 | error << 64, 0x004)
+        return data & 0x3
+
     def read(self, address, mask=0xFFFFFFFF):
         self.quiet()
         data, error = self.unit.read(address)
@@ -723,7 +730,31 @@
     camera = Camera((2.0, 1.0, -6.0), yaw=0.3, pitch=0.05, wlog=11, hlog=10, handle=0x0B5A)
     case = Case("bank_swap", draw_slots, tiles.texel)
 
-    # both banks hold one camera, and slot 5 fills up in bank 1 and slot 6 in bank 0
+    # PYRAMID reads 0 after reset, and a bank committed without a PYRAMID write keeps every cluster that
+    # reaches the depth test, with no tile request
+    near = random.Random(seed + 1)
+    case.read(0x13C)
+
+    # in epoch 2 the tile under the camera holds texels in front of these spheres, so a depth test at
+    # level 0 would cull them
+    case.epoch(2)
+    plain = Camera((0.0, 0.0, 0.0))
+    for address, data in plain.registers():
+        if address != 0x13C:
+            case.write(address, data)
+    for slot in range(draw_slots):
+        case.write(0x200 + 4 * slot, 4096)
+    case.commit()
+    case.kept(slot=0, frame_start=1)
+    case.descriptor((0.0, 0.0, 10.0), 0.5, slot=1)
+    for _ in range(8):
+        center = (near.uniform(-2, 2), near.uniform(-2, 2), near.uniform(4, 40))
+        case.descriptor(center, near.uniform(0.2, 1.0), slot=near.randrange(draw_slots))
+    case.drain()
+    case.read(0x13C)
+    case.epoch(0)
+
+    # both banks hold one camera, and slot 5 fills up in bank 0 and slot 6 in bank 1
     first = [4096] * draw_slots
     first[5] = 3
     second = [4096] * draw_slots
@@ -733,7 +764,7 @@
     case.drain()
     case.program(camera, second)
 
-    # main entry of bank 1, spare of bank 0
+    # main entry of bank 0, spare of bank 1
     case.disp_ready(0)
     case.kept(slot=1)
     case.kept(slot=1, frame_start=1)
@@ -743,7 +774,7 @@
     case.disp_ready(100)
     case.drain()
 
-    # main entry of bank 0, spare of bank 1
+    # main entry of bank 1, spare of bank 0
     case.commit()
     case.disp_ready(0)
     case.kept(slot=3)
@@ -754,7 +785,7 @@
     case.disp_ready(100)
     case.drain()
 
-    # both entries of bank 1 while a marker swaps to bank 0 behind them, then single pops
+    # both entries of bank 0 while a marker swaps to bank 1 behind them, then single pops
     case.commit()
     case.disp_ready(0)
     case.kept(slot=1)
@@ -811,6 +842,52 @@
     swapping(240)
     case.disp_ready(100)
     case.drain()
+
+    # a frame start held in the intake buffer behind a stalled dispatch port, then a commit: the frame
+    # start keeps the active bank and counts in CNT_NOCOMMIT, and the next one takes the commit. 561
+    # clusters fill the unit so that the frame start is the last beat that it takes.
+    if case.read_lock() & 2:
+        case.kept(slot=0, frame_start=1)
+        case.drain()
+    for address, data in camera.registers():
+        case.write(address, data)
+    for slot in range(draw_slots):
+        case.write(0x200 + 4 * slot, 65535)
+    case.read(0x004)
+    case.disp_ready(0)
+    for _ in range(561):
+        case.kept(slot=1)
+    case.kept(slot=2, frame_start=1)
+    case.idle(1000)
+    case.read_lock()
+    case.commit()
+    case.read_lock()
+    case.disp_ready(100)
+    case.drain()
+    case.read(0x004)
+    case.read(0x01C)
+
+    # the same after a commit: the frame start swaps at its handshake, a second commit while the old
+    # bank drains locks the new shadow bank, and the next frame start swaps back
+    case.commit()
+    case.read(0x004)
+    case.disp_ready(0)
+    for _ in range(561):
+        case.kept(slot=3)
+    case.kept(slot=4, frame_start=1)
+    case.idle(300)
+    case.read_lock()
+    case.idle(4000)
+    case.read_lock()
+    case.commit()
+    case.read_lock()
+    case.disp_ready(100)
+    case.drain()
+    case.read(0x004)
+    case.kept(slot=5, frame_start=1)
+    case.drain()
+    case.read(0x004)
+
     case.read_counters()
     case.read_slots(range(8))
     case.read(0x004)
diff -ruN a/rtl/ccu_intake.sv b/rtl/ccu_intake.sv
--- a/rtl/ccu_intake.sv
+++ b/rtl/ccu_intake.sv
@@ -32,6 +32,7 @@
   localparam int STORED_W = DESC_FRAME_START + 1;
 
   logic [1:0][STORED_W-1:0] entry;
+  logic [1:0] entry_bank;
   logic [1:0] entry_clk;
   logic write_ptr;
   logic read_ptr;
@@ -39,6 +40,9 @@
   logic [1:0] fill_next;
 
   logic push;
+  logic push_frame;
+  logic push_kept;
+  logic push_bank;
   logic pop;
   logic head_valid;
   logic [STORED_W-1:0] head;
@@ -53,6 +57,28 @@
   // skid buffer at the pins
   assign push = desc_valid && desc_ready_q;
 
+  // bank choice at the handshake, so that a frame start held behind a stall meets a commit in arrival
+  // order. The in-flight count and CNT_NOCOMMIT follow one edge later. That is soon enough, because a
+  // cluster's bank becomes the shadow bank no earlier than the edge at which the next beat moves.
+  assign push_frame = desc_data[DESC_FRAME_START];
+  assign push_kept = push_frame || desc_data[DESC_SLOT +: 8] < 8'(DRAW_SLOTS);
+  assign frame_swap = push && push_frame && shadow_committed;
+  assign push_bank = active_bank ^ frame_swap;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_nocommit <= 1'b0;
+      enter_valid <= 1'b0;
+    end else begin
+      frame_nocommit <= push && push_frame && !shadow_committed;
+      enter_valid <= push && push_kept;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    enter_bank <= push_bank;
+  end
+
   for (genvar i = 0; i < 2; i++) begin : g_entry
     ccu_clock_gate u_entry_gate (
       .clk     (clk),
@@ -62,12 +88,15 @@
     );
 
     logic [STORED_W-1:0] stored;
+    logic stored_bank;
 
     always_ff @(posedge entry_clk[i]) begin
       stored <= desc_data[STORED_W-1:0];
+      stored_bank <= push_bank;
     end
 
     assign entry[i] = stored;
+    assign entry_bank[i] = stored_bank;
   end
 
   assign fill_next = fill + {1'b0, push} - {1'b0, pop};
@@ -98,12 +127,7 @@
   assign load = head_valid && !drop && advance;
   assign pop = drop || load;
 
-  // bank choice
-  assign frame_swap = load && head_frame && shadow_committed;
-  assign frame_nocommit = load && head_frame && !shadow_committed;
   assign drop_range = drop;
-  assign enter_valid = load;
-  assign enter_bank = active_bank ^ frame_swap;
 
   // datapath inputs
   ccu_clock_gate u_out_gate (
@@ -116,7 +140,7 @@
   always_ff @(posedge out_clk) begin
     out_meta.marker <= head_out_of_range;
     out_meta.frame_start <= head_frame;
-    out_meta.bank <= enter_bank;
+    out_meta.bank <= entry_bank[read_ptr];
     out_meta.slot <= head_out_of_range ? '0 : head_slot[SLOT_W-1:0];
     out_meta.id <= head[DESC_ID +: 32];
     out_center[0] <= head[DESC_CENTER_X +: 32];
diff -ruN a/tests/unit/control/tb_ccu_intake.sv b/tests/unit/control/tb_ccu_intake.sv
--- a/tests/unit/control/tb_ccu_intake.sv
+++ b/tests/unit/control/tb_ccu_intake.sv
@@ -62,11 +62,14 @@
   end
 
   // reference
-  logic [255:0] accepted[$];
   cluster_t expected[$];
+  int dropped_pending = 0;
   cluster_t held;
   logic was_held = 1'b0;
   logic commit_request = 1'b0;
+  logic nocommit_due = 1'b0;
+  logic enter_due = 1'b0;
+  logic bank_due = 1'b0;
   int errors = 0;
   int taken = 0;
   int swaps = 0;
@@ -104,55 +107,52 @@
     end
   endtask
 
+  // the bank, the lock test and the frame pulses belong to the handshake, and the in-flight entry and
+  // CNT_NOCOMMIT pulse come one edge after it
   always @(posedge clk) begin
-    logic [255:0] d;
     cluster_t c;
+    logic push;
     logic frame;
     logic out_of_range;
+    logic swap;
+    logic bank;
 
     beat_moved <= !rst && desc_valid && desc_ready_q;
 
     if (rst) begin
-      accepted.delete();
       expected.delete();
+      dropped_pending = 0;
       was_held <= 1'b0;
       active_bank <= 1'b0;
       shadow_committed <= 1'b0;
+      nocommit_due <= 1'b0;
+      enter_due <= 1'b0;
     end else begin
-      if (drop_range && enter_valid) begin
-        fail("drop and entry in one cycle");
-      end
-
-      if (drop_range || enter_valid) begin
-        if (accepted.size() == 0) begin
-          fail("pop with nothing accepted");
+      push = desc_valid && desc_ready_q;
+      frame = desc_data[DESC_FRAME_START];
+      out_of_range = desc_data[DESC_SLOT +: 8] >= DRAW_SLOTS;
+      swap = push && frame && shadow_committed;
+      bank = active_bank ^ swap;
+
+      if (frame_swap !== swap) begin
+        fail($sformatf("frame_swap=%b for push=%b frame=%b committed=%b", frame_swap, push, frame, shadow_committed));
+      end
+      if (frame_nocommit !== nocommit_due) begin
+        fail($sformatf("frame_nocommit=%b one edge after a frame start without commit=%b", frame_nocommit, nocommit_due));
+      end
+      if (enter_valid !== enter_due) begin
+        fail($sformatf("enter_valid=%b one edge after a kept handshake=%b", enter_valid, enter_due));
+      end else if (enter_valid && enter_bank !== bank_due) begin
+        fail($sformatf("enter_bank=%b, expected %b", enter_bank, bank_due));
+      end
+
+      if (drop_range) begin
+        if (dropped_pending == 0) begin
+          fail("drop with no out-of-range descriptor accepted");
         end else begin
-          d = accepted.pop_front();
-          frame = d[DESC_FRAME_START];
-          out_of_range = d[DESC_SLOT +: 8] >= DRAW_SLOTS;
-          if (drop_range && !(out_of_range && !frame)) begin
-            fail("drop of a descriptor in range or a frame start");
-          end
-          if (enter_valid && out_of_range && !frame) begin
-            fail("descriptor out of range entered");
-          end
-          if (enter_valid) begin
-            if (frame_swap != (frame && shadow_committed) || frame_nocommit != (frame && !shadow_committed)) begin
-              fail($sformatf("frame pulses swap=%b nocommit=%b for frame=%b committed=%b", frame_swap, frame_nocommit, frame, shadow_committed));
-            end
-            c = decode(d, active_bank ^ (frame && shadow_committed));
-            if (enter_bank != c.meta.bank) begin
-              fail("enter_bank");
-            end
-            expected.push_back(c);
-            swaps += int'(frame_swap);
-            nocommits += int'(frame_nocommit);
-            markers += int'(c.meta.marker);
-          end
-          drops += int'(drop_range);
+          dropped_pending--;
         end
-      end else if (frame_swap || frame_nocommit) begin
-        fail("frame pulse without an entry");
+        drops++;
       end
 
       if (out_valid && !stall) begin
@@ -173,17 +173,29 @@
       was_held <= out_valid && stall;
       held <= out;
 
+      if (push) begin
+        if (out_of_range && !frame) begin
+          dropped_pending++;
+        end else begin
+          c = decode(desc_data, bank);
+          expected.push_back(c);
+          markers += int'(c.meta.marker);
+        end
+      end
+      swaps += int'(swap);
+      nocommits += int'(push && frame && !shadow_committed);
+      nocommit_due <= push && frame && !shadow_committed;
+      enter_due <= push && !(out_of_range && !frame);
+      bank_due <= bank;
+
       // register bank behavior of the frame swap and commit
-      active_bank <= active_bank ^ frame_swap;
+      active_bank <= active_bank ^ swap;
       if (commit_request) begin
         shadow_committed <= 1'b1;
-      end else if (frame_swap) begin
+      end else if (swap) begin
         shadow_committed <= 1'b0;
       end
 
-      if (desc_valid && desc_ready_q) begin
-        accepted.push_back(desc_data);
-      end
       if (phase == 1 && taken > 0 && !desc_ready_q) begin
         ready_gaps++;
       end
@@ -247,8 +259,8 @@
     commit_request = 1'b0;
     repeat (10) @(negedge clk);
 
-    if (accepted.size() != 0 || expected.size() != 0) begin
-      fail($sformatf("%0d accepted and %0d expected left after the drain", accepted.size(), expected.size()));
+    if (dropped_pending != 0 || expected.size() != 0) begin
+      fail($sformatf("%0d drops and %0d outputs left after the drain", dropped_pending, expected.size()));
     end
     if (ready_gaps != 0) begin
       fail($sformatf("desc_ready fell %0d times at full rate with no stall", ready_gaps));
