{
  "top": "tabby_pwu",
  "files": [
    "build/wide/rtl/pwu_clock_gate.sv",
    "build/wide/rtl/pwu_reset_pipe.sv",
    "build/wide/rtl/pwu_sram_2p1024x32.sv",
    "build/wide/rtl/pwu_sram_2p512x32.sv",
    "build/wide/rtl/pwu_sram_1p1024x32.sv",
    "build/wide/rtl/pwu_multiplier.sv",
    "build/wide/rtl/pwu_rsqrt_table.sv",
    "build/wide/rtl/pwu_rsqrt.sv",
    "build/wide/rtl/pwu_sin2_table.sv",
    "build/wide/rtl/pwu_lane.sv",
    "build/wide/rtl/pwu_parker.sv",
    "build/wide/rtl/pwu_ring.sv",
    "build/wide/rtl/pwu_resampler.sv",
    "build/wide/rtl/pwu_packet.sv",
    "build/wide/rtl/pwu_outbuf.sv",
    "build/wide/rtl/tabby_pwu.sv"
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
    "top": "tabby_pwu_wide_tb",
    "files": [
      "tb/tabby_pwu_wide_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wide/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=wide_workload +cases=build/wide/tests/cases",
      "+test=workload +cases=build/wide/tests/cases",
      "+test=stalls+wide_stalls +seed=1 +cases=build/wide/tests/cases",
      "+test=stalls+wide_stalls +seed=2 +cases=build/wide/tests/cases",
      "+test=tilt+wide_tilt +cases=build/wide/tests/cases",
      "+test=short+wide_short +seed=1 +cases=build/wide/tests/cases",
      "+test=short+wide_short +seed=2 +cases=build/wide/tests/cases",
      "+test=small+extra_rows+extra_rows_cleared+unity+wide_extra_rows +cases=build/wide/tests/cases",
      "+test=packets+wide_geometry+wide_groups_128+wide_groups_129+wide_groups_256 +seed=1 +cases=build/wide/tests/cases",
      "+test=reset+wide_reset +seed=1 +cases=build/wide/tests/cases",
      "+test=reset+wide_reset +seed=2 +cases=build/wide/tests/cases",
      "+test=random_1+random_2+discard_clear+discard_quiet+wide_random_1 +seed=1 +cases=build/wide/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/wide/model/pwu_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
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
