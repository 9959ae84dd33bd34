{
  "top": "oxlip_ime",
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
    "rtl/ime_channel.sv",
    "rtl/sync_bit.sv",
    "rtl/skid_buffer.sv",
    "rtl/order_fifo.sv",
    "rtl/fabric_split.sv",
    "rtl/read_merge.sv",
    "rtl/ring_stop.sv",
    "rtl/ring_bridge.sv",
    "rtl/reg_ring.sv",
    "rtl/oxlip_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oxlip_ime_tb",
    "files": [
      "tb/prince_ref_pkg.sv",
      "tb/ime_ref_pkg.sv",
      "tb/ime_fabric_master.sv",
      "tb/ime_channel_model.sv",
      "tb/ime_ring_master.sv",
      "tb/oxlip_ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=stream",
      "+test=latency",
      "+test=collide",
      "+test=keys",
      "+test=stalls",
      "+test=merge",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/line_cipher.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "ime_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oxlip_ime.mk",
    "sdc": [
      "constraints/oxlip_ime_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
