# Quetta-CCU low-power version (release 1.4): release 1.1 at 943 ps on the 1.0 outline and pins, one flat block on ASAP7
kind = "block"
kit = "asap7"

# planned size: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

# core clock 1.06 GHz, APB 200 MHz, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# descriptor intake and its ready
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# tile request and fill, to the adjacent L1
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# dispatch to mesh launch, across the cluster
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ports with no interface budget (scan and test) in the functional mode: half the core period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

# scan shift: 40% of the 10 ns shift period on each side of the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_clusters_per_cycle"
min = 0.8

[[goal]]
figure = "bench_hit_clusters_per_cycle"
min = 1.0

# outline frozen at RTL freeze: the L's bounding box, 184.032 x 245.160 um
[[goal]]
figure = "die_area_um2"
max = 45118

# power on the sustained workload at the power corner: 10% below release 1.1's 60.6 mW
[[goal]]
figure = "power_mw"
max = 54.5
