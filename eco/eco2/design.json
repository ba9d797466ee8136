{
  "top": "bowfin_sfa",
  "files": [
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/clock_buffer.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/reset_stage.sv",
    "build/eco2/src/rtl/sram_2p_128x64.sv",
    "build/eco2/src/rtl/descriptor_queue.sv",
    "build/eco2/src/rtl/beam_input.sv",
    "build/eco2/src/rtl/frame_queue.sv",
    "build/eco2/src/rtl/sf_scheduler.sv",
    "build/eco2/src/rtl/gold_scrambler.sv",
    "build/eco2/src/rtl/beam_insert.sv",
    "build/eco2/src/rtl/lane_out.sv",
    "build/eco2/src/rtl/ahb_regs.sv",
    "build/eco2/src/rtl/bowfin_sfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bowfin_sfa_tb",
    "files": [
      "build/eco2/src/tb/bowfin_sfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=integrity",
      "+test=anchors",
      "+test=registers",
      "+test=core_reset",
      "+test=hreset",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=restart +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/bowfin_model.py",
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
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
