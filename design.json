{
  "top": "sova_top",
  "files": [
    "rtl/lib/sova_clkgate.v",
    "rtl/lib/sova_ram256x128.v",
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
    "rtl/chan/sova_xing_rx.v",
    "rtl/top/sova_blkctl.v",
    "rtl/top/sova_ecc.v",
    "rtl/top/sova_ecc_build.v",
    "rtl/top/sova_ecc_colsyn.v",
    "rtl/top/sova_ecc_eval.v",
    "rtl/top/sova_ecc_rows.v",
    "rtl/top/sova_gf_inv.v",
    "rtl/top/sova_gf_mul.v",
    "rtl/top/sova_gf_pow.v",
    "rtl/top/sova_ilv_bank.v",
    "rtl/top/sova_out.v",
    "rtl/top/sova_reg_port.v",
    "rtl/top/sova_regfile.v",
    "rtl/top/sova_rst_tree.v",
    "rtl/top/sova_rx.v",
    "rtl/top/sova_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "rx_clk0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sova_tb",
    "files": [
      "tb/sova_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=long +workload +blocks=10",
      "+case=noisy +resets +blocks=12 +ready_pct=20",
      "+case=long +stalls +blocks=24 +rx_step_khz=100",
      "+case=one_block +ready_pct=50 +tracks_off=00100020",
      "+case=clean +silent=3 +disabled=0 +blocks=6 +exact_bits",
      "+case=clean +stopped=1 +blocks=7 +exact_bits",
      "+case=decoder +regwrites +ready_pct=30",
      "+case=misaligned +misaligned +newvalues +blocks=7 +rx_step_khz=25 +seed=7",
      "+case=realign +realign +runstop +blocks=14",
      "+case=clean +silent=2 +tracks_off=10000020 +blocks=6 +exact_bits",
      "+case=noisy +lag=1152"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "sova_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sova_top.cfg.tcl",
    "sdc": [
      "constraints/sova_top.func.sdc"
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
