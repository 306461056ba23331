{
  "top": "guillemot_dfu",
  "files": [
    "build/1g25m/src/rtl/dfu_pkg.sv",
    "build/1g25m/src/rtl/dfu_sync.sv",
    "build/1g25m/src/rtl/dfu_reset_sync.sv",
    "build/1g25m/src/rtl/dfu_clock_gate.sv",
    "build/1g25m/src/rtl/dfu_sram_bank.sv",
    "build/1g25m/src/rtl/dfu_phasor.sv",
    "build/1g25m/src/rtl/dfu_reciprocal_rom.sv",
    "build/1g25m/src/rtl/dfu_variance.sv",
    "build/1g25m/src/rtl/dfu_accumulate.sv",
    "build/1g25m/src/rtl/dfu_finalize.sv",
    "build/1g25m/src/rtl/dfu_lane.sv",
    "build/1g25m/src/rtl/dfu_config_table.sv",
    "build/1g25m/src/rtl/dfu_ingress.sv",
    "build/1g25m/src/rtl/dfu_sideband.sv",
    "build/1g25m/src/rtl/dfu_output_fifo.sv",
    "build/1g25m/src/rtl/dfu_egress.sv",
    "build/1g25m/src/rtl/dfu_mbist.sv",
    "build/1g25m/src/rtl/dfu_tap.sv",
    "build/1g25m/src/rtl/guillemot_dfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/1g25m/src/tb/dfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1g25m/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=subframe_major +period_ns=0.8",
      "+test=pixel_major +period_ns=0.8",
      "+test=backpressure +seed=7 +period_ns=0.8",
      "+test=config +period_ns=0.8",
      "+test=vote +period_ns=0.8",
      "+test=status +period_ns=0.8",
      "+test=resets +period_ns=0.8",
      "+test=bist +period_ns=0.8",
      "+test=tap +period_ns=0.8",
      "+test=virus +period_ns=0.8",
      "+test=capture +period_ns=0.8",
      "+test=carry +period_ns=0.8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/1g25m/src/model/dfu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1g25/config.mk",
    "sdc": [
      "constraints/1g25/func.sdc"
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
