{
  "top": "tabby_pwu",
  "files": [
    "build/fix/rtl/pwu_clock_gate.sv",
    "build/fix/rtl/pwu_reset_pipe.sv",
    "build/fix/rtl/pwu_sram_2p512x32.sv",
    "build/fix/rtl/pwu_sram_2p256x32.sv",
    "build/fix/rtl/pwu_sram_1p512x64.sv",
    "build/fix/rtl/pwu_multiplier.sv",
    "build/fix/rtl/pwu_rsqrt_table.sv",
    "build/fix/rtl/pwu_rsqrt.sv",
    "build/fix/rtl/pwu_sin2_table.sv",
    "build/fix/rtl/pwu_lane.sv",
    "build/fix/rtl/pwu_parker.sv",
    "build/fix/rtl/pwu_ring.sv",
    "build/fix/rtl/pwu_resampler.sv",
    "build/fix/rtl/pwu_packet.sv",
    "build/fix/rtl/pwu_outbuf.sv",
    "build/fix/rtl/tabby_pwu.sv"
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
      "build/fix/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +cases=build/fix/tests/cases",
      "+test=stalls +seed=2 +cases=build/fix/tests/cases",
      "+test=tilt +cases=build/fix/tests/cases",
      "+test=short +seed=1 +cases=build/fix/tests/cases",
      "+test=short +seed=2 +cases=build/fix/tests/cases",
      "+test=small+extra_rows+extra_rows_cleared +cases=build/fix/tests/cases",
      "+test=unity +cases=build/fix/tests/cases",
      "+test=packets +seed=1 +cases=build/fix/tests/cases",
      "+test=reset +seed=1 +cases=build/fix/tests/cases",
      "+test=reset +seed=2 +cases=build/fix/tests/cases",
      "+test=random_1+random_2+discard_clear+discard_quiet +seed=1 +cases=build/fix/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/model/pwu_model.py",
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
