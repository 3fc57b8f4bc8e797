diff -ruN a/rtl/ccu.sv b/rtl/ccu.sv
--- a/rtl/ccu.sv
+++ b/rtl/ccu.sv
@@ -124,12 +124,14 @@
   entry_t head_entry;
   logic pop;
   logic [1:0] fifo_ram_ce;
+  logic [1:0] fifo_ram_clock_en;
   logic [1:0] fifo_ram_we;
   logic [1:0][7:0] fifo_ram_addr;
   logic [1:0][127:0] fifo_ram_wdata;
   logic [1:0][127:0] fifo_ram_rdata;
 
   logic [BANKS-1:0] tile_ram_ce;
+  logic [BANKS-1:0] tile_ram_clock_en;
   logic [BANKS-1:0] tile_ram_we;
   logic [BANKS-1:0][7:0] tile_ram_addr;
   logic [BANKS-1:0][63:0] tile_ram_wdata;
@@ -270,6 +272,7 @@
     .head_entry (head_entry),
     .pop        (pop),
     .ram_ce     (fifo_ram_ce),
+    .ram_clock_en (fifo_ram_clock_en),
     .ram_we     (fifo_ram_we),
     .ram_addr   (fifo_ram_addr),
     .ram_wdata  (fifo_ram_wdata),
@@ -290,6 +293,7 @@
     .bank_waddr    (bank_waddr),
     .bank_wdata    (bank_wdata),
     .ram_ce        (tile_ram_ce),
+    .ram_clock_en  (tile_ram_clock_en),
     .ram_we        (tile_ram_we),
     .ram_addr      (tile_ram_addr),
     .ram_wdata     (tile_ram_wdata),
@@ -402,7 +406,9 @@
 
   // tile banks, one per texel parity
   ccu_sram_256x64 u_tile_bank0 (
-    .clk   (clk),
+    .clk      (clk),
+    .clock_en (tile_ram_clock_en[0]),
+    .test_en  (scan_en),
     .ce    (tile_ram_ce[0]),
     .we    (tile_ram_we[0]),
     .addr  (tile_ram_addr[0]),
@@ -411,7 +417,9 @@
   );
 
   ccu_sram_256x64 u_tile_bank1 (
-    .clk   (clk),
+    .clk      (clk),
+    .clock_en (tile_ram_clock_en[1]),
+    .test_en  (scan_en),
     .ce    (tile_ram_ce[1]),
     .we    (tile_ram_we[1]),
     .addr  (tile_ram_addr[1]),
@@ -420,7 +428,9 @@
   );
 
   ccu_sram_256x64 u_tile_bank2 (
-    .clk   (clk),
+    .clk      (clk),
+    .clock_en (tile_ram_clock_en[2]),
+    .test_en  (scan_en),
     .ce    (tile_ram_ce[2]),
     .we    (tile_ram_we[2]),
     .addr  (tile_ram_addr[2]),
@@ -429,7 +439,9 @@
   );
 
   ccu_sram_256x64 u_tile_bank3 (
-    .clk   (clk),
+    .clk      (clk),
+    .clock_en (tile_ram_clock_en[3]),
+    .test_en  (scan_en),
     .ce    (tile_ram_ce[3]),
     .we    (tile_ram_we[3]),
     .addr  (tile_ram_addr[3]),
@@ -439,7 +451,9 @@
 
   // in-flight buffer, even and odd entries
   ccu_sram_256x128 u_inflight0 (
-    .clk   (clk),
+    .clk      (clk),
+    .clock_en (fifo_ram_clock_en[0]),
+    .test_en  (scan_en),
     .ce    (fifo_ram_ce[0]),
     .we    (fifo_ram_we[0]),
     .addr  (fifo_ram_addr[0]),
@@ -448,7 +462,9 @@
   );
 
   ccu_sram_256x128 u_inflight1 (
-    .clk   (clk),
+    .clk      (clk),
+    .clock_en (fifo_ram_clock_en[1]),
+    .test_en  (scan_en),
     .ce    (fifo_ram_ce[1]),
     .we    (fifo_ram_we[1]),
     .addr  (fifo_ram_addr[1]),
diff -ruN a/rtl/ccu_datapath.sv b/rtl/ccu_datapath.sv
--- a/rtl/ccu_datapath.sv
+++ b/rtl/ccu_datapath.sv
@@ -112,14 +112,35 @@
     .cull   (cone_cull)
   );
 
-  ccu_delay #(
-    .WIDTH (1),
-    .DEPTH (STAGES - 16)
-  ) u_cone_cull_delay (
-    .gclk (gclk[STAGES:17]),
-    .d    (cone_cull),
-    .q    (out_cone_cull)
-  );
+  // cone flag of the cluster in each later stage
+  logic [STAGES:16] cone_flag;
+
+  assign cone_flag[16] = cone_cull;
+
+  for (genvar k = 17; k <= STAGES; k++) begin : g_cone_flag
+    always_ff @(posedge gclk[k]) begin
+      cone_flag[k] <= cone_flag[k - 1];
+    end
+  end
+
+  assign out_cone_cull = cone_flag[STAGES];
+
+  // data registers of the late stages
+  // A cluster that failed the cone test is dropped at the tag stage, which
+  // reads only its valid bit, meta and cone flag, so the data registers from
+  // stage 17 on stay closed for it. Valid, meta and the flag still move
+  // through every stage, because the drop counts, the stall and frame-start
+  // markers depend on them.
+  logic [STAGES:17] data_gclk;
+
+  for (genvar k = 17; k <= STAGES; k++) begin : g_data_gate
+    ccu_clock_gate u_gate (
+      .clk     (clk),
+      .en      (valid[k-1] && !stall && !cone_flag[k-1]),
+      .test_en (scan_en),
+      .gclk    (data_gclk[k])
+    );
+  end
 
   // view transform, stages 3 to 8
   logic [2:0][19:0] v;
@@ -139,7 +160,7 @@
   logic [19:0] depth_scaled;
 
   ccu_project u_project (
-    .gclk         (gclk[27:9]),
+    .gclk         ({data_gclk[27:17], gclk[16:9]}),
     .consts       (consts),
     .bank         (bank[26:8]),
     .v            (v),
@@ -152,7 +173,7 @@
 
   // texel rectangle, level, footprint and depth, stages 28 to 32
   ccu_rect u_rect (
-    .gclk         (gclk[32:28]),
+    .gclk         (data_gclk[32:28]),
     .consts       (consts),
     .bank         (bank[31:27]),
     .lower        (lower),
diff -ruN a/rtl/ccu_depth_test.sv b/rtl/ccu_depth_test.sv
--- a/rtl/ccu_depth_test.sv
+++ b/rtl/ccu_depth_test.sv
@@ -14,6 +14,7 @@
   input  logic [7:0]             bank_waddr,
   input  logic [BANKS-1:0][63:0] bank_wdata,
   output logic [BANKS-1:0]       ram_ce,
+  output logic [BANKS-1:0]       ram_clock_en,
   output logic [BANKS-1:0]       ram_we,
   output logic [BANKS-1:0][7:0]  ram_addr,
   output logic [BANKS-1:0][63:0] ram_wdata,
@@ -58,6 +59,7 @@
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       ram_ce[b] = bank_we || read;
+      ram_clock_en[b] = bank_we || read;
       ram_we[b] = bank_we;
       ram_addr[b] = bank_we ? bank_waddr : {head_entry.texel[b].way, head_entry.texel[b].word};
       ram_wdata[b] = bank_wdata[b];
diff -ruN a/rtl/ccu_inflight.sv b/rtl/ccu_inflight.sv
--- a/rtl/ccu_inflight.sv
+++ b/rtl/ccu_inflight.sv
@@ -11,6 +11,7 @@
   output entry_t            head_entry,
   input  logic              pop,
   output logic [1:0]        ram_ce,
+  output logic [1:0]        ram_clock_en,
   output logic [1:0]        ram_we,
   output logic [1:0][7:0]   ram_addr,
   output logic [1:0][127:0] ram_wdata,
@@ -179,6 +180,7 @@
       end
 
       ram_ce[k] = write_here[k] || read_here[k];
+      ram_clock_en[k] = write_here[k] || read_here[k];
       ram_we[k] = write_here[k];
     end
   end
diff -ruN a/rtl/ccu_sram_256x128.sv b/rtl/ccu_sram_256x128.sv
--- a/rtl/ccu_sram_256x128.sv
+++ b/rtl/ccu_sram_256x128.sv
@@ -1,5 +1,7 @@
 module ccu_sram_256x128 (
   input  logic        clk,
+  input  logic        clock_en,
+  input  logic        test_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,8 +9,17 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_macro (
+  logic gated_clk;
+
+  ccu_sram_clock_gate u_clock_gate (
     .clk     (clk),
+    .en      (clock_en),
+    .test_en (test_en),
+    .gclk    (gated_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -16,4 +27,6 @@
     .rd_out  (rdata)
   );
 
+  gate_open_on_access : assert property (@(posedge clk) ce |-> clock_en || test_en);
+
 endmodule
diff -ruN a/rtl/ccu_sram_256x64.sv b/rtl/ccu_sram_256x64.sv
--- a/rtl/ccu_sram_256x64.sv
+++ b/rtl/ccu_sram_256x64.sv
@@ -1,5 +1,7 @@
 module ccu_sram_256x64 (
   input  logic        clk,
+  input  logic        clock_en,
+  input  logic        test_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,8 +9,17 @@
   output logic [63:0] rdata
 );
 
-  fakeram_256x64 u_macro (
+  logic gated_clk;
+
+  ccu_sram_clock_gate u_clock_gate (
     .clk     (clk),
+    .en      (clock_en),
+    .test_en (test_en),
+    .gclk    (gated_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -16,4 +27,6 @@
     .rd_out  (rdata)
   );
 
+  gate_open_on_access : assert property (@(posedge clk) ce |-> clock_en || test_en);
+
 endmodule
diff -ruN a/rtl/ccu_sram_clock_gate.sv b/rtl/ccu_sram_clock_gate.sv
--- a/rtl/ccu_sram_clock_gate.sv
+++ b/rtl/ccu_sram_clock_gate.sv
@@ -0,0 +1,15 @@
+module ccu_sram_clock_gate (
+  input  logic clk,
+  input  logic en,
+  input  logic test_en,
+  output logic gclk
+);
+
+  ICGx8DC_ASAP7_75t_L u_cell (
+    .CLK  (clk),
+    .ENA  (en),
+    .SE   (test_en),
+    .GCLK (gclk)
+  );
+
+endmodule
diff -ruN a/tb/models/ICGx8DC_ASAP7_75t_L.v b/tb/models/ICGx8DC_ASAP7_75t_L.v
--- a/tb/models/ICGx8DC_ASAP7_75t_L.v
+++ b/tb/models/ICGx8DC_ASAP7_75t_L.v
@@ -0,0 +1,17 @@
+// integrated clock gate: enable latched while the clock is low
+module ICGx8DC_ASAP7_75t_L (
+  output GCLK,
+  input  ENA,
+  input  SE,
+  input  CLK
+);
+
+  reg enable_latched;
+
+  always @(CLK or ENA or SE)
+    if (!CLK)
+      enable_latched = ENA | SE;
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
diff -ruN a/tests/unit/cache/Makefile b/tests/unit/cache/Makefile
--- a/tests/unit/cache/Makefile
+++ b/tests/unit/cache/Makefile
@@ -20,7 +20,7 @@
 	@passed=0; failed=0; \
 	for run in $(RUNS); do \
 	  if $(MAKE) --no-print-directory -s $$run; then passed=$$((passed + 1)); echo "$$run: pass"; \
-	  else failed=$$((failed + 1)); echo "$$run: FAIL (log in build/cache/$$run.log)"; fi; \
+	  else failed=$$((failed + 1)); echo "$$run: FAIL (log in $(BUILD)/$$run.log)"; fi; \
 	done; \
 	echo "$$passed passed, $$failed failed"; \
 	test $$failed -eq 0
diff -ruN a/tests/unit/cache/cache.f b/tests/unit/cache/cache.f
--- a/tests/unit/cache/cache.f
+++ b/tests/unit/cache/cache.f
@@ -1,8 +1,10 @@
 ../../../rtl/ccu_pkg.sv
 ../../../tb/models/ICGx1_ASAP7_75t_L.v
+../../../tb/models/ICGx8DC_ASAP7_75t_L.v
 ../../../tb/models/fakeram_256x64.v
 ../../../tb/models/fakeram_256x128.v
 ../../../rtl/ccu_clock_gate.sv
+../../../rtl/ccu_sram_clock_gate.sv
 ../../../rtl/ccu_sram_256x64.sv
 ../../../rtl/ccu_sram_256x128.sv
 ../../../rtl/ccu_shift_queue.sv
diff -ruN a/tests/unit/cache/inflight.f b/tests/unit/cache/inflight.f
--- a/tests/unit/cache/inflight.f
+++ b/tests/unit/cache/inflight.f
@@ -1,7 +1,9 @@
 ../../../rtl/ccu_pkg.sv
 ../../../tb/models/ICGx1_ASAP7_75t_L.v
+../../../tb/models/ICGx8DC_ASAP7_75t_L.v
 ../../../tb/models/fakeram_256x128.v
 ../../../rtl/ccu_clock_gate.sv
+../../../rtl/ccu_sram_clock_gate.sv
 ../../../rtl/ccu_sram_256x128.sv
 ../../../rtl/ccu_shift_queue.sv
 ../../../rtl/ccu_inflight.sv
diff -ruN a/tests/unit/cache/tb_cache.sv b/tests/unit/cache/tb_cache.sv
--- a/tests/unit/cache/tb_cache.sv
+++ b/tests/unit/cache/tb_cache.sv
@@ -41,11 +41,13 @@
   entry_t head_entry;
   logic pop;
   logic [1:0] fifo_ram_ce;
+  logic [1:0] fifo_ram_clock_en;
   logic [1:0] fifo_ram_we;
   logic [1:0][7:0] fifo_ram_addr;
   logic [1:0][127:0] fifo_ram_wdata;
   logic [1:0][127:0] fifo_ram_rdata;
   logic [BANKS-1:0] tile_ram_ce;
+  logic [BANKS-1:0] tile_ram_clock_en;
   logic [BANKS-1:0] tile_ram_we;
   logic [BANKS-1:0][7:0] tile_ram_addr;
   logic [BANKS-1:0][63:0] tile_ram_wdata;
@@ -101,6 +103,7 @@
     .head_entry (head_entry),
     .pop        (pop),
     .ram_ce     (fifo_ram_ce),
+    .ram_clock_en (fifo_ram_clock_en),
     .ram_we     (fifo_ram_we),
     .ram_addr   (fifo_ram_addr),
     .ram_wdata  (fifo_ram_wdata),
@@ -121,6 +124,7 @@
     .bank_waddr    (bank_waddr),
     .bank_wdata    (bank_wdata),
     .ram_ce        (tile_ram_ce),
+    .ram_clock_en  (tile_ram_clock_en),
     .ram_we        (tile_ram_we),
     .ram_addr      (tile_ram_addr),
     .ram_wdata     (tile_ram_wdata),
@@ -134,23 +138,27 @@
 
   for (genvar b = 0; b < BANKS; b++) begin : g_tile_bank
     ccu_sram_256x64 u_sram (
-      .clk   (clk),
-      .ce    (tile_ram_ce[b]),
-      .we    (tile_ram_we[b]),
-      .addr  (tile_ram_addr[b]),
-      .wdata (tile_ram_wdata[b]),
-      .rdata (tile_ram_rdata[b])
+      .clk      (clk),
+      .clock_en (tile_ram_clock_en[b]),
+      .test_en  (1'b0),
+      .ce       (tile_ram_ce[b]),
+      .we       (tile_ram_we[b]),
+      .addr     (tile_ram_addr[b]),
+      .wdata    (tile_ram_wdata[b]),
+      .rdata    (tile_ram_rdata[b])
     );
   end
 
   for (genvar k = 0; k < 2; k++) begin : g_inflight
     ccu_sram_256x128 u_sram (
-      .clk   (clk),
-      .ce    (fifo_ram_ce[k]),
-      .we    (fifo_ram_we[k]),
-      .addr  (fifo_ram_addr[k]),
-      .wdata (fifo_ram_wdata[k]),
-      .rdata (fifo_ram_rdata[k])
+      .clk      (clk),
+      .clock_en (fifo_ram_clock_en[k]),
+      .test_en  (1'b0),
+      .ce       (fifo_ram_ce[k]),
+      .we       (fifo_ram_we[k]),
+      .addr     (fifo_ram_addr[k]),
+      .wdata    (fifo_ram_wdata[k]),
+      .rdata    (fifo_ram_rdata[k])
     );
   end
 
diff -ruN a/tests/unit/cache/tb_inflight.sv b/tests/unit/cache/tb_inflight.sv
--- a/tests/unit/cache/tb_inflight.sv
+++ b/tests/unit/cache/tb_inflight.sv
@@ -12,6 +12,7 @@
   entry_t head_entry;
   logic pop;
   logic [1:0] ram_ce;
+  logic [1:0] ram_clock_en;
   logic [1:0] ram_we;
   logic [1:0][7:0] ram_addr;
   logic [1:0][127:0] ram_wdata;
@@ -28,6 +29,7 @@
     .head_entry (head_entry),
     .pop        (pop),
     .ram_ce     (ram_ce),
+    .ram_clock_en (ram_clock_en),
     .ram_we     (ram_we),
     .ram_addr   (ram_addr),
     .ram_wdata  (ram_wdata),
@@ -36,12 +38,14 @@
 
   for (genvar k = 0; k < 2; k++) begin : g_sram
     ccu_sram_256x128 u_sram (
-      .clk   (clk),
-      .ce    (ram_ce[k]),
-      .we    (ram_we[k]),
-      .addr  (ram_addr[k]),
-      .wdata (ram_wdata[k]),
-      .rdata (ram_rdata[k])
+      .clk      (clk),
+      .clock_en (ram_clock_en[k]),
+      .test_en  (1'b0),
+      .ce       (ram_ce[k]),
+      .we       (ram_we[k]),
+      .addr     (ram_addr[k]),
+      .wdata    (ram_wdata[k]),
+      .rdata    (ram_rdata[k])
     );
   end
 
diff -ruN a/tests/unit/sram_gate/Makefile b/tests/unit/sram_gate/Makefile
--- a/tests/unit/sram_gate/Makefile
+++ b/tests/unit/sram_gate/Makefile
@@ -0,0 +1,33 @@
+ROOT := $(abspath ../../..)
+BUILD := $(ROOT)/build/sram_gate
+
+.DEFAULT_GOAL := all
+
+include $(ROOT)/tools/tools.mk
+
+ifndef unit_sim
+$(error the simulator include defines no unit_sim command)
+endif
+
+SEEDS = 1 2 3
+
+RUNS = $(foreach n,$(SEEDS),sram_gate-$(n))
+
+.PHONY: all $(RUNS)
+
+all:
+	@mkdir -p $(BUILD)
+	@passed=0; failed=0; \
+	for run in $(RUNS); do \
+	  if $(MAKE) --no-print-directory -s $$run; then passed=$$((passed + 1)); echo "$$run: pass"; \
+	  else failed=$$((failed + 1)); echo "$$run: FAIL (log in $(BUILD)/$$run.log)"; fi; \
+	done; \
+	echo "$$passed passed, $$failed failed"; \
+	test $$failed -eq 0
+
+# a run passes when the simulator exits 0, which it does not after a failed assertion, and the testbench
+# printed its pass line
+$(RUNS): sram_gate-%:
+	@mkdir -p $(BUILD)
+	$(call unit_sim,sram_gate.f,tb_sram_gate,,$*) +seed=$* >$(BUILD)/$@.log 2>&1
+	grep -q '^tb_sram_gate: PASS' $(BUILD)/$@.log
diff -ruN a/tests/unit/sram_gate/sram_gate.f b/tests/unit/sram_gate/sram_gate.f
--- a/tests/unit/sram_gate/sram_gate.f
+++ b/tests/unit/sram_gate/sram_gate.f
@@ -0,0 +1,40 @@
+../../../tb/models/ICGx1_ASAP7_75t_L.v
+../../../tb/models/ICGx8DC_ASAP7_75t_L.v
+../../../tb/models/fakeram_256x128.v
+../../../tb/models/fakeram_256x64.v
+../../../rtl/ccu_pkg.sv
+../../../rtl/ccu.sv
+../../../rtl/ccu_apb.sv
+../../../rtl/ccu_append.sv
+../../../rtl/ccu_camera_sub.sv
+../../../rtl/ccu_cdc_bridge.sv
+../../../rtl/ccu_clock_gate.sv
+../../../rtl/ccu_cone.sv
+../../../rtl/ccu_datapath.sv
+../../../rtl/ccu_delay.sv
+../../../rtl/ccu_depth_test.sv
+../../../rtl/ccu_fp32_round.sv
+../../../rtl/ccu_fp32_sub.sv
+../../../rtl/ccu_fp_add.sv
+../../../rtl/ccu_fp_floor.sv
+../../../rtl/ccu_fp_from_snorm.sv
+../../../rtl/ccu_fp_less.sv
+../../../rtl/ccu_fp_mul.sv
+../../../rtl/ccu_fp_recip.sv
+../../../rtl/ccu_fp_round.sv
+../../../rtl/ccu_fp_scale.sv
+../../../rtl/ccu_fp_sqrt.sv
+../../../rtl/ccu_inflight.sv
+../../../rtl/ccu_intake.sv
+../../../rtl/ccu_project.sv
+../../../rtl/ccu_rect.sv
+../../../rtl/ccu_regs.sv
+../../../rtl/ccu_reset_select.sv
+../../../rtl/ccu_shift_queue.sv
+../../../rtl/ccu_sram_256x128.sv
+../../../rtl/ccu_sram_256x64.sv
+../../../rtl/ccu_sram_clock_gate.sv
+../../../rtl/ccu_sync.sv
+../../../rtl/ccu_tile_tags.sv
+../../../rtl/ccu_view.sv
+tb_sram_gate.sv
diff -ruN a/tests/unit/sram_gate/tb_sram_gate.sv b/tests/unit/sram_gate/tb_sram_gate.sv
--- a/tests/unit/sram_gate/tb_sram_gate.sv
+++ b/tests/unit/sram_gate/tb_sram_gate.sv
@@ -0,0 +1,1029 @@
+module tb_sram_gate;
+
+  localparam int CLK_HIGH = 472;
+  localparam int CLK_LOW = 471;
+  localparam int CLK_SKEW = 236;
+  localparam int PCLK_HALF = 2500;
+  localparam int PCLK_SKEW = 1000;
+
+  localparam int MAX_RECORDS = 16384;
+  localparam int MAX_ENTRIES = 16384;
+  localparam int MAX_TILES = 4096;
+  localparam int QUEUE_DEPTH = 256;
+  localparam longint STALL_LIMIT = 20000;
+  localparam longint CYCLE_LIMIT = 2000000;
+
+  // reset lengths, above the minimum low times (Quetta-CCU interface, Resets)
+  localparam int CORE_HOLD = 30;
+  localparam int APB_HOLD = 6;
+  localparam int APB_RESETS_MIN = 4;
+  localparam int APB_RESETS_MAX = 32;
+  localparam int SHIFT_CYCLES = 64;
+
+  // stimulus record kinds
+  localparam logic [7:0] KIND_END = 8'h00;
+  localparam logic [7:0] KIND_DESC = 8'h01;
+  localparam logic [7:0] KIND_IDLE = 8'h02;
+  localparam logic [7:0] KIND_DRAIN = 8'h03;
+  localparam logic [7:0] KIND_EPOCH = 8'h04;
+  localparam logic [7:0] KIND_APB_WRITE = 8'h05;
+  localparam logic [7:0] KIND_APB_READ = 8'h06;
+  localparam logic [7:0] KIND_DISP_READY = 8'h07;
+  localparam logic [7:0] KIND_MARK_START = 8'h08;
+  localparam logic [7:0] KIND_MARK_END = 8'h09;
+  localparam logic [7:0] KIND_COUNT = 8'h0F;
+  localparam logic [7:0] KIND_MISSING = 8'hFF;
+
+  // access kinds counted per sram
+  localparam int SRAMS = 6;
+  localparam int KINDS = 7;
+  localparam int KIND_WRITE = 0;
+  localparam int KIND_READ = 1;
+  localparam int KIND_WRITE_HELD_READ = 2;
+  localparam int KIND_DISP_LOW = 3;
+  localparam int KIND_REQ_LOW = 4;
+  localparam int KIND_AFTER_CORE_RESET = 5;
+  localparam int KIND_AFTER_APB_RESET = 6;
+
+  typedef enum int {
+    SEQ_HOLD,
+    SEQ_RUN,
+    SEQ_DESC,
+    SEQ_IDLE,
+    SEQ_DRAIN,
+    SEQ_DRAIN_IDLE,
+    SEQ_APB,
+    SEQ_END
+  } sequence_state_t;
+
+  // design ports
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic pclk = 1'b0;
+  logic presetn = 1'b0;
+
+  logic desc_valid = 1'b0;
+  logic desc_ready;
+  logic [255:0] desc_data = '0;
+
+  logic tile_req_valid;
+  logic tile_req_ready = 1'b0;
+  logic [39:0] tile_req_data;
+
+  logic tile_fill_valid = 1'b0;
+  logic tile_fill_ready;
+  logic [255:0] tile_fill_data = '0;
+
+  logic disp_valid;
+  logic disp_ready = 1'b0;
+  logic [63:0] disp_data;
+
+  logic apb_psel = 1'b0;
+  logic apb_penable = 1'b0;
+  logic apb_pwrite = 1'b0;
+  logic [11:0] apb_paddr = '0;
+  logic [31:0] apb_pwdata = '0;
+  logic [31:0] apb_prdata;
+  logic apb_pready;
+  logic apb_pslverr;
+
+  logic scan_en = 1'b0;
+  logic test_mode = 1'b0;
+  logic [15:0] scan_in = '0;
+  logic [15:0] scan_out;
+
+  ccu dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .pclk            (pclk),
+    .presetn         (presetn),
+    .desc_valid      (desc_valid),
+    .desc_ready      (desc_ready),
+    .desc_data       (desc_data),
+    .tile_req_valid  (tile_req_valid),
+    .tile_req_ready  (tile_req_ready),
+    .tile_req_data   (tile_req_data),
+    .tile_fill_valid (tile_fill_valid),
+    .tile_fill_ready (tile_fill_ready),
+    .tile_fill_data  (tile_fill_data),
+    .disp_valid      (disp_valid),
+    .disp_ready      (disp_ready),
+    .disp_data       (disp_data),
+    .apb_psel        (apb_psel),
+    .apb_penable     (apb_penable),
+    .apb_pwrite      (apb_pwrite),
+    .apb_paddr       (apb_paddr),
+    .apb_pwdata      (apb_pwdata),
+    .apb_prdata      (apb_prdata),
+    .apb_pready      (apb_pready),
+    .apb_pslverr     (apb_pslverr),
+    .scan_en         (scan_en),
+    .test_mode       (test_mode),
+    .scan_in         (scan_in),
+    .scan_out        (scan_out)
+  );
+
+  // sram pins, in the order of sram_name
+  string sram_name [SRAMS] = '{"u_tile_bank0", "u_tile_bank1", "u_tile_bank2", "u_tile_bank3", "u_inflight0", "u_inflight1"};
+  string kind_name [KINDS] = '{"write", "read", "write_held_read", "disp_ready_low", "req_ready_low", "after_rst_n",
+                                "after_presetn"};
+
+  wire [SRAMS-1:0] ram_ce = {dut.u_inflight1.ce, dut.u_inflight0.ce, dut.u_tile_bank3.ce, dut.u_tile_bank2.ce,
+                             dut.u_tile_bank1.ce, dut.u_tile_bank0.ce};
+  wire [SRAMS-1:0] ram_we = {dut.u_inflight1.we, dut.u_inflight0.we, dut.u_tile_bank3.we, dut.u_tile_bank2.we,
+                             dut.u_tile_bank1.we, dut.u_tile_bank0.we};
+  wire [SRAMS-1:0] ram_clock = {dut.u_inflight1.u_macro.clk, dut.u_inflight0.u_macro.clk,
+                                dut.u_tile_bank3.u_macro.clk, dut.u_tile_bank2.u_macro.clk,
+                                dut.u_tile_bank1.u_macro.clk, dut.u_tile_bank0.u_macro.clk};
+
+  // a head entry ready to read whose cycle a fill write takes
+  wire read_held = dut.u_depth_test.head_valid && dut.u_depth_test.credit && !dut.u_depth_test.skip
+                   && dut.u_depth_test.ways_ready && dut.u_depth_test.bank_we;
+
+  // case data
+  logic [303:0] stimulus [0:MAX_RECORDS];
+  logic [63:0] expected [0:MAX_ENTRIES];
+  logic [1087:0] tiles [0:MAX_TILES];
+  int drain_target [0:MAX_RECORDS];
+  int tile_index [logic [47:0]];
+  int record_count;
+  int expected_count;
+  int tile_count;
+  string case_name;
+  string case_folder = "../../cases";
+
+  // random numbers
+  logic [63:0] random_state;
+  int unsigned seed = 1;
+
+  // failures and progress
+  int error_count = 0;
+  bit run_finished = 1'b0;
+  longint cycle = 0;
+  longint pcycle = 0;
+  longint last_progress = 0;
+
+  // outputs seen before the coming clk edge
+  logic held_desc_ready;
+  logic held_req_valid;
+  logic [39:0] held_req_data;
+  logic held_fill_ready;
+  logic held_disp_valid;
+  logic [63:0] held_disp_data;
+
+  // stall stretches
+  int disp_stall_left = 0;
+  int req_stall_left = 0;
+  int disp_percent = 100;
+  longint disp_stall_cycles = 0;
+  longint req_stall_cycles = 0;
+
+  // descriptor sequencer
+  sequence_state_t sequence_state = SEQ_HOLD;
+  int sequence_generation = 0;
+  int record_index = 1;
+  int idle_left = 0;
+  int drain_left = 0;
+  int desc_gap = 0;
+  int case_desc_accepted = 0;
+  int received = 0;
+
+  // L1 model
+  logic [39:0] queue_addr [QUEUE_DEPTH];
+  logic [7:0] queue_epoch [QUEUE_DEPTH];
+  longint queue_ready [QUEUE_DEPTH];
+  int queue_head = 0;
+  int queue_tail = 0;
+  int queue_count = 0;
+  int beat_index = 0;
+  logic [7:0] l1_epoch = 8'h00;
+
+  // APB requester, one request at a time from the sequencer
+  bit request_pending = 1'b0;
+  bit request_done = 1'b0;
+  bit request_write;
+  logic [11:0] request_addr;
+  logic [31:0] request_data;
+  logic [31:0] request_mask;
+  bit request_error;
+  int request_generation;
+  bit transfer_write;
+  logic [11:0] transfer_addr;
+  logic [31:0] transfer_data;
+  logic [31:0] transfer_mask;
+  bit transfer_error;
+  int transfer_generation;
+  longint transfer_start;
+  bit apb_hold_off = 1'b0;
+  logic held_pready;
+  logic [31:0] held_prdata;
+  logic held_pslverr;
+
+  // totals
+  int cases_run = 0;
+  longint descriptors_total = 0;
+  longint frame_starts = 0;
+  longint entries_total = 0;
+  longint requests_total = 0;
+  longint beats_total = 0;
+  longint transfers_done = 0;
+  int core_resets = 0;
+  int apb_resets = 0;
+
+  // sram monitor
+  longint kind_count [SRAMS][KINDS];
+  longint gated_edges [SRAMS];
+  longint shift_edges [SRAMS];
+  longint shift_missed [SRAMS];
+  longint shift_cycles = 0;
+  logic [SRAMS-1:0] access_due = '0;
+  logic [SRAMS-1:0] write_due = '0;
+  bit shift_due = 1'b0;
+  bit core_reset_seen = 1'b0;
+  bit apb_reset_seen = 1'b0;
+
+  function automatic logic [31:0] random_word();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 7);
+    random_state = random_state ^ (random_state << 17);
+    return random_state[63:32];
+  endfunction
+
+  function automatic int random_below(int limit);
+    if (limit <= 0)
+      return 0;
+    return int'(random_word() % limit);
+  endfunction
+
+  function automatic bit random_percent(int percent);
+    return random_below(100) < percent;
+  endfunction
+
+  function automatic logic [255:0] random_wide();
+    logic [255:0] value;
+    for (int i = 0; i < 8; i++)
+      value[32*i +: 32] = random_word();
+    return value;
+  endfunction
+
+  function automatic void fail(string message);
+    error_count++;
+    if (error_count <= 20)
+      $display("tb_sram_gate: ERROR at clk cycle %0d: %s", cycle, message);
+  endfunction
+
+  // case files
+
+  function automatic void load_case(string name);
+    string path;
+    bit found;
+    int from;
+    bit desc_since_drain;
+    logic [255:0] last_desc;
+
+    case_name = name;
+    for (int i = 0; i <= MAX_RECORDS; i++)
+      stimulus[i] = {KIND_MISSING, 296'h0};
+    for (int i = 0; i <= MAX_ENTRIES; i++)
+      expected[i] = '1;
+    for (int i = 0; i <= MAX_TILES; i++)
+      tiles[i] = '1;
+    tile_index.delete();
+
+    path = {case_folder, "/", name, ".stim.hex"};
+    $readmemh(path, stimulus);
+    path = {case_folder, "/", name, ".disp.hex"};
+    $readmemh(path, expected);
+    path = {case_folder, "/", name, ".tiles.hex"};
+    $readmemh(path, tiles);
+
+    if (stimulus[0][303:296] !== KIND_COUNT || $isunknown(expected[0]) || $isunknown(tiles[0])) begin
+      fail($sformatf("case %s is missing under %s", name, case_folder));
+      return;
+    end
+    record_count = int'(stimulus[0][31:0]);
+    expected_count = int'(expected[0]);
+    tile_count = int'(tiles[0][31:0]);
+    if (record_count < 1 || record_count > MAX_RECORDS || expected_count > MAX_ENTRIES || tile_count > MAX_TILES) begin
+      fail($sformatf("case %s is larger than the testbench holds", name));
+      return;
+    end
+    if (stimulus[record_count][303:296] !== KIND_END || $isunknown(stimulus[record_count])) begin
+      fail($sformatf("stimulus of case %s does not close with an END record", name));
+      return;
+    end
+    for (int i = 1; i <= tile_count; i++) begin
+      if ($isunknown(tiles[i])) begin
+        fail($sformatf("tile file of case %s ends before tile %0d", name, i));
+        return;
+      end
+      tile_index[tiles[i][1071:1024]] = i;
+    end
+
+    // each DRAIN waits for the entry of the last survivor before it
+    from = 0;
+    desc_since_drain = 1'b0;
+    for (int i = 1; i <= record_count; i++) begin
+      drain_target[i] = 0;
+      if (stimulus[i][303:296] == KIND_DESC) begin
+        last_desc = stimulus[i][255:0];
+        desc_since_drain = 1'b1;
+      end else if (stimulus[i][303:296] == KIND_DRAIN) begin
+        if (desc_since_drain) begin
+          found = 1'b0;
+          for (int j = from; j < expected_count && !found; j++) begin
+            if (expected[j+1][39:0] == {last_desc[199:192], last_desc[191:160]}) begin
+              found = 1'b1;
+              from = j + 1;
+            end
+          end
+        end
+        drain_target[i] = from;
+        desc_since_drain = 1'b0;
+      end
+    end
+  endfunction
+
+  // clocks
+
+  initial begin
+    #(CLK_LOW);
+    forever begin
+      clk = 1'b1;
+      #(CLK_HIGH);
+      clk = 1'b0;
+      #(CLK_LOW);
+    end
+  end
+
+  task automatic run_pclk();
+    #(100 + random_below(4800));
+    forever begin
+      pclk = 1'b1;
+      #(PCLK_HALF);
+      pclk = 1'b0;
+      #(PCLK_HALF);
+    end
+  endtask
+
+  task automatic wait_clk_steps(int count);
+    repeat (count) begin
+      @(posedge clk);
+      #(CLK_SKEW + 2);
+    end
+  endtask
+
+  task automatic wait_pclk_steps(int count);
+    repeat (count) begin
+      @(posedge pclk);
+      #(PCLK_SKEW + 2);
+    end
+  endtask
+
+  // clk side
+
+  task automatic run_core_side();
+    forever begin
+      @(posedge clk);
+      #(CLK_SKEW);
+      clk_step();
+    end
+  endtask
+
+  function automatic void clk_step();
+    bit desc_fire;
+    bit req_fire;
+    bit fill_fire;
+    bit disp_fire;
+
+    cycle++;
+    desc_fire = desc_valid && held_desc_ready === 1'b1;
+    req_fire = held_req_valid === 1'b1 && tile_req_ready;
+    fill_fire = tile_fill_valid && held_fill_ready === 1'b1;
+    disp_fire = held_disp_valid === 1'b1 && disp_ready;
+
+    if (req_fire)
+      l1_accept(held_req_data);
+    if (fill_fire)
+      l1_beat_taken();
+    if (disp_fire)
+      check_entry(held_disp_data);
+    if (desc_fire)
+      desc_taken();
+
+    stall_drive();
+    l1_drive(fill_fire);
+    sequence_cycle();
+    sequence_advance();
+    desc_drive();
+
+    held_desc_ready = desc_ready;
+    held_req_valid = tile_req_valid;
+    held_req_data = tile_req_data;
+    held_fill_ready = tile_fill_ready;
+    held_disp_valid = disp_valid;
+    held_disp_data = disp_data;
+
+    if (cycle - last_progress > STALL_LIMIT)
+      fail($sformatf("no progress for %0d cycles in case %s: record %0d of %0d (%s), %0d of %0d entries",
+        STALL_LIMIT, case_name, record_index, record_count, sequence_state.name(), received, expected_count));
+    if (cycle > CYCLE_LIMIT)
+      fail("cycle limit reached");
+    if (error_count > 0)
+      finish_run();
+  endfunction
+
+  // stretches with disp_ready low and with tile_req_ready low
+  function automatic void stall_drive();
+    if (disp_stall_left > 0)
+      disp_stall_left--;
+    else if (random_below(1000) < 6)
+      disp_stall_left = 8 + random_below(120);
+    if (req_stall_left > 0)
+      req_stall_left--;
+    else if (random_below(1000) < 6)
+      req_stall_left = 8 + random_below(60);
+
+    disp_ready = disp_stall_left == 0 && random_percent(disp_percent);
+    tile_req_ready = rst_n && req_stall_left == 0 && random_percent(75);
+    if (disp_stall_left > 0)
+      disp_stall_cycles++;
+    if (req_stall_left > 0)
+      req_stall_cycles++;
+  endfunction
+
+  function automatic void check_entry(logic [63:0] entry);
+    last_progress = cycle;
+    entries_total++;
+    if (received >= expected_count)
+      fail($sformatf("dispatch entry %016h beyond the %0d of case %s", entry, expected_count, case_name));
+    else if (entry !== expected[received + 1])
+      fail($sformatf("dispatch entry %0d of case %s is %016h, expected %016h", received, case_name, entry,
+        expected[received + 1]));
+    received++;
+  endfunction
+
+  // L1 model
+
+  function automatic void l1_accept(logic [39:0] address);
+    if (!rst_n)
+      return;
+    if ($isunknown(address) || !tile_index.exists({l1_epoch, address}))
+      fail($sformatf("request for tile %010h, which case %s does not reach in epoch %0d", address, case_name, l1_epoch));
+    if (queue_count == QUEUE_DEPTH) begin
+      fail("L1 model queue overflow");
+      return;
+    end
+    queue_addr[queue_tail] = address;
+    queue_epoch[queue_tail] = l1_epoch;
+    queue_ready[queue_tail] = cycle + 4 + random_below(28);
+    queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
+    queue_count++;
+    requests_total++;
+  endfunction
+
+  function automatic void l1_beat_taken();
+    if (queue_count == 0) begin
+      fail("fill beat taken with no request outstanding");
+      return;
+    end
+    beats_total++;
+    beat_index++;
+    if (beat_index == 4) begin
+      beat_index = 0;
+      queue_head = (queue_head + 1) % QUEUE_DEPTH;
+      queue_count--;
+    end
+  endfunction
+
+  // the L1's queue and return path are reset with rst_n
+  function automatic void l1_drive(bit fill_fire);
+    logic [47:0] key;
+
+    if (!rst_n) begin
+      queue_head = 0;
+      queue_tail = 0;
+      queue_count = 0;
+      beat_index = 0;
+      tile_fill_valid = 1'b0;
+      tile_fill_data = random_wide();
+      return;
+    end
+    if (tile_fill_valid && !fill_fire && queue_count > 0)
+      return;
+    if (queue_count > 0 && cycle >= queue_ready[queue_head] && !random_percent(10)) begin
+      key = {queue_epoch[queue_head], queue_addr[queue_head]};
+      tile_fill_valid = 1'b1;
+      tile_fill_data = tile_index.exists(key) ? tiles[tile_index[key]][256*beat_index +: 256] : '0;
+    end else begin
+      tile_fill_valid = 1'b0;
+      tile_fill_data = random_wide();
+    end
+  endfunction
+
+  // descriptor sequencer
+
+  function automatic void desc_drive();
+    if (rst_n && sequence_state == SEQ_DESC && desc_gap == 0) begin
+      desc_valid = 1'b1;
+      desc_data = stimulus[record_index][255:0];
+    end else begin
+      desc_valid = 1'b0;
+      desc_data = random_wide();
+    end
+  endfunction
+
+  function automatic void desc_taken();
+    last_progress = cycle;
+    if (sequence_state != SEQ_DESC) begin
+      fail("descriptor taken that the testbench did not offer");
+      return;
+    end
+    descriptors_total++;
+    case_desc_accepted++;
+    if (desc_data[200])
+      frame_starts++;
+    record_index++;
+    sequence_state = SEQ_RUN;
+  endfunction
+
+  function automatic void next_record();
+    record_index++;
+    sequence_state = SEQ_RUN;
+    last_progress = cycle;
+  endfunction
+
+  function automatic void sequence_cycle();
+    case (sequence_state)
+      SEQ_DESC: begin
+        if (desc_gap > 0)
+          desc_gap--;
+      end
+      SEQ_IDLE: begin
+        idle_left--;
+        if (idle_left <= 0)
+          next_record();
+      end
+      SEQ_DRAIN: begin
+        if (received >= drain_target[record_index] && queue_count == 0) begin
+          if (drain_left <= 0)
+            next_record();
+          else
+            sequence_state = SEQ_DRAIN_IDLE;
+        end
+      end
+      SEQ_DRAIN_IDLE: begin
+        drain_left--;
+        if (drain_left <= 0)
+          next_record();
+      end
+      SEQ_APB: begin
+        if (request_done)
+          next_record();
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void sequence_advance();
+    logic [303:0] record;
+    logic [255:0] payload;
+
+    while (sequence_state == SEQ_RUN) begin
+      record = stimulus[record_index];
+      payload = record[255:0];
+      case (record[303:296])
+        KIND_DESC: begin
+          desc_gap = random_percent(20) ? 1 + random_below(4) : 0;
+          sequence_state = SEQ_DESC;
+        end
+        KIND_IDLE: begin
+          idle_left = int'(payload[31:0]);
+          if (idle_left > 0)
+            sequence_state = SEQ_IDLE;
+          else
+            record_index++;
+        end
+        KIND_DRAIN: begin
+          drain_left = int'(payload[31:0]);
+          sequence_state = SEQ_DRAIN;
+        end
+        KIND_EPOCH: begin
+          l1_epoch = payload[7:0];
+          record_index++;
+        end
+        KIND_APB_WRITE, KIND_APB_READ: begin
+          post_request(record);
+          sequence_state = SEQ_APB;
+        end
+        KIND_DISP_READY: begin
+          disp_percent = int'(payload[7:0]);
+          record_index++;
+        end
+        KIND_MARK_START, KIND_MARK_END: record_index++;
+        KIND_END: sequence_state = SEQ_END;
+        default: begin
+          fail($sformatf("record %0d of case %s has unknown kind %02h", record_index, case_name, record[303:296]));
+          sequence_state = SEQ_END;
+        end
+      endcase
+    end
+  endfunction
+
+  // a core reset drops the stream, which then starts again from its first record
+  function automatic void sequence_hold();
+    sequence_state = SEQ_HOLD;
+    sequence_generation++;
+    request_pending = 1'b0;
+    request_done = 1'b0;
+    desc_valid = 1'b0;
+  endfunction
+
+  function automatic void sequence_restart();
+    record_index = 1;
+    received = 0;
+    case_desc_accepted = 0;
+    disp_percent = 100;
+    l1_epoch = 8'h00;
+    request_pending = 1'b0;
+    request_done = 1'b0;
+    last_progress = cycle;
+    sequence_state = SEQ_RUN;
+  endfunction
+
+  function automatic bit case_done();
+    return sequence_state == SEQ_END && received == expected_count && queue_count == 0 && !request_pending
+      && !apb_psel;
+  endfunction
+
+  // APB requester on pclk
+
+  function automatic void post_request(logic [303:0] record);
+    bit read;
+    read = record[303:296] == KIND_APB_READ;
+    request_write = !read;
+    request_addr = record[267:256];
+    request_data = record[31:0];
+    request_mask = read ? record[63:32] : 32'h0;
+    request_error = read ? record[64] : record[32];
+    request_generation = sequence_generation;
+    request_done = 1'b0;
+    request_pending = 1'b1;
+  endfunction
+
+  task automatic run_apb_side();
+    forever begin
+      @(posedge pclk);
+      #(PCLK_SKEW);
+      apb_step();
+    end
+  endtask
+
+  function automatic void apb_step();
+    pcycle++;
+    if (!presetn) begin
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+    end else if (apb_psel && !apb_penable) begin
+      apb_penable = 1'b1;
+    end else if (apb_psel && held_pready === 1'b1) begin
+      apb_complete(held_prdata, held_pslverr);
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+    end else if (apb_psel) begin
+      if (pcycle - transfer_start > 400) begin
+        fail($sformatf("APB access to %03h never completed", transfer_addr));
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+      end
+    end else if (request_pending && !apb_hold_off) begin
+      apb_start();
+    end
+
+    if (!apb_psel) begin
+      apb_paddr = 12'(random_word());
+      apb_pwdata = random_word();
+      apb_pwrite = random_word() % 2 == 0;
+    end
+    held_pready = apb_pready;
+    held_prdata = apb_prdata;
+    held_pslverr = apb_pslverr;
+  endfunction
+
+  function automatic void apb_start();
+    request_pending = 1'b0;
+    transfer_write = request_write;
+    transfer_addr = request_addr;
+    transfer_data = request_data;
+    transfer_mask = request_mask;
+    transfer_error = request_error;
+    transfer_generation = request_generation;
+    transfer_start = pcycle;
+
+    // the design ignores the low address bits
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = transfer_write;
+    apb_paddr = {transfer_addr[11:2], 2'(random_word())};
+    apb_pwdata = transfer_write ? transfer_data : random_word();
+  endfunction
+
+  function automatic void apb_complete(logic [31:0] read_data, logic error);
+    transfers_done++;
+    last_progress = cycle;
+
+    // an access begun before a core reset belongs to a stream that starts again
+    if (transfer_generation != sequence_generation)
+      return;
+    if (error !== transfer_error)
+      fail($sformatf("APB %s of %03h completed with pslverr %b, expected %b", transfer_write ? "write" : "read",
+        transfer_addr, error, transfer_error));
+    else if (!transfer_write && !error && ((read_data ^ transfer_data) & transfer_mask) !== 32'h0)
+      fail($sformatf("APB read of %03h returned %08h, expected %08h under mask %08h", transfer_addr, read_data,
+        transfer_data, transfer_mask));
+    request_done = 1'b1;
+  endfunction
+
+  // resets and scan shift
+
+  task automatic core_reset();
+    rst_n = 1'b0;
+    core_resets++;
+    sequence_hold();
+    wait_clk_steps(CORE_HOLD);
+    rst_n = 1'b1;
+    wait_clk_steps(8);
+    wait_pclk_steps(4);
+    sequence_restart();
+  endtask
+
+  // the reset waits for an idle bus, because the requester is reset by the same presetn
+  task automatic apb_reset();
+    apb_hold_off = 1'b1;
+    while (apb_psel)
+      wait_pclk_steps(1);
+    presetn = 1'b0;
+    apb_resets++;
+    wait_pclk_steps(APB_HOLD);
+    presetn = 1'b1;
+    wait_pclk_steps(4);
+    apb_hold_off = 1'b0;
+  endtask
+
+  task automatic both_resets();
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    sequence_hold();
+    wait_clk_steps(CORE_HOLD);
+    wait_pclk_steps(APB_HOLD);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    wait_clk_steps(8);
+    wait_pclk_steps(4);
+  endtask
+
+  task automatic wait_case_done();
+    while (!case_done())
+      wait_clk_steps(1);
+    wait_clk_steps(40);
+  endtask
+
+  // scan shift, with test_mode high as in test
+  task automatic scan_shift();
+    wait_clk_steps(8);
+    test_mode = 1'b1;
+    wait_clk_steps(8);
+    wait_pclk_steps(3);
+    wait_clk_steps(1);
+    scan_en = 1'b1;
+    repeat (SHIFT_CYCLES) begin
+      scan_in = 16'(random_word());
+      wait_clk_steps(1);
+    end
+    scan_en = 1'b0;
+    scan_in = '0;
+    wait_clk_steps(8);
+    wait_pclk_steps(3);
+    test_mode = 1'b0;
+    wait_clk_steps(8);
+    wait_pclk_steps(3);
+    last_progress = cycle;
+
+    for (int i = 0; i < SRAMS; i++) begin
+      if (shift_missed[i] != 0)
+        fail($sformatf("scan shift: %s gated clock missed %0d of %0d clk edges", sram_name[i], shift_missed[i],
+          shift_cycles));
+    end
+  endtask
+
+  // sram monitor
+  // pins are sampled at the falling clk edge, where they hold what the next rising edge takes, since the
+  // testbench drives its inputs before it
+
+  always @(negedge clk) begin
+    bit first_core;
+    bit first_apb;
+
+    first_core = core_reset_seen && dut.rst === 1'b0;
+    first_apb = apb_reset_seen && dut.prst === 1'b0;
+    core_reset_seen = dut.rst === 1'b1;
+    apb_reset_seen = dut.prst === 1'b1;
+    shift_due = scan_en === 1'b1;
+
+    for (int i = 0; i < SRAMS; i++) begin
+      access_due[i] = ram_ce[i] === 1'b1;
+      write_due[i] = ram_we[i] === 1'b1;
+      if (access_due[i] && !shift_due && test_mode === 1'b0) begin
+        if (write_due[i]) begin
+          kind_count[i][KIND_WRITE]++;
+          if (read_held === 1'b1)
+            kind_count[i][KIND_WRITE_HELD_READ]++;
+        end else begin
+          kind_count[i][KIND_READ]++;
+        end
+        if (!disp_ready)
+          kind_count[i][KIND_DISP_LOW]++;
+        if (!tile_req_ready)
+          kind_count[i][KIND_REQ_LOW]++;
+        if (first_core)
+          kind_count[i][KIND_AFTER_CORE_RESET]++;
+        if (first_apb)
+          kind_count[i][KIND_AFTER_APB_RESET]++;
+      end
+    end
+  end
+
+  // every access, and every clk edge of a scan shift, must reach the macro as a gated clock edge
+  always @(posedge clk) begin
+    #1;
+    if (shift_due)
+      shift_cycles++;
+    for (int i = 0; i < SRAMS; i++) begin
+      if (access_due[i] && ram_clock[i] !== 1'b1)
+        fail($sformatf("%s %s with its gated clock closed", sram_name[i], write_due[i] ? "written" : "read"));
+      if (shift_due && ram_clock[i] !== 1'b1)
+        shift_missed[i]++;
+    end
+  end
+
+  for (genvar i = 0; i < SRAMS; i++) begin : g_gated_edges
+    always @(posedge ram_clock[i]) begin
+      gated_edges[i]++;
+      if (shift_due)
+        shift_edges[i]++;
+    end
+  end
+
+  // end of run
+
+  function automatic bit kind_required(int kind);
+    return kind != KIND_AFTER_CORE_RESET;
+  endfunction
+
+  function automatic bit kinds_reached(int kind);
+    for (int i = 0; i < SRAMS; i++) begin
+      if (kind_count[i][kind] == 0)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic string padded(string text, int width);
+    string result;
+    result = text;
+    while (result.len() < width)
+      result = {result, " "};
+    return result;
+  endfunction
+
+  function automatic void finish_run();
+    string line;
+
+    if (run_finished)
+      return;
+    run_finished = 1'b1;
+
+    $display("tb_sram_gate: %0d cases, %0d clk cycles, %0d descriptors taken, %0d frame starts, %0d entries, %0d tile requests, %0d fill beats, %0d APB accesses",
+      cases_run, cycle, descriptors_total, frame_starts, entries_total, requests_total, beats_total, transfers_done);
+    $display("tb_sram_gate: %0d core resets, %0d APB resets, %0d cycles with disp_ready held low, %0d with tile_req_ready held low, %0d scan shift cycles",
+      core_resets, apb_resets, disp_stall_cycles, req_stall_cycles, shift_cycles);
+    line = padded("sram", 13);
+    for (int k = 0; k < KINDS; k++)
+      line = {line, $sformatf(" %15s", kind_name[k])};
+    $display("tb_sram_gate: %s %12s %12s", line, "gated_edges", "shift_edges");
+    for (int i = 0; i < SRAMS; i++) begin
+      line = padded(sram_name[i], 13);
+      for (int k = 0; k < KINDS; k++)
+        line = {line, $sformatf(" %15d", kind_count[i][k])};
+      $display("tb_sram_gate: %s %12d %12d", line, gated_edges[i], shift_edges[i]);
+    end
+    $display("tb_sram_gate: after_rst_n is not required, since a core reset empties the tile tags and the in-flight buffer, so no sram has work in the first cycle after it");
+
+    if (error_count == 0) begin
+      for (int i = 0; i < SRAMS; i++) begin
+        for (int k = 0; k < KINDS; k++) begin
+          if (kind_required(k) && kind_count[i][k] == 0)
+            fail($sformatf("%s saw no access of kind %s", sram_name[i], kind_name[k]));
+        end
+        if (shift_edges[i] != shift_cycles)
+          fail($sformatf("%s had %0d gated clock edges in %0d scan shift cycles", sram_name[i], shift_edges[i],
+            shift_cycles));
+      end
+      if (shift_cycles != SHIFT_CYCLES)
+        fail($sformatf("%0d scan shift cycles, expected %0d", shift_cycles, SHIFT_CYCLES));
+      if (cases_run != 2)
+        fail($sformatf("%0d of 2 cases finished", cases_run));
+    end
+
+    if (error_count == 0) begin
+      $display("tb_sram_gate: PASS, seed %0d, every access kind reached at every sram, no access with its gate closed, every gate open through the scan shift",
+        seed);
+      $finish;
+    end else begin
+      $fatal(1, "tb_sram_gate: FAIL with %0d errors", error_count);
+    end
+  endfunction
+
+  // frame starts and bank commits, a core reset at a fill beat, APB resets between accesses
+  task automatic run_frames();
+    longint give_up;
+
+    load_case("frames");
+    sequence_restart();
+
+    give_up = cycle + 20000;
+    while (case_desc_accepted < 40 && !case_done() && cycle < give_up)
+      wait_clk_steps(1);
+    give_up = cycle + 5000;
+    do
+      wait_clk_steps(1);
+    while (!(tile_fill_valid && held_fill_ready === 1'b1) && cycle < give_up);
+    core_reset();
+
+    for (int n = 0; n < 3; n++) begin
+      wait_clk_steps(300 + random_below(900));
+      apb_reset();
+    end
+    wait_case_done();
+    cases_run++;
+  endtask
+
+  // fills against depth-test reads, a core reset mid-stream, APB resets until every sram saw an access right
+  // after one
+  task automatic run_misses();
+    longint give_up;
+    int resets;
+
+    load_case("misses");
+    sequence_restart();
+
+    give_up = cycle + 40000;
+    while (case_desc_accepted < 600 && !case_done() && cycle < give_up)
+      wait_clk_steps(1);
+    core_reset();
+
+    resets = 0;
+    while (resets < APB_RESETS_MAX && sequence_state != SEQ_END
+           && !(resets >= APB_RESETS_MIN && kinds_reached(KIND_AFTER_APB_RESET))) begin
+      wait_clk_steps(100 + random_below(400));
+      apb_reset();
+      resets++;
+    end
+    wait_case_done();
+    cases_run++;
+  endtask
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_folder));
+    random_state = {seed, 32'h9E37_79B9} ^ 64'h5851_F42D_4C95_7F2D;
+    void'(random_word());
+    for (int i = 0; i < SRAMS; i++) begin
+      for (int k = 0; k < KINDS; k++)
+        kind_count[i][k] = 0;
+      gated_edges[i] = 0;
+      shift_edges[i] = 0;
+      shift_missed[i] = 0;
+    end
+
+    fork
+      run_pclk();
+      run_core_side();
+      run_apb_side();
+    join_none
+
+    wait_clk_steps(CORE_HOLD);
+    wait_pclk_steps(APB_HOLD);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    wait_clk_steps(8);
+    wait_pclk_steps(4);
+
+    run_frames();
+    scan_shift();
+    both_resets();
+    run_misses();
+    finish_run();
+  end
+
+endmodule
