include = ["signoff/mayapple_slice.limits.toml", "signoff/workload/mayapple_slice_$workload.toml"]
design = "designs/mayapple_slice.json"

[files]
synth = "build/mayapple_slice/1_synth.v"
odb = "build/mayapple_slice/final.odb"
gds = "build/mayapple_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mayapple_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mayapple_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mayapple_slice.capture.sdc"]

# port budgets from the top's floorplan, derived in the slice's own constraints
[[timing.port]]
name = ["req_*", "grant_*", "release_*", "transfer_void", "ctl_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["in_*", "result_*", "rst_n"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the top's macros, for the bench that tests the slice in place
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[allow]]
what = "constant_output"
names = ["result_addr[0]", "result_addr[1]", "result_addr[2]", "result_addr[3]", "result_addr[4]"]
reason = "result beats are 32-byte aligned, so the low five bits of their byte address are zero"

# designs/mayapple_slice.json holds the bench's limit of twelve runs
[[extra_bench]]
top = "mayapple_tb"
files = ["rtl/common/mayapple_clock_*.sv", "rtl/common/mayapple_delay_chain.sv", "rtl/common/mayapple_reset_sync.sv",
         "rtl/common/mayapple_staging_ram.sv", "rtl/common/mayapple_table_ram.sv", "rtl/top/*.sv",
         "tb/mayapple_bench_pkg.sv", "tb/mayapple_tb.sv"]
plusargs = ["+test=back_to_back +format=fp32", "+test=back_to_back +format=bf16"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched in the placed database, after synthesis"

# the functional workload by default; -D workload=shift for the shift variant
[vars]
workload = "func"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["capture"]
reason = "test_mode is held for the whole of capture and changes only while both clocks are held low for the window before a change (interface, section Test protocol), so the capture constraints bound it as a static input, 2.4 ns to every load"
