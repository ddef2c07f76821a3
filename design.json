{
  "top": "sstb",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/hash_lane.sv",
    "rtl/filter_bank.sv",
    "rtl/filter_engine.sv",
    "rtl/record_intake.sv",
    "rtl/block_assembler.sv",
    "rtl/index_builder.sv",
    "rtl/output_writer.sv",
    "rtl/control_port.sv",
    "rtl/sstb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.676,
      "target_ns": 0.676
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "sstb_tb",
    "files": [
      "tb/sstb_tb_pkg.sv",
      "tb/sstb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullrate +max_errors=20",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=output_limited",
      "+test=closes",
      "+test=top_full",
      "+test=hot_bank",
      "+test=errors",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +seed=2 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sstb_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}