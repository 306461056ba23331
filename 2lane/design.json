{
  "top": "guillemot_dfu",
  "files": [
    "build/2lane/src/rtl/dfu_pkg.sv",
    "build/2lane/src/rtl/dfu_sync.sv",
    "build/2lane/src/rtl/dfu_reset_sync.sv",
    "build/2lane/src/rtl/dfu_clock_gate.sv",
    "build/2lane/src/rtl/dfu_sram_bank.sv",
    "build/2lane/src/rtl/dfu_phasor.sv",
    "build/2lane/src/rtl/dfu_reciprocal_rom.sv",
    "build/2lane/src/rtl/dfu_variance.sv",
    "build/2lane/src/rtl/dfu_accumulate.sv",
    "build/2lane/src/rtl/dfu_finalize.sv",
    "build/2lane/src/rtl/dfu_lane.sv",
    "build/2lane/src/rtl/dfu_config_table.sv",
    "build/2lane/src/rtl/dfu_ingress.sv",
    "build/2lane/src/rtl/dfu_sideband.sv",
    "build/2lane/src/rtl/dfu_output_fifo.sv",
    "build/2lane/src/rtl/dfu_egress.sv",
    "build/2lane/src/rtl/dfu_mbist.sv",
    "build/2lane/src/rtl/dfu_tap.sv",
    "build/2lane/src/rtl/guillemot_dfu.sv"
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
      "build/2lane/src/tb/dfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1g25m/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=subframe_major +period_ns=0.889",
      "+test=pixel_major +period_ns=0.889",
      "+test=backpressure +seed=7 +period_ns=0.889",
      "+test=config +period_ns=0.889",
      "+test=vote +period_ns=0.889",
      "+test=status +beat_spacing=2 +period_ns=0.889",
      "+test=resets +period_ns=0.889",
      "+test=bist +period_ns=0.889",
      "+test=tap +period_ns=0.889",
      "+test=virus +period_ns=0.889",
      "+test=capture +period_ns=0.889",
      "+test=carry +period_ns=0.889"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/2lane/src/model/dfu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/2lane/config.mk",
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
