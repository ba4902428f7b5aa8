include = ["signoff/seg_quad.limits.toml", "signoff/seg_quad.power.toml"]
design = "designs/seg_quad.json"
patience = 4

# the top's build folder and the revision-C0 build whose views it reads
[vars]
build = "build/seg_quad"
block = "build/seg_channel_c0"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/seg_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_quad.shift.sdc"]

[[macro]]
name = "seg_channel"
lef = "views/seg_channel_c0/seg_channel.lef"
gds = "$block/views/seg_channel.gds"
lib = { slow = "views/seg_channel_c0/seg_channel_ss.lib", typical = "views/seg_channel_c0/seg_channel_tt.lib", fast = "views/seg_channel_c0/seg_channel_ff.lib" }

# the committed views of the block equal those of its build
[[rebuilt]]
committed = "views/seg_channel_c0/seg_channel.lef"
built = "$block/views/seg_channel.lef"

[[rebuilt]]
committed = "views/seg_channel_c0/seg_channel_*.lib"
built = "$block/views/seg_channel_*.lib"

[[macro]]
name = "seg_dac_retime"
lef = "$build/dac/seg_dac_retime.lef"
lib = { slow = "$build/dac/seg_dac_retime_ss.lib", typical = "$build/dac/seg_dac_retime_tt.lib", fast = "$build/dac/seg_dac_retime_ff.lib" }
model = ["sim/seg_quad_probe.sv", "sim/seg_dac_retime.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "latch"
names = ["u_lockup_*", "gen_hop*u_lockup.q_latch"]
reason = "lockup latches of the scan chains, one on every hop from a top flop into a channel and from one channel into the next"

# the sample reset only fans out to the four channels, whose own sign-off holds its synchronizers
[[crossing]]
scheme = "other"
from = ["smp_rst_n"]
to = ["u_ch*.smp_rst_n"]
reason = "asynchronous sample reset, into each channel's reset synchronizers in both of its clock domains, which the channel's own sign-off judges"

[[crossing]]
scheme = "other"
from = ["gen_hop*u_lockup.q_latch"]
to = ["u_ch*.scan_in*"]
modes = ["func"]
reason = "scan hop into chain 0, which enters the next channel on its clk_fab registers; scan_en holds their scan muxes on the functional input in func, and in shift one tester clock drives both ports"

[[timing.analog_port]]
name = ["dac_out*"]
reason = "each DAC retiming block's serializer output, an analog pin that goes straight to the chip's port"

# The channel's own modules are held to coverage by its own sign-off, so the top's coverage counts
# the top's logic alone.
[[coverage.exclude]]
module = "seg_sync"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_reset_sync"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_sram_table"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_sram_pattern"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_ahb_slave"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_regbank"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_sequencer"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_victim"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_aggressor"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_jitter"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_xtalk_tables"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_xtalk_sum"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_lane"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_lane_group"
reason = "a module of the hardened channel, covered by its own bench at its own level"

[[coverage.exclude]]
module = "seg_channel"
reason = "a module of the hardened channel, covered by its own bench at its own level"
