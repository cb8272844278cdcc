{
  "top": "rbb_top",
  "files": [
    "build/eco/irq/rtl/rbb_pkg.sv",
    "build/eco/irq/rtl/rbb_top.sv",
    "build/eco/irq/rtl/rbb_ingest.sv",
    "build/eco/irq/rtl/rbb_xbar.sv",
    "build/eco/irq/rtl/rbb_offset_seq.sv",
    "build/eco/irq/rtl/rbb_merge.sv",
    "build/eco/irq/rtl/rbb_apb_regs.sv",
    "build/eco/irq/rtl/rbb_sync.sv",
    "build/eco/irq/rtl/rbb_reset_sync.sv",
    "build/eco/irq/rtl/rbb_clock_mux.sv",
    "build/eco/irq/rtl/rbb_slice.sv",
    "build/eco/irq/rtl/rbb_coord_list.sv",
    "build/eco/irq/rtl/rbb_hash_table.sv",
    "build/eco/irq/rtl/rbb_insert.sv",
    "build/eco/irq/rtl/rbb_query_gen.sv",
    "build/eco/irq/rtl/rbb_probe.sv",
    "build/eco/irq/rtl/rbb_rb_store.sv",
    "build/eco/irq/rtl/rbb_drain_select.sv",
    "build/eco/irq/rtl/rbb_feed_reg.sv",
    "build/eco/irq/rtl/rbb_sram_256x34.sv",
    "build/eco/irq/rtl/rbb_sram_256x32.sv",
    "build/eco/irq/rtl/rbb_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbb_tb",
    "files": [
      "build/eco/irq/tb/rbb_bench_if.sv",
      "build/eco/irq/tb/rbb_bench_pkg.sv",
      "build/eco/irq/tb/rbb_bench_tests.sv",
      "build/eco/irq/tb/rbb_irq_tests.sv",
      "build/eco/irq/tb/rbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lowhit",
      "+test=planar",
      "+test=small",
      "+test=overflow",
      "+test=shared",
      "+test=apb",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random",
      "+test=test_mode",
      "+test=irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbb_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "rbb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbb_top/config.mk",
    "sdc": [
      "constraints/rbb_top_irq/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
