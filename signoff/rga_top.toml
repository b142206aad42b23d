include = ["signoff/rga_top.limits.toml", "signoff/rga_top_bumps.toml"]
design = "designs/rga_top.json"
patience = 4

[files]
synth = "build/flow/rga_top/1_synth.v"
odb = "build/flow/rga_top/final.odb"
gds = "build/flow/rga_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rga_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rga_top.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rga_slice"
lef = "build/flow/rga_slice/rga_slice.lef"
gds = "build/flow/rga_slice/final.gds"
lib = { slow = "build/flow/rga_slice/rga_slice_SS.lib", typical = "build/flow/rga_slice/rga_slice_TT.lib", fast = "build/flow/rga_slice/rga_slice_FF.lib" }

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
