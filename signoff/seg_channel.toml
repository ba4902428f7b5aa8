include = ["signoff/seg_channel.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel.power.toml"]
design = "design.json"
patience = 4

# the flow's build folder; a build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/seg_channel"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
