{
  "top": "anshan_pcl",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_gated_register.sv",
    "rtl/pcl_node_ram.sv",
    "rtl/pcl_rule_ram.sv",
    "rtl/pcl_slice_compare.sv",
    "rtl/pcl_tree_level.sv",
    "rtl/pcl_tree_root.sv",
    "rtl/pcl_prefix_length.sv",
    "rtl/pcl_field_match.sv",
    "rtl/pcl_rule_lane.sv",
    "rtl/pcl_rule_min.sv",
    "rtl/pcl_pair_select.sv",
    "rtl/pcl_best_select.sv",
    "rtl/pcl_result_chain.sv",
    "rtl/pcl_search.sv",
    "rtl/pcl_sync.sv",
    "rtl/pcl_reset_sync.sv",
    "rtl/pcl_core_reset.sv",
    "rtl/pcl_key_input.sv",
    "rtl/pcl_key_buffer.sv",
    "rtl/pcl_dispatch.sv",
    "rtl/pcl_command_sync.sv",
    "rtl/pcl_ahb_slave.sv",
    "rtl/pcl_action_ram.sv",
    "rtl/pcl_east_end.sv",
    "rtl/anshan_pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anshan_pcl_tb",
    "files": [
      "tb/pcl_tb_pkg.sv",
      "tb/pcl_tb_scoreboard.sv",
      "tb/pcl_tb_ahb_master.sv",
      "tb/pcl_tb_key_driver.sv",
      "tb/pcl_tb_result_monitor.sv",
      "tb/pcl_tb_checkers.sv",
      "tb/anshan_pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=writes",
      "+test=dr02_dr03",
      "+test=edges",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=core_held",
      "+test=bus_errors",
      "+test=compares",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pcl_model/lookup.py",
  "macros": [
    "pcl_search",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anshan_pcl/top.mk",
    "sdc": [
      "constraints/anshan_pcl.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
