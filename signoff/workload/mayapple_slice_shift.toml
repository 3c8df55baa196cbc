# alternating data through every chain at the shift clock. The shift mode
# signs clk off at the 4 ns shift period, so the bench runs clk at that period
# too (its first +period_ns wins), and power is taken over the shift cycles only.
[power]
mode = "shift"
workload = "test=shift +period_ns=4.0"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw = { fakeregfile_128x64 = 0.05 }
