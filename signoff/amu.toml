include = "signoff/amu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/amu.odb"
gds = "build/flow/final/amu.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/amu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/amu_shift.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own domain's reset synchronizer"
