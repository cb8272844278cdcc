{
  "top": "rbb_slice",
  "files": [
    "rtl/rbb_pkg.sv",
    "rtl/rbb_slice.sv",
    "rtl/rbb_coord_list.sv",
    "rtl/rbb_feed_reg.sv",
    "rtl/rbb_hash_table.sv",
    "rtl/rbb_insert.sv",
    "rtl/rbb_probe.sv",
    "rtl/rbb_query_gen.sv",
    "rtl/rbb_rb_store.sv",
    "rtl/rbb_drain_select.sv",
    "rtl/rbb_sram_256x34.sv",
    "rtl/rbb_sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rbb_slice_tb",
    "files": [
      "tb/rbb_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=traffic",
      "+test=windows",
      "+test=table",
      "+test=walk"
    ]
  },
  "spec": "doc/slice_interface.rst",
  "model": "model/rbb_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbb_slice/config.mk",
    "sdc": [
      "constraints/rbb_slice/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
