[power]
mode = "func"
workload = "test=workload"
macro_mw = { fakeregfile_128x64 = 1.2 }
