include = "signoff/seg_channel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/seg_channel/1_synth.v"
odb = "build/seg_channel/6_final.odb"
gds = "build/seg_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/seg_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_channel.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is held low in functional mode"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func"]
reason = "asynchronous sample reset, into its reset synchronizers in both clock domains"
