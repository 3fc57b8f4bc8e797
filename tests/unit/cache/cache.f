../../../rtl/ccu_pkg.sv
../../../tb/models/ICGx1_ASAP7_75t_L.v
../../../tb/models/fakeram_256x64.v
../../../tb/models/fakeram_256x128.v
../../../rtl/ccu_clock_gate.sv
../../../rtl/ccu_sram_256x64.sv
../../../rtl/ccu_sram_256x128.sv
../../../rtl/ccu_shift_queue.sv
../../../rtl/ccu_tile_tags.sv
../../../rtl/ccu_inflight.sv
../../../rtl/ccu_depth_test.sv
tb_cache.sv
