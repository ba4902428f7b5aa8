include = ["signoff/seg_channel.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel.power.toml"]
design = "design.json"
patience = 4

# revision B0, release 1.0's netlist and outline with spare cells; a build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/seg_channel_b0"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
