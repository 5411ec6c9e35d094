{
  "top": "kariba_dlr",
  "files": [
    "rtl/kdl_sync.v",
    "rtl/kdl_reset_sync.v",
    "rtl/kdl_clock_gate.v",
    "rtl/kdl_lane_fifo.v",
    "rtl/kdl_lane_rx.v",
    "rtl/kdl_mcp_queue.v",
    "rtl/kdl_merger.v",
    "rtl/kdl_ring_ram.v",
    "rtl/kdl_map_ram.v",
    "rtl/kdl_gatherer.v",
    "rtl/kdl_cand_array.v",
    "rtl/kdl_layer.v",
    "rtl/kdl_combiner.v",
    "rtl/kdl_detector.v",
    "rtl/kdl_out_arbiter.v",
    "rtl/kdl_ahb.v",
    "rtl/kdl_regs.v",
    "rtl/kariba_dlr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kariba_dlr_tb",
    "files": [
      "model/kdl_model_pkg.sv",
      "tb/kariba_dlr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=dr1,lag",
      "+test=dr2,wrap",
      "+test=dr3,shortreset",
      "+test=dr4,layercopy",
      "+test=dr5,ahbreset",
      "+test=regs,dr6,epoch",
      "+test=cases",
      "+test=overlap",
      "+test=reach,progress,stall,heldlane,stallcount",
      "+test=midreset,lanereset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kdl_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mcp_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
