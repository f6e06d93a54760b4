{
  "top": "gt_tile",
  "files": [
    "rtl/gt_tile.sv",
    "rtl/gt_condition.sv",
    "rtl/gt_loop_feed.sv",
    "rtl/gt_pair_math.sv",
    "rtl/gt_pair_scanner.sv",
    "rtl/gt_tile_capture.sv",
    "rtl/gt_tile_config.sv",
    "rtl/gt_tile_result.sv",
    "rtl/gt_clock_gate.sv",
    "rtl/gt_carry_save.sv",
    "rtl/gt_cos_table.sv",
    "rtl/gt_cosh_table.sv",
    "rtl/gt_config_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "gt_tile_tb",
    "files": [
      "tb/gt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/release_1.2"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=onetype",
      "+test=absent",
      "+test=extremes",
      "+test=uneven",
      "+test=ties",
      "+test=random",
      "+test=bounds",
      "+test=limits",
      "+test=tables",
      "+test=regs",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gt_tile/config.mk",
    "sdc": [
      "flow/gt_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
