# alternating data through every chain at the shift clock
[power]
mode = "shift"
workload = "test=shift"
macro_mw = { fakeregfile_128x64 = 0.05 }
