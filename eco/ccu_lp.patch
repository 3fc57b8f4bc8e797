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
