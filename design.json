{
  "top": "mayapple",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "scan_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mayapple_tb",
    "files": ["tb/mayapple_bench_pkg.sv", "tb/mayapple_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=latency", "+test=order", "+test=forward", "+test=resets",
                 "+test=table", "+test=breach", "+test=axi", "+test=vectors", "+test=random +seed=1", "+test=random +seed=2", "+test=shift"]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["fakeram7_256x256", "fakeregfile_64x64", "fakeregfile_128x64", "mayapple_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/common.tcl", "sdc": ["constraints/mayapple.func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
