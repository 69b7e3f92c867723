{
  "top": "keitele_tsa",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/ring_node.v",
    "rtl/slice_input.v",
    "rtl/flow_table.v",
    "rtl/slice_lookup.v",
    "rtl/slice_update.v",
    "rtl/waiter_table.v",
    "rtl/replay_search.v",
    "rtl/grant_queue.v",
    "rtl/slice_status.v",
    "rtl/slice_ring.v",
    "rtl/home_slice.v",
    "rtl/reset_synchronizer.v",
    "rtl/tag_hash.v",
    "rtl/round_robin_arbiter.v",
    "rtl/request_queue.v",
    "rtl/cluster_port.v",
    "rtl/request_allocator.v",
    "rtl/grant_allocator.v",
    "rtl/revision_cells.v",
    "rtl/top_ring_registers.v",
    "rtl/keitele_tsa.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keitele_tsa_tb",
    "files": [
      "tb/keitele_tsa_model.sv",
      "tb/keitele_tsa_support.sv",
      "tb/keitele_tsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=uniform",
      "+test=peak",
      "+test=round_trip",
      "+test=directed",
      "+test=handover",
      "+test=model_cases",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=seed",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tsa_model.py",
  "macros": [
    "home_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/keitele_tsa/keitele_tsa.mk",
    "sdc": [
      "constraints/keitele_tsa_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
