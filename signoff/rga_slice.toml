include = "signoff/rga_slice.limits.toml"
design = "designs/rga_slice.json"

[files]
synth = "build/rga_slice/synth/rga_slice.v"
odb = "build/rga_slice/final.odb"
gds = "build/rga_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rga_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rga_slice.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.8 }
