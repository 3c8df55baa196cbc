include = ["signoff/mayapple.limits.toml", "signoff/workload/mayapple_$workload.toml", "signoff/mayapple.bumps.toml", "$slice_power"]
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

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (interface, section AXI4-Lite slave)"

[[allow]]
what = "constant_output"
names = ["result0_addr[0]", "result0_addr[1]", "result0_addr[2]", "result0_addr[3]", "result0_addr[4]", "result1_addr[0]", "result1_addr[1]", "result1_addr[2]", "result1_addr[3]", "result1_addr[4]", "result2_addr[0]", "result2_addr[1]", "result2_addr[2]", "result2_addr[3]", "result2_addr[4]", "result3_addr[0]", "result3_addr[1]", "result3_addr[2]", "result3_addr[3]", "result3_addr[4]"]
reason = "result beats are 32-byte aligned, so the low five bits of their byte address are zero"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "software uses aligned word addresses, and an access with address bits [1:0] not zero has no specified outcome (interface, section AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["contrib0_addr[0]", "contrib0_addr[1]", "contrib0_addr[2]", "contrib0_addr[3]", "contrib0_addr[4]", "contrib1_addr[0]", "contrib1_addr[1]", "contrib1_addr[2]", "contrib1_addr[3]", "contrib1_addr[4]", "contrib2_addr[0]", "contrib2_addr[1]", "contrib2_addr[2]", "contrib2_addr[3]", "contrib2_addr[4]", "contrib3_addr[0]", "contrib3_addr[1]", "contrib3_addr[2]", "contrib3_addr[3]", "contrib3_addr[4]"]
reason = "contribution beats are 32-byte aligned, and addr[4:0] of a beat are ignored (interface, section Contribution streams)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched in the placed database, after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "both resets assert asynchronously and are released through a two-flop synchronizer in their own clock domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "the slices' scan inputs reach only their scan flops' scan inputs, which no scan flop selects while scan_en is held low in the functional mode (the scan shift check proves both on the netlist), and the functional constraints time no setup from scan_in"

# design.json holds the bench's limit of twelve runs
[[extra_bench]]
top = "mayapple_tb"
files = ["tb/mayapple_bench_pkg.sv", "tb/mayapple_tb.sv"]
plusargs = ["+test=back_to_back +format=fp32", "+test=back_to_back +format=bf16", "+test=small_lines"]

[[mutants.keep]]
module = "mayapple_delay_chain"
reason = "its cell delays are its function, which zero-delay simulation of the RTL cannot show, and it clocks only the shift mode"

# the functional workload by default; -D workload=shift for the shift variant.
# slice_power may name a file that sets power.macro_mw of the slice (make
# writes one for the shift run), and names an empty one by default.
[vars]
workload = "func"
slice_power = "signoff/workload/none.toml"
