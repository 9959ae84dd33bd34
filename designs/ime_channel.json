{
  "top": "ime_channel",
  "files": [
    "rtl/prince_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/prince_core.sv",
    "rtl/ime_key_slots.sv",
    "rtl/ime_intake.sv",
    "rtl/ime_line_store.sv",
    "rtl/ime_write_path.sv",
    "rtl/ime_read_path.sv",
    "rtl/ime_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ime_channel_tb",
    "files": [
      "tb/prince_ref_pkg.sv",
      "tb/ime_channel_ref_pkg.sv",
      "tb/ime_channel_ctrl.sv",
      "tb/ime_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=yield",
      "+test=collide",
      "+test=keys",
      "+test=counters",
      "+test=stalls",
      "+test=slots",
      "+test=flush",
      "+test=core_reset",
      "+test=min_reset +verilator+rand+reset+2",
      "+test=stray"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/line_cipher.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ime_channel.mk",
    "sdc": [
      "constraints/ime_channel_func.sdc"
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
