include = ["signoff/seg_channel_compact.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel_compact.power.toml"]
design = "design.json"
patience = 4

# the compact build, or another folder given with -D build=FOLDER
[vars]
build = "build/seg_channel_compact"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
