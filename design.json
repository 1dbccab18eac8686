{
  "top": "ilminster_lrc",
  "files": [
    "rtl/lrc_pkg.sv",
    "rtl/lrc_clock_gate.sv",
    "rtl/lrc_scan_out.sv",
    "rtl/lrc_sram_256x64.sv",
    "rtl/lrc_sram_128x64.sv",
    "rtl/lrc_ingest.sv",
    "rtl/lrc_stripe_buffer.sv",
    "rtl/lrc_gf_multiplier.sv",
    "rtl/lrc_gf_inverter.sv",
    "rtl/lrc_matrix_builder.sv",
    "rtl/lrc_elimination.sv",
    "rtl/lrc_sequencer.sv",
    "rtl/lrc_syndrome_slice.sv",
    "rtl/lrc_syndrome_array.sv",
    "rtl/lrc_reconstruction_slice.sv",
    "rtl/lrc_reconstruction_array.sv",
    "rtl/lrc_drain.sv",
    "rtl/lrc_regs.sv",
    "rtl/ilminster_lrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.588,
      "target_ns": 0.588
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lrc_tb",
    "files": [
      "tb/lrc_tb_pkg.sv",
      "tb/lrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=flags",
      "+test=review",
      "+test=in_flight",
      "+test=config",
      "+test=framing",
      "+test=resets",
      "+test=axil",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lrc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
