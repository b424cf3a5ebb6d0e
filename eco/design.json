{
  "top": "breccia_ibr",
  "files": [
    "build/eco1/src/rtl/ibr_pkg.sv",
    "build/eco1/src/rtl/ibr_clock_gate.sv",
    "build/eco1/src/rtl/ibr_sync.sv",
    "build/eco1/src/rtl/ibr_reset_sync.sv",
    "build/eco1/src/rtl/ibr_sram_64x256.sv",
    "build/eco1/src/rtl/ibr_sram_64x28.sv",
    "build/eco1/src/rtl/ibr_sram_32x46.sv",
    "build/eco1/src/rtl/ibr_intake.sv",
    "build/eco1/src/rtl/ibr_tracker.sv",
    "build/eco1/src/rtl/ibr_xlate.sv",
    "build/eco1/src/rtl/ibr_replay.sv",
    "build/eco1/src/rtl/ibr_async_fifo.sv",
    "build/eco1/src/rtl/ibr_flit_tx.sv",
    "build/eco1/src/rtl/ibr_flit_rx.sv",
    "build/eco1/src/rtl/ibr_walker_link.sv",
    "build/eco1/src/rtl/ibr_issue.sv",
    "build/eco1/src/rtl/ibr_reasm.sv",
    "build/eco1/src/rtl/ibr_bank_mux.sv",
    "build/eco1/src/rtl/ibr_cpl_fetch.sv",
    "build/eco1/src/rtl/ibr_cpl_scan.sv",
    "build/eco1/src/rtl/ibr_cpl_gather.sv",
    "build/eco1/src/rtl/ibr_cpl_align.sv",
    "build/eco1/src/rtl/ibr_cpl.sv",
    "build/eco1/src/rtl/breccia_ibr.sv"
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
      "build/eco1/src/tb/ibr_model_pkg.sv",
      "build/eco1/src/tb/ibr_scoreboard_pkg.sv",
      "build/eco1/src/tb/ibr_pcie_agent.sv",
      "build/eco1/src/tb/ibr_fabric_agent.sv",
      "build/eco1/src/tb/ibr_iommu_agent.sv",
      "build/eco1/src/tb/ibr_tb.sv"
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
  "model": "build/eco1/src/tb/ibr_model_pkg.sv",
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
