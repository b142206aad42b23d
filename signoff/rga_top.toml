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
# The SRAMs sit inside the slices, whose power comes from the slice's own run.

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["mbist_done_level_reg", "mbist_run_level_reg", "status_ready_reg", "status_request_reg"]
reason = "BIST and STATUS handshake levels, each into a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.metastable_reg"]
modes = ["func"]
reason = "rst_n enters through the two-flop reset synchronizer"

# Shift mode holds test_mode at 1 and leaves scan_en free, which the crossing
# search takes as 0, so the reset bypass reaches the capture logic there.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the synchronizer as a pattern input, set while the chains shift and steady at the capture edge"

[[crossing]]
scheme = "static"
from = ["mbist_fail_bits[*]_reg", "status_counters[*]_reg"]
to = ["u_tap.data_shift[*]_reg"]
reason = "fail bits and the counter snapshot are loaded as done or ready rises and cleared only after the TAP's own run level or request has fallen, and the TAP reads them only while that level and the synchronized done or ready are both high"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["mbist_run_level_reg", "status_request_reg", "tdo_reg", "u_tap.instruction[*]_reg", "u_tap.state[*]_reg"]
reason = "the TAP's asynchronous reset, released while tck is stopped or tms is high as the TAP standard allows"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "scan data, which shift mode times at the shift clock and function mode holds off with scan_en"
