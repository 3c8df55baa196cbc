include = ["signoff/mayapple.limits.toml", "signoff/workload/mayapple_$workload.toml", "signoff/mayapple.bumps.toml"]
design = "design.json"

[files]
synth = "build/mayapple/1_synth.v"
odb = "build/mayapple/final.odb"
gds = "build/mayapple/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mayapple.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mayapple.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mayapple.capture.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "mayapple_slice"
lef = "build/mayapple_slice/views/mayapple_slice.lef"
gds = "build/mayapple_slice/final.gds"
lib = { slow = "build/mayapple_slice/views/mayapple_slice_ss.lib", typical = "build/mayapple_slice/views/mayapple_slice_tt.lib", fast = "build/mayapple_slice/views/mayapple_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched in the placed database, after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "both resets assert asynchronously and are released through a two-flop synchronizer in their own clock domain"

[[mutants.keep]]
module = "mayapple_delay_chain"
reason = "its cell delays are its function, which zero-delay simulation of the RTL cannot show, and it clocks only the shift mode"

# the functional workload by default; -D workload=shift for the shift variant
[vars]
workload = "func"
