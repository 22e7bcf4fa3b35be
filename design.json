{
  "top": "pss_top",
  "files": [
    "rtl/pss_pkg.sv",
    "rtl/pss_replica_pkg.sv",
    "rtl/pss_sync.sv",
    "rtl/pss_clock_gate.sv",
    "rtl/pss_sram_128x64.sv",
    "rtl/pss_delay_line.sv",
    "rtl/pss_correlator.sv",
    "rtl/pss_lane_ctrl.sv",
    "rtl/pss_rotcomb.sv",
    "rtl/pss_magnitude.sv",
    "rtl/pss_result.sv",
    "rtl/pss_lane_regs.sv",
    "rtl/pss_lane.sv",
    "rtl/pss_rstgen.sv",
    "rtl/pss_ingress.sv",
    "rtl/pss_fanout.sv",
    "rtl/pss_collect.sv",
    "rtl/pss_peaklist.sv",
    "rtl/pss_egress.sv",
    "rtl/pss_ring_spine.sv",
    "rtl/pss_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "pss_top_tb",
    "files": [
      "model/pss_model_pkg.sv",
      "tb/pss_tb_pkg.sv",
      "tb/pss_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=short",
      "+test=saturate",
      "+test=ties",
      "+test=resets",
      "+test=ring",
      "+test=midsearch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pss_model_pkg.sv",
  "macros": [
    "pss_lane",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pss_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_offset",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
