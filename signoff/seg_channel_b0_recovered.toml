include = ["signoff/seg_channel.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel.power.toml"]
design = "design.json"
patience = 4

# revision B0 after leakage recovery, the database for tape-out and hand-off; a build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/seg_channel_b0"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_recovered.odb"
gds = "$build/7_recovered.gds"

[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "leakage recovery only swaps standard cells for another Vt flavour of the same footprint on the routed database, so ports, pins, outline, placement, the clock tree, the logic and every wire and via stay as routed"

# B0's routed database gives 0.924 mW of leakage at TT with the workload's activity (run 17),
# so a bound just under it fails a recovery that saves nothing
[[goal]]
figure = "leakage_power_mw"
max = 0.920
