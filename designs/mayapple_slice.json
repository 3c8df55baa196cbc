{
  "top": "mayapple_slice",
  "files": ["rtl/common/mayapple_fp32_add*.sv", "rtl/common/mayapple_bf16_round.sv", "rtl/common/mayapple_psum_ram.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mayapple_tb",
    "files": ["rtl/common/mayapple_clock_*.sv", "rtl/common/mayapple_delay_chain.sv", "rtl/common/mayapple_reset_sync.sv",
              "rtl/common/mayapple_staging_ram.sv", "rtl/common/mayapple_table_ram.sv", "rtl/top/*.sv",
              "tb/mayapple_bench_pkg.sv", "tb/mayapple_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=latency", "+test=order", "+test=forward", "+test=resets",
                 "+test=table", "+test=breach", "+test=axi", "+test=vectors", "+test=random +seed=1", "+test=random +seed=2", "+test=shift"]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/common.tcl", "sdc": ["constraints/mayapple_slice.func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
