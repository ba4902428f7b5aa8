{
  "top": "seg_quad",
  "files": [
    "build/seg_channel_c0/source/rtl/seg_sync.sv",
    "build/seg_channel_c0/source/rtl/seg_sync_clear.sv",
    "build/seg_channel_c0/source/rtl/seg_sync_fall.sv",
    "build/seg_channel_c0/source/rtl/seg_reset_sync.sv",
    "build/seg_channel_c0/source/rtl/seg_clock_gate.sv",
    "build/seg_channel_c0/source/rtl/seg_sram_table.sv",
    "build/seg_channel_c0/source/rtl/seg_sram_pattern.sv",
    "build/seg_channel_c0/source/rtl/seg_ahb_slave.sv",
    "build/seg_channel_c0/source/rtl/seg_regbank.sv",
    "build/seg_channel_c0/source/rtl/seg_sequencer.sv",
    "build/seg_channel_c0/source/rtl/seg_victim.sv",
    "build/seg_channel_c0/source/rtl/seg_aggressor.sv",
    "build/seg_channel_c0/source/rtl/seg_jitter.sv",
    "build/seg_channel_c0/source/rtl/seg_xtalk_tables.sv",
    "build/seg_channel_c0/source/rtl/seg_xtalk_sum.sv",
    "build/seg_channel_c0/source/rtl/seg_lane.sv",
    "build/seg_channel_c0/source/rtl/seg_lane_group.sv",
    "build/seg_channel_c0/source/rtl/seg_channel.sv",
    "rtl/quad/seg_quad_lockup.sv",
    "rtl/quad/seg_quad_ahb.sv",
    "rtl/quad/seg_quad.sv"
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
    "top": "seg_quad_tb",
    "files": [
      "tb/seg_quad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=frames",
      "+test=host",
      "+test=sample_reset",
      "+test=smp_clock_stopped",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/seg_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "seg_channel",
    "seg_dac_retime"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quad/quad.mk",
    "sdc": [
      "constraints/seg_quad.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 11
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
