{
  "top": "dqm",
  "files": [
    "rtl/dqm_pkg.sv",
    "rtl/dqm_context_pkg.sv",
    "rtl/dqm_secded_pkg.sv",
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
    "rtl/dqm_slice.sv",
    "rtl/dqm_sync.sv",
    "rtl/dqm_reset_sync.sv",
    "rtl/dqm_reset_control.sv",
    "rtl/dqm_async_fifo.sv",
    "rtl/dqm_secded_encoder.sv",
    "rtl/dqm_secded_decoder.sv",
    "rtl/dqm_reset_gate.sv",
    "rtl/dqm_link_queue.sv",
    "rtl/dqm_bank_arbiter.sv",
    "rtl/dqm_return_mux.sv",
    "rtl/dqm_link_ram.sv",
    "rtl/dqm_link_xbar.sv",
    "rtl/dqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1299,
      "target_ns": 1.1299
    },
    {
      "port": "sched_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sched_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dqm_tb",
    "files": [
      "tb/dqm_link_fault_pkg.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram7_2048x39.sv",
      "tb/dqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=onecell +seed=2",
      "+test=random +seed=3 +rounds=2",
      "+test=reuse +seed=4",
      "+test=ecc +seed=5",
      "+test=config +seed=6",
      "+test=core_reset +seed=7",
      "+test=sched_reset +seed=8",
      "+test=idle_resets +seed=9",
      "+test=table +seed=10",
      "+test=pool +seed=11",
      "+test=contention +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dqm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dqm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dqm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_mcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
