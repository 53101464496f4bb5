{
  "top": "pcl_search",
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
    "rtl/pcl_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "anshan_pcl_tb",
    "files": [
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
      "rtl/anshan_pcl.sv",
      "tb/models/fakeram7_2048x39.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/pcl_model/lookup.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_search/settings.tcl",
    "sdc": [
      "constraints/pcl_search.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
