include = "signoff/ccu_eco1.limits.toml"
design = "eco/ccu_eco1.json"

# The constraint audit of the speed grade's timing checks did not finish in
# its 60 minutes beside a layout build, so every tool's time-out is five
# times its base, not three.
patience = 5

[files]
synth = "build/eco1/bank/synth/ccu.v"
def = "build/eco1/bank/backend/ccu_final.def"
gds = "build/eco1/bank/backend/ccu_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each released and asserted through a two-flop synchronizer of its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request", "u_cdc_bridge.ack"]
reason = "four-phase request and acknowledge of the APB crossing, each through a two-flop ccu_sync of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.q", "u_prst_sync.q"]
reason = "each domain's synchronized reset also resets the bridge logic of the other domain through a two-flop ccu_sync of that domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
reason = "held on the APB side from the request until the acknowledge returns, and captured on the core side at the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.resp_rdata", "u_cdc_bridge.resp_slverr"]
reason = "held on the core side from before the acknowledge rises until the request falls, and taken on the APB side at the synchronized acknowledge edge"

[[allow]]
what = "constant_output"
names = ["disp_data[38]", "disp_data[39]"]
reason = "the dispatch entry's slot field is 8 bits wide and DRAW_SLOTS of at most 48 needs 6, so its top two bits are 0"

[[allow]]
what = "constant_output"
names = ["disp_data[57]", "disp_data[58]", "disp_data[59]", "disp_data[60]", "disp_data[61]", "disp_data[62]", "disp_data[63]"]
reason = "reserved bits 63 to 57 of the dispatch entry are 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at word addresses, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the completer starts its request in the setup phase and ends the access with pready, so the access-phase strobe carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["desc_data[127]"]
reason = "the sphere radius is not negative, and its sign bit is not read"

[[allow]]
what = "unread_input"
names = ["desc_data[201]", "desc_data[202]", "desc_data[203]", "desc_data[204]", "desc_data[205]", "desc_data[206]", "desc_data[207]", "desc_data[208]", "desc_data[209]", "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]", "desc_data[214]", "desc_data[215]", "desc_data[216]", "desc_data[217]", "desc_data[218]", "desc_data[219]", "desc_data[220]", "desc_data[221]", "desc_data[222]", "desc_data[223]", "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]", "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]", "desc_data[232]", "desc_data[233]", "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]", "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "reserved bits 255 to 201 of the descriptor are ignored"

# The spare flops have been clock sinks since placement, and neither change
# moves a pin, cell or supply wire. The two spare flops that hold the intake
# entries' banks are clocked, in metal, from a leaf of their entry's gated
# clock, as the registers of the entries are.
[frozen]
start = "build/backend/ccu_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_northwest_00_scan_flop_0", "spare_northwest_00_scan_flop_1"]
reason = "release 1.1 and release 1.5 connect spare cells of the released layout in metal; the two excepted spare flops move from a clk leaf to a leaf of the gated clock of their intake entry, because each stores that entry's bank"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
