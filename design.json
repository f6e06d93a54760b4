{
  "top": "escallonia_gt",
  "files": [
    "rtl/escallonia_gt.sv",
    "rtl/gt_ahb_slave.sv",
    "rtl/gt_broadcast.sv",
    "rtl/gt_cfg_bridge.sv",
    "rtl/gt_collect.sv",
    "rtl/gt_crossing_timer.sv",
    "rtl/gt_obj_port.sv",
    "rtl/gt_obj_regfile.sv",
    "rtl/gt_readout.sv",
    "rtl/gt_reset_pipe.sv",
    "rtl/gt_reset_sync.sv",
    "rtl/gt_sorter.sv",
    "rtl/gt_tile.sv",
    "rtl/gt_clock_gate.sv",
    "rtl/gt_sync.sv",
    "rtl/gt_condition.sv",
    "rtl/gt_loop_feed.sv",
    "rtl/gt_pair_math.sv",
    "rtl/gt_pair_scanner.sv",
    "rtl/gt_tile_capture.sv",
    "rtl/gt_tile_config.sv",
    "rtl/gt_tile_result.sv",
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
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "escallonia_gt_tb",
    "files": [
      "tb/escallonia_gt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tests/release_1.2"
    ],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=absent",
      "+test=extremes",
      "+test=uneven",
      "+test=random",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_write",
      "+test=reset_read",
      "+test=errors",
      "+test=early",
      "+test=write_all"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gt_model.py",
  "macros": [
    "gt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/escallonia_gt/config.mk",
    "sdc": [
      "flow/escallonia_gt/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
