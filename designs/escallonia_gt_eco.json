{
  "top": "escallonia_gt",
  "files": [
    "build/eco/src/rtl/escallonia_gt.sv",
    "build/eco/src/rtl/gt_ahb_slave.sv",
    "build/eco/src/rtl/gt_broadcast.sv",
    "build/eco/src/rtl/gt_cfg_bridge.sv",
    "build/eco/src/rtl/gt_collect.sv",
    "build/eco/src/rtl/gt_crossing_timer.sv",
    "build/eco/src/rtl/gt_obj_port.sv",
    "build/eco/src/rtl/gt_obj_regfile.sv",
    "build/eco/src/rtl/gt_readout.sv",
    "build/eco/src/rtl/gt_reset_pipe.sv",
    "build/eco/src/rtl/gt_reset_sync.sv",
    "build/eco/src/rtl/gt_sorter.sv",
    "build/eco/src/rtl/gt_tile.sv",
    "build/eco/src/rtl/gt_clock_gate.sv",
    "build/eco/src/rtl/gt_sync.sv",
    "build/eco/src/rtl/gt_condition.sv",
    "build/eco/src/rtl/gt_loop_feed.sv",
    "build/eco/src/rtl/gt_pair_math.sv",
    "build/eco/src/rtl/gt_pair_scanner.sv",
    "build/eco/src/rtl/gt_tile_capture.sv",
    "build/eco/src/rtl/gt_tile_config.sv",
    "build/eco/src/rtl/gt_tile_result.sv",
    "build/eco/src/rtl/gt_carry_save.sv",
    "build/eco/src/rtl/gt_cos_table.sv",
    "build/eco/src/rtl/gt_cosh_table.sv",
    "build/eco/src/rtl/gt_config_register.sv"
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
      "build/eco/src/tb/escallonia_gt_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases",
      "eco/cases"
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
