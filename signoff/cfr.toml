include = "signoff/cfr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cfr.v"
def = "build/final/cfr.def"
gds = "build/final/cfr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/cfr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/cfr.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"
