{
  "top": "marshfield_dfe",
  "files": [
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_gate_status.sv",
    "rtl/dfe_clock_or.sv",
    "rtl/dfe_duty_trim.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_test_clock_mux.sv",
    "rtl/dfe_sram_256x64.sv",
    "rtl/dfe_regfile_64x64.sv",
    "rtl/dfe_clock_mux.sv",
    "rtl/dfe_ingress_fifo.sv",
    "rtl/dfe_multiplier.sv",
    "rtl/dfe_phase_accumulator.sv",
    "rtl/dfe_halfband.sv",
    "rtl/dfe_farrow.sv",
    "rtl/dfe_framer.sv",
    "rtl/dfe_aligner.sv",
    "rtl/dfe_egress.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_sequencer.sv",
    "rtl/dfe_cfg_port.sv",
    "rtl/dfe_registers.sv",
    "rtl/marshfield_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll_a",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_pll_b",
      "period_ns": 1.356,
      "target_ns": 1.356
    },
    {
      "port": "clk_dfr",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dfr_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marshfield_dfe_tb",
    "files": [
      "model/dfe_model_pkg.sv",
      "tb/dfe_scoreboard_pkg.sv",
      "tb/marshfield_dfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=2",
      "+test=mode_switch +seed=4",
      "+test=decimation_switch +seed=13",
      "+test=numerology +seed=5",
      "+test=timing_advance +seed=6",
      "+test=ready +seed=7",
      "+test=resets_alone +seed=8",
      "+test=resets_together +seed=9",
      "+test=registers +seed=10",
      "+test=powerup +seed=11",
      "+test=corner_cases +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_w_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Orlov and Tsilker, Computer Organization, chapter 7"
    ]
  }
}
