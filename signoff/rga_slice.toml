include = "signoff/rga_slice.limits.toml"
design = "designs/rga_slice.json"

[files]
synth = "build/flow/rga_slice/1_synth.v"
odb = "build/flow/rga_slice/final.odb"
gds = "build/flow/rga_slice/final.gds"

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

# SLICE PORTS
# Every slice port is registered at its pin, and the top drives or takes each
# from a register of its own. The top's side of a 1,000 ps cycle is its
# launch register (about 60 ps clock-to-output at SS), the repeated spine wire
# to the farthest slice pin (the launch stage sits at the west end of the
# spine, about 0.7 mm from the middle of the east slices' spine edge) and the
# skew between the top's registers and the slice's, so it gets 60% (600 ps).
# The slice keeps 40% (400 ps) from the pin to its first register, which a pin
# register meets with room for the input buffer and hold repair. Readout words
# and credits run the same way back, so outputs split alike. In shift mode the
# same shares apply to the 10 ns period.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
