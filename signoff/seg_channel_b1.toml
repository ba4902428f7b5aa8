include = ["signoff/seg_channel.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel.power.toml"]
# the patched copy of the RTL and bench that make writes into the build folder
design = "$build/source/design.json"
patience = 4

# revision B1, the metal-only ECO on B0's recovered database; other folders are judged with -D build=FOLDER -D b0=FOLDER
[vars]
build = "build/seg_channel_b1"
b0 = "build/seg_channel_b0"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# the fabric-side synchronizer takes the sample domain's synchronized reset instead of the port
[[crossing]]
scheme = "reset"
from = ["u_smp_reset.rst_out_n_reg"]
modes = ["func"]
reason = "rst_n of the sample domain asserts with smp_rst_n through its synchronizer's clear and releases on clk_smp; the fabric-side synchronizer asserts with it and releases it two clk_fab edges later"

[frozen]
start = "$b0/7_recovered.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only fix on spare cells: every cell and filler stays as placed and only the touched nets are routed again, on M2 to M6, so every shape from V6 up stays as taped out, and the rails and straps on M1 to M6 are compared shape by shape by the project's own check, since those layers also carry the rerouted signals"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.req_seen_low_reg"]
reason = "idle of the four-phase handshake (req seen low since the last access or reset), from clk_smp into clk_fab, where two spare flops synchronize it before raise reads it, the first on the falling edge"

# the fix connects spares that B0 already leaks through, so leakage must not rise over B0's recovered
# 0.807 mW at TT with the workload's activity (run 17)
[[goal]]
figure = "leakage_power_mw"
max = 0.808
