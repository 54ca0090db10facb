{
  "top": "pifo_top",
  "files": [
    "rtl/pifo_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/ctrl_global_registers.sv",
    "rtl/ctrl_handoff.sv",
    "rtl/dequeue_port.sv",
    "rtl/flow_table.sv",
    "rtl/intake.sv",
    "rtl/part_free_list.sv",
    "rtl/part_lists.sv",
    "rtl/part_minima.sv",
    "rtl/part_place.sv",
    "rtl/part_serial_compare.sv",
    "rtl/partition_gate.sv",
    "rtl/pifo_control.sv",
    "rtl/pifo_partition.sv",
    "rtl/pifo_slice.sv",
    "rtl/pifo_top.sv",
    "rtl/rank_alu.sv",
    "rtl/reset_sweep.sv",
    "rtl/reset_test.sv",
    "rtl/ring_node.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/slice_registers.sv",
    "rtl/sublist_store.sv",
    "rtl/tag_sweep.sv",
    "rtl/wide_increment.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1199,
      "target_ns": 1.1199
    },
    {
      "port": "axi_clk",
      "period_ns": 2.2398,
      "target_ns": 2.2398
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pifo_tb",
    "files": [
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/pifo_model.sv",
      "tb/pifo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_port",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=port_enable",
      "+test=ecc,ecc_shared",
      "+test=rank_wrap,sweep_refresh",
      "+test=queue_full",
      "+test=axi_weight",
      "+test=small_packets",
      "+test=registers,axi_ready_after_write"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pifo_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "pifo_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pifo_top.toml",
    "sdc": [
      "flow/constraints/pifo_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
