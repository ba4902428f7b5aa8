include = ["signoff/seg_channel_compact.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel_compact.power.toml"]
design = "design.json"
patience = 4

# the compact build with both databases, or another folder given with -D build=FOLDER
[vars]
build = "build/seg_channel_compact"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_recovered.odb"
gds = "$build/7_recovered.gds"

[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "leakage recovery only swaps standard cells for another Vt flavour of the same footprint on the routed database, so ports, pins, outline, placement, the clock tree, the logic and every wire and via stay as routed"

# the derivative's routed database gives 0.923 mW of leakage at TT with the workload's activity
# (run 15), so a bound just under it fails a recovery that saves nothing
[[goal]]
figure = "leakage_power_mw"
max = 0.920
