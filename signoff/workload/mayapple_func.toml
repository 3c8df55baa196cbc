[power]
mode = "func"
workload = "test=workload"
macro_mw = { fakeram7_256x256 = 3.0, fakeregfile_64x64 = 0.6 }
