{
  "top": "seg_channel",
  "files": [
    "rtl/seg_sync.sv",
    "rtl/seg_reset_sync.sv",
    "rtl/seg_clock_gate.sv",
    "rtl/seg_sram_table.sv",
    "rtl/seg_sram_pattern.sv",
    "rtl/seg_ahb_slave.sv",
    "rtl/seg_regbank.sv",
    "rtl/seg_sequencer.sv",
    "rtl/seg_victim.sv",
    "rtl/seg_aggressor.sv",
    "rtl/seg_jitter.sv",
    "rtl/seg_xtalk_tables.sv",
    "rtl/seg_xtalk_sum.sv",
    "rtl/seg_lane.sv",
    "rtl/seg_lane_group.sv",
    "rtl/seg_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "seg_channel_tb",
    "files": [
      "tb/seg_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sources",
      "+test=pattern",
      "+test=switch",
      "+test=delay",
      "+test=errors",
      "+test=sram",
      "+test=scan",
      "+test=sample_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/seg_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/seg_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
