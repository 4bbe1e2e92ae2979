{
  "top": "miastko_ilb",
  "files": [
    "rtl/ilb_sync.v",
    "rtl/ilb_reset_sync.v",
    "rtl/ilb_clock_gate.v",
    "rtl/ilb_clock_mux.v",
    "rtl/ilb_clock_root.v",
    "rtl/ilb_count_ram.v",
    "rtl/ilb_line_ram.v",
    "rtl/ilb_ring_node.v",
    "rtl/ilb_ingress.v",
    "rtl/ilb_hash.v",
    "rtl/ilb_tracker.v",
    "rtl/ilb_order_queue.v",
    "rtl/ilb_merge.v",
    "rtl/ilb_link_tx.v",
    "rtl/ilb_link_rx.v",
    "rtl/ilb_rsp_buffer.v",
    "rtl/miastko_ilb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "phy0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "phy0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "miastko_ilb_tb",
    "files": [
      "tb/ilb_ref_model.sv",
      "tb/ilb_link_adapter.sv",
      "tb/ilb_ring_master.sv",
      "tb/miastko_ilb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +requests=6000",
      "+test=spread +seed=3",
      "+test=masks +seed=4",
      "+test=core_reset +seed=5",
      "+test=phy_reset +seed=6",
      "+test=resets +seed=7",
      "+test=error_clear +seed=8",
      "+test=workload +requests=4096",
      "+test=idle",
      "+test=directed +seed=9",
      "+test=counterexamples +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ilb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
