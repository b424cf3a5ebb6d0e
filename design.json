{
  "top": "breccia_ibr",
  "files": [
    "rtl/ibr_pkg.sv",
    "rtl/ibr_clock_gate.sv",
    "rtl/ibr_sync.sv",
    "rtl/ibr_reset_sync.sv",
    "rtl/ibr_sram_64x256.sv",
    "rtl/ibr_sram_64x28.sv",
    "rtl/ibr_sram_32x46.sv",
    "rtl/ibr_intake.sv",
    "rtl/ibr_tracker.sv",
    "rtl/ibr_xlate.sv",
    "rtl/ibr_replay.sv",
    "rtl/ibr_async_fifo.sv",
    "rtl/ibr_flit_tx.sv",
    "rtl/ibr_flit_rx.sv",
    "rtl/ibr_walker_link.sv",
    "rtl/ibr_issue.sv",
    "rtl/ibr_reasm.sv",
    "rtl/ibr_bank_mux.sv",
    "rtl/ibr_cpl_fetch.sv",
    "rtl/ibr_cpl_scan.sv",
    "rtl/ibr_cpl_gather.sv",
    "rtl/ibr_cpl_align.sv",
    "rtl/ibr_cpl.sv",
    "rtl/breccia_ibr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "walker_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "walker_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "breccia_ibr_tb",
    "files": [
      "tb/ibr_model_pkg.sv",
      "tb/ibr_scoreboard_pkg.sv",
      "tb/ibr_pcie_agent.sv",
      "tb/ibr_fabric_agent.sv",
      "tb/ibr_iommu_agent.sv",
      "tb/ibr_completer_id_check.sv",
      "tb/ibr_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sizes",
      "+test=config",
      "+test=misses",
      "+test=invalidate",
      "+test=poison",
      "+test=backpressure",
      "+test=core_reset",
      "+test=walker_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ibr_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/breccia_ibr_func.sdc",
      "constraints/breccia_ibr_shift.sdc",
      "constraints/breccia_ibr_common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
