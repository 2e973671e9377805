{
  "top": "iqc",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_coefficients.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_regfile.sv",
    "rtl/iqc_reset.sv",
    "rtl/iqc_input.sv",
    "rtl/iqc_polyphase.sv",
    "rtl/iqc_fft_round.sv",
    "rtl/iqc_fft_layer.sv",
    "rtl/iqc_fft_twiddle.sv",
    "rtl/iqc_fft.sv",
    "rtl/iqc_pairing.sv",
    "rtl/iqc_combiner.sv",
    "rtl/iqc_adapt.sv",
    "rtl/iqc_weights.sv",
    "rtl/iqc_ahb.sv",
    "rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
      "macros/fakeregfile_32x46.sv",
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=adapt",
      "+test=tones",
      "+test=host",
      "+test=freeze",
      "+test=control",
      "+test=resets",
      "+test=powerup",
      "+test=ahb",
      "+test=withdraw +clk_ns=1.8",
      "+test=host +clk_ns=1.8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fast/config.mk",
    "sdc": [
      "constraints/iqc_fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
