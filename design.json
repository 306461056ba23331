{
  "top": "guillemot_dfu",
  "files": [
    "rtl/dfu_pkg.sv",
    "rtl/dfu_sync.sv",
    "rtl/dfu_reset_sync.sv",
    "rtl/dfu_clock_gate.sv",
    "rtl/dfu_sram_bank.sv",
    "rtl/dfu_phasor.sv",
    "rtl/dfu_reciprocal_rom.sv",
    "rtl/dfu_variance.sv",
    "rtl/dfu_accumulate.sv",
    "rtl/dfu_finalize.sv",
    "rtl/dfu_lane.sv",
    "rtl/dfu_config_table.sv",
    "rtl/dfu_ingress.sv",
    "rtl/dfu_sideband.sv",
    "rtl/dfu_output_fifo.sv",
    "rtl/dfu_egress.sv",
    "rtl/dfu_mbist.sv",
    "rtl/dfu_tap.sv",
    "rtl/guillemot_dfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfu_tb",
    "files": [
      "tb/dfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=subframe_major",
      "+test=pixel_major",
      "+test=backpressure +seed=7",
      "+test=config",
      "+test=vote",
      "+test=status",
      "+test=resets",
      "+test=bist",
      "+test=tap",
      "+test=virus",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beat",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
