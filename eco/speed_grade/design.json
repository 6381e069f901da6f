{
  "top": "srs_toa",
  "files": [
    "build/sram_gating/src/rtl/srs_toa_pkg.sv",
    "build/sram_gating/src/rtl/reset_sync.sv",
    "build/sram_gating/src/rtl/clock_gate.sv",
    "build/sram_gating/src/rtl/sram_clock_gate.sv",
    "build/sram_gating/src/rtl/sram_256x64.sv",
    "build/sram_gating/src/rtl/phasor12_rom.sv",
    "build/sram_gating/src/rtl/phasor8_rom.sv",
    "build/sram_gating/src/rtl/zc_gen.sv",
    "build/sram_gating/src/rtl/ingest.sv",
    "build/sram_gating/src/rtl/buffer.sv",
    "build/sram_gating/src/rtl/lane.sv",
    "build/sram_gating/src/rtl/cancel.sv",
    "build/sram_gating/src/rtl/detect.sv",
    "build/sram_gating/src/rtl/sequencer.sv",
    "build/sram_gating/src/rtl/result.sv",
    "build/sram_gating/src/rtl/axil_regs.sv",
    "build/sram_gating/src/rtl/srs_toa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.908,
      "target_ns": 0.908
    },
    {
      "port": "aclk",
      "period_ns": 1.816,
      "target_ns": 1.816
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srs_toa_tb",
    "files": [
      "build/sram_gating/src/tb/srs_toa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=stall +seed=3",
      "+test=stall_directed",
      "+test=reset_core +seed=1",
      "+test=reset_axi +seed=1",
      "+test=reset_both +seed=1",
      "+test=commit",
      "+test=limits",
      "+test=tags",
      "+test=axi +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srs_toa_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/srs_toa_speed_grade_func.sdc"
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
