{
  "top": "shanxi_rlm",
  "files": [
    "rtl/rlm_sync.sv",
    "rtl/rlm_reset_sync.sv",
    "rtl/rlm_lane_rx.sv",
    "rtl/rlm_elastic_buffer.sv",
    "rtl/rlm_release.sv",
    "rtl/rlm_stream.sv",
    "rtl/rlm_link.sv",
    "rtl/rlm_clock_gate.sv",
    "rtl/rlm_sram_capture.sv",
    "rtl/rlm_sram_acc.sv",
    "rtl/rlm_round_sat.sv",
    "rtl/rlm_lag_lane.sv",
    "rtl/rlm_correlator.sv",
    "rtl/rlm_capture.sv",
    "rtl/rlm_power.sv",
    "rtl/rlm_peak.sv",
    "rtl/rlm_compute.sv",
    "rtl/rlm_ahb_slave.sv",
    "rtl/rlm_bridge.sv",
    "rtl/rlm_regs.sv",
    "rtl/shanxi_rlm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk0",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "lane_clk1",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "lane_clk2",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "lane_clk3",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shanxi_rlm_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeregfile_128x64.sv",
      "model/rlm_model_pkg.sv",
      "tb/shanxi_rlm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=latency +seed=2",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=link_errors",
      "+test=link_errors +seed=2",
      "+test=short",
      "+test=registers",
      "+test=registers +seed=2",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rlm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/shanxi_rlm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fixed-point with fixed_pkg",
      "IEEE fixed_generic_pkg reference"
    ]
  }
}
