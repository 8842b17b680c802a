{
  "top": "dqm_slice",
  "files": [
    "rtl/dqm_pkg.sv",
    "rtl/dqm_context_pkg.sv",
    "rtl/dqm_clock_gate.sv",
    "rtl/dqm_hash.sv",
    "rtl/dqm_table_ram.sv",
    "rtl/dqm_stash.sv",
    "rtl/dqm_table.sv",
    "rtl/dqm_free_pool.sv",
    "rtl/dqm_context_ram.sv",
    "rtl/dqm_context_store.sv",
    "rtl/dqm_context_update.sv",
    "rtl/dqm_config.sv",
    "rtl/dqm_enqueue.sv",
    "rtl/dqm_dequeue.sv",
    "rtl/dqm_link_chase.sv",
    "rtl/dqm_link_write.sv",
    "rtl/dqm_result_out.sv",
    "rtl/dqm_notify.sv",
    "rtl/dqm_state_walk.sv",
    "rtl/dqm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1299,
      "target_ns": 1.1299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dqm_slice_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/dqm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hazards +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=table +seed=1",
      "+test=pool +seed=1",
      "+test=limits +seed=1",
      "+test=config +seed=1",
      "+test=lost +seed=1",
      "+test=packets +seed=1",
      "+test=broken +seed=1",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dqm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dqm_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueue_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
