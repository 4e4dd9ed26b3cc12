{
  "top": "osimo_ipf",
  "files": [
    "rtl/ipf_pkg.sv",
    "rtl/ipf_clkgate.sv",
    "rtl/ipf_sync2.sv",
    "rtl/ipf_rst_sync.sv",
    "rtl/ipf_sram_sp.sv",
    "rtl/ipf_sram_2p.sv",
    "rtl/ipf_intake.sv",
    "rtl/ipf_miss_filter.sv",
    "rtl/ipf_logger.sv",
    "rtl/ipf_index.sv",
    "rtl/ipf_history.sv",
    "rtl/ipf_xbar.sv",
    "rtl/ipf_replay.sv",
    "rtl/ipf_lag_est.sv",
    "rtl/ipf_issue_lane.sv",
    "rtl/ipf_dup_filter.sv",
    "rtl/ipf_credit.sv",
    "rtl/ipf_regport.sv",
    "rtl/ipf_regfile.sv",
    "rtl/ipf_mbist.sv",
    "rtl/osimo_ipf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osimo_ipf_tb",
    "files": [
      "tb/ipf_ref_pkg.sv",
      "tb/ipf_receiver.sv",
      "tb/ipf_reg_master.sv",
      "tb/osimo_ipf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=virus",
      "+test=distance",
      "+test=contexts",
      "+test=contention",
      "+test=regport",
      "+test=resets",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ipf_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "WearCore: A Core for Wearable Workloads, Section 4 and Figure 3 (prefetch-distance counter)"
    ]
  }
}