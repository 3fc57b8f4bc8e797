rtl/ccu_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/ccu_clock_gate.sv
rtl/ccu_intake.sv
tests/unit/control/tb_ccu_intake.sv
