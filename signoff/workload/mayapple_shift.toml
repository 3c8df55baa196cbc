# alternating data through every chain at the shift clock, with power taken
# over the shift cycles only. The top's shift mode keeps clk at its own period
# and times scan_clk at 4 ns, as the bench runs them.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw = { fakeram7_256x256 = 0.05, fakeregfile_64x64 = 0.05 }
