include = ["signoff/seg_quad.limits.toml"]
design = "designs/seg_quad.json"
patience = 4

# the top's build folder and the revision-B1 build whose views it reads
[vars]
build = "build/seg_quad"
block = "build/seg_channel_b1"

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
lef = "$block/views/seg_channel.lef"
gds = "$block/views/seg_channel.gds"
lib = { slow = "$block/views/seg_channel_ss.lib", typical = "$block/views/seg_channel_tt.lib", fast = "$block/views/seg_channel_ff.lib" }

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

[[timing.analog_port]]
name = ["dac_out*"]
reason = "each DAC retiming block's serializer output, an analog pin that goes straight to the chip's port"
