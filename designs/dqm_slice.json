{
  "top": "dqm_slice",
  "files": ["rtl/dqm_pkg.sv", "rtl/dqm_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.1299, "target_ns": 1.1299}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "dqm_slice_tb",
            "files": ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_128x64.sv", "tb/dqm_slice_tb.sv"],
            "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=basic +seed=1"]},
  "spec": "doc/interface.rst",
  "model": "model/dqm_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/dqm_slice.sdc"]},
  "goal": {"figure": "bench_enqueue_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
