rtl/seg_sync.sv
rtl/seg_reset_sync.sv
rtl/seg_clock_gate.sv
rtl/seg_sram_table.sv
rtl/seg_sram_pattern.sv
rtl/seg_ahb_slave.sv
rtl/seg_regbank.sv
rtl/seg_sequencer.sv
rtl/seg_victim.sv
rtl/seg_aggressor.sv
rtl/seg_jitter.sv
rtl/seg_xtalk_tables.sv
rtl/seg_xtalk_sum.sv
rtl/seg_lane.sv
rtl/seg_lane_group.sv
rtl/seg_channel.sv
