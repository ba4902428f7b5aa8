include = ["signoff/seg_channel.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel.power.toml"]
design = "$build/source/design.json"
patience = 4

# revision C0 after leakage recovery, the database for tape-out and hand-off; a build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/seg_channel_c0"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_recovered.odb"
gds = "$build/7_recovered.gds"

[[crossing]]
scheme = "reset"
from = ["u_smp_reset.rst_out_n_reg"]
modes = ["func"]
reason = "rst_n of the sample domain asserts with smp_rst_n through its synchronizer's clear and releases on clk_smp; the fabric-side synchronizer asserts with it and releases it two clk_fab edges later"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.req_seen_low_reg"]
reason = "idle of the four-phase handshake (req seen low since the last access or reset), from clk_smp into clk_fab through seg_sync_fall, whose first flop takes the falling edge"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.settle[0]_reg"]
modes = ["func"]
reason = "settle[0] is low from the first clk_fab edge of a fabric reset to its release and clears both flops of the request synchronizer; req is low from that first edge until four edges after the release, so the release meets a low input at both flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_reg"]
gated_by = ["u_ahb_slave.settle[0]_reg"]
reason = "the request synchronizer's flops are cleared by settle[0] of the fabric domain, a flop output and so free of glitches"

[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "leakage recovery only swaps standard cells for another Vt flavour of the same footprint on the routed database, so ports, pins, outline, placement, the clock tree, the logic and every wire and via stay as routed"

# C0's routed database gives 0.925 mW of leakage at TT with the workload's activity (run 26), so a
# bound just under it fails a recovery that saves nothing
[[goal]]
figure = "leakage_power_mw"
max = 0.920
