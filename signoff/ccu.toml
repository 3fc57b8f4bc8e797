include = "signoff/ccu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ccu.v"
def = "build/backend/ccu_final.def"
gds = "build/backend/ccu_final.gds"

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
