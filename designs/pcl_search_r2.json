{
  "top": "pcl_search",
  "files": [
    "build/pcl_search_r2/rtl/pcl_pkg.sv",
    "build/pcl_search_r2/rtl/pcl_clock_gate.sv",
    "build/pcl_search_r2/rtl/pcl_gated_register.sv",
    "build/pcl_search_r2/rtl/pcl_node_ram.sv",
    "build/pcl_search_r2/rtl/pcl_rule_ram.sv",
    "build/pcl_search_r2/rtl/pcl_slice_compare.sv",
    "build/pcl_search_r2/rtl/pcl_tree_level.sv",
    "build/pcl_search_r2/rtl/pcl_tree_root.sv",
    "build/pcl_search_r2/rtl/pcl_prefix_length.sv",
    "build/pcl_search_r2/rtl/pcl_field_match.sv",
    "build/pcl_search_r2/rtl/pcl_rule_lane.sv",
    "build/pcl_search_r2/rtl/pcl_rule_min.sv",
    "build/pcl_search_r2/rtl/pcl_pair_select.sv",
    "build/pcl_search_r2/rtl/pcl_best_select.sv",
    "build/pcl_search_r2/rtl/pcl_result_chain.sv",
    "build/pcl_search_r2/rtl/pcl_search.sv"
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
      "build/pcl_search_r2/rtl/pcl_sync.sv",
      "build/pcl_search_r2/rtl/pcl_reset_sync.sv",
      "build/pcl_search_r2/rtl/pcl_core_reset.sv",
      "build/pcl_search_r2/rtl/pcl_key_input.sv",
      "build/pcl_search_r2/rtl/pcl_key_buffer.sv",
      "build/pcl_search_r2/rtl/pcl_dispatch.sv",
      "build/pcl_search_r2/rtl/pcl_command_sync.sv",
      "build/pcl_search_r2/rtl/pcl_ahb_slave.sv",
      "build/pcl_search_r2/rtl/pcl_action_ram.sv",
      "build/pcl_search_r2/rtl/pcl_east_end.sv",
      "build/pcl_search_r2/rtl/anshan_pcl.sv",
      "build/pcl_search_r2/tb/models/fakeram7_2048x39.sv",
      "build/pcl_search_r2/tb/pcl_tb_pkg.sv",
      "build/pcl_search_r2/tb/pcl_tb_scoreboard.sv",
      "build/pcl_search_r2/tb/pcl_tb_ahb_master.sv",
      "build/pcl_search_r2/tb/pcl_tb_key_driver.sv",
      "build/pcl_search_r2/tb/pcl_tb_result_monitor.sv",
      "build/pcl_search_r2/tb/pcl_tb_checkers.sv",
      "build/pcl_search_r2/tb/anshan_pcl_tb.sv"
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
      "+test=spare",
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
