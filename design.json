{
  "top": "iqc_top",
  "files": [
    "rtl/iqc_sync.v",
    "rtl/iqc_reset_sync.v",
    "rtl/iqc_clock_gate.v",
    "rtl/iqc_clock_mux.v",
    "rtl/iqc_test_clock_mux.v",
    "rtl/iqc_clock_monitor.v",
    "rtl/iqc_clocks.v",
    "rtl/iqc_sram_capture.v",
    "rtl/iqc_sram_results.v",
    "rtl/iqc_sram_tones.v",
    "rtl/iqc_sram_normal.v",
    "rtl/iqc_sram_coef.v",
    "rtl/iqc_cordic.v",
    "rtl/iqc_tone_gen.v",
    "rtl/iqc_capture.v",
    "rtl/iqc_correlator.v",
    "rtl/iqc_divider.v",
    "rtl/iqc_solver.v",
    "rtl/iqc_cordic_serial.v",
    "rtl/iqc_fit.v",
    "rtl/iqc_coef_store.v",
    "rtl/iqc_ahb.v",
    "rtl/iqc_sequencer.v",
    "rtl/iqc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_b",
      "period_ns": 1.3563,
      "target_ns": 1.3563
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_tb_pkg.sv",
      "tb/iqc_ahb_master.sv",
      "tb/iqc_ahb_checker.sv",
      "tb/iqc_loopback.sv",
      "tb/iqc_tone_monitor.sv",
      "tb/iqc_coef_reader.sv",
      "tb/iqc_port_checker.sv",
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=third +seed=2",
      "+test=deferred +seed=3",
      "+test=modeswitch +seed=4",
      "+test=resets +seed=5",
      "+test=handshake_resets +seed=6",
      "+test=coef_update +seed=7",
      "+test=status +seed=8",
      "+test=tones64 +seed=9",
      "+test=samefreq_band100 +seed=10",
      "+test=heldclock +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqc_model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_A.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
