{
  "top": "segre_rmu",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/rmu_sram_256x64.sv",
    "rtl/rmu_sram_512x64.sv",
    "rtl/rmu_clock_gate.sv",
    "rtl/rmu_sync.sv",
    "rtl/rmu_reset_sync.sv",
    "rtl/rmu_link_buffer.sv",
    "rtl/rmu_clipper.sv",
    "rtl/rmu_bucket_writer.sv",
    "rtl/rmu_bucket_store.sv",
    "rtl/rmu_sorter.sv",
    "rtl/rmu_sweep_tree.sv",
    "rtl/rmu_sweep_runs.sv",
    "rtl/rmu_sweep_engine.sv",
    "rtl/rmu_output_merge.sv",
    "rtl/rmu_output_fifo.sv",
    "rtl/rmu_stats.sv",
    "rtl/rmu_ahb_regs.sv",
    "rtl/segre_rmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "segre_rmu_tb",
    "files": [
      "tb/rmu_tb_pkg.sv",
      "tb/segre_rmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=workload",
      "+test=resets +seed=2",
      "+test=ahb",
      "+test=review",
      "+test=engines",
      "+test=revision2",
      "+test=resume",
      "+test=restart",
      "+test=owed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
