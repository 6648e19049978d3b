include = "signoff/kangaroo_csi.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/eco"

[files]
synth = "build/synth/kangaroo_csi.v"
def = "$layout/kangaroo_csi.def"
gds = "$layout/kangaroo_csi.gds"

[[mode]]
name = "func"
sdc = ["constraints/kangaroo_csi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kangaroo_csi_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
lib = { slow = "build/views/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64.lib" }

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters through the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"
