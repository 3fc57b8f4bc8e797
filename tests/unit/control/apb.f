rtl/ccu_sync.sv
rtl/ccu_apb.sv
rtl/ccu_cdc_bridge.sv
tests/unit/control/tb_ccu_apb.sv
