# alternating data through every chain at the shift clock
[power]
mode = "shift"
workload = "test=shift"
macro_mw = { fakeram7_256x256 = 0.05, fakeregfile_64x64 = 0.05 }
