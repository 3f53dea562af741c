{
  "top": "tabby_pwu",
  "files": [
    "build/lp/rtl/pwu_clock_gate.sv",
    "build/lp/rtl/pwu_reset_pipe.sv",
    "build/lp/rtl/pwu_sram_2p512x32.sv",
    "build/lp/rtl/pwu_sram_2p256x32.sv",
    "build/lp/rtl/pwu_sram_1p512x64.sv",
    "build/lp/rtl/pwu_multiplier.sv",
    "build/lp/rtl/pwu_rsqrt_table.sv",
    "build/lp/rtl/pwu_rsqrt.sv",
    "build/lp/rtl/pwu_sin2_table.sv",
    "build/lp/rtl/pwu_lane.sv",
    "build/lp/rtl/pwu_parker.sv",
    "build/lp/rtl/pwu_ring.sv",
    "build/lp/rtl/pwu_resampler.sv",
    "build/lp/rtl/pwu_packet.sv",
    "build/lp/rtl/pwu_outbuf.sv",
    "build/lp/rtl/tabby_pwu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tabby_pwu_tb",
    "files": [
      "tb/tabby_pwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=tilt",
      "+test=short +seed=1",
      "+test=short +seed=2",
      "+test=small",
      "+test=unity",
      "+test=packets +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random_1+random_2 +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pwu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tabby_pwu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The IP-core Design of Controller and F/F' Transformer in High-speed and Low-cost SM4 Chip"
    ]
  }
}
