{
  "top": "sova_chan",
  "files": [
    "rtl/lib/sova_clkgate.v",
    "rtl/lib/sova_rf128x64.v",
    "rtl/lib/sova_rf64x64.v",
    "rtl/lib/sova_rst_sync.v",
    "rtl/lib/sova_sync2.v",
    "rtl/chan/sova_acsu.v",
    "rtl/chan/sova_best.v",
    "rtl/chan/sova_bmu.v",
    "rtl/chan/sova_chan.v",
    "rtl/chan/sova_ctx.v",
    "rtl/chan/sova_engine.v",
    "rtl/chan/sova_lostgen.v",
    "rtl/chan/sova_outarb.v",
    "rtl/chan/sova_rlu.v",
    "rtl/chan/sova_sched.v",
    "rtl/chan/sova_smu.v",
    "rtl/chan/sova_sou.v",
    "rtl/chan/sova_xing.v",
    "rtl/chan/sova_xing_core.v",
    "rtl/chan/sova_xing_rst.v",
    "rtl/chan/sova_xing_rx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "rx_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chan_tb",
    "files": [
      "tb/chan_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+case=long +workload",
      "+case=noisy +noise +settings +part=1 +ready_pct=30 +seed=3",
      "+case=settings +part=2 +ready_pct=86 +seed=5",
      "+case=misaligned +part=3",
      "+case=long +drops +part=1 +ready_pct=70 +seed=6",
      "+case=clean +part=1 +rx_reset=1836",
      "+case=clean +part=3 +rx_hold=1836",
      "+case=clean +part=2 +stop=1414 +ready_pct=20",
      "+case=capability +part=3 +core_reset=1100",
      "+case=clean +realign +part=1",
      "+case=clean +rx_pause=700",
      "+case=noisy +noise +part=1 +target=1f7df7df +metric_shift=0 +rel_shift=3 +amplitude=4 +ready_pct=86 +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/detect.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sova_chan.cfg.tcl",
    "sdc": [
      "constraints/sova_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detect_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Convolutional Encoder and Viterbi Decoder ASIC for Continuous and Burst Mode Communications",
      "Performance Analysis and High-Speed Design of PSS-type Viterbi Algorithm"
    ]
  }
}
