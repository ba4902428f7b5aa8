include = ["signoff/seg_channel.limits.toml", "signoff/seg_channel.common.toml", "signoff/seg_channel.power.toml"]
# the patched copy of the RTL and bench that make writes into the build folder
design = "$build/source/design.json"
patience = 4

# revision C0, B1's RTL with its own patches, placed and routed anew on B0's outline and pins with
# spare cells; other folders are judged with -D build=FOLDER -D b0=FOLDER
[vars]
build = "build/seg_channel_c0"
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

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.req_seen_low_reg"]
reason = "idle of the four-phase handshake (req seen low since the last access or reset), from clk_smp into clk_fab through seg_sync_fall, whose first flop takes the falling edge"

# the fabric reset empties the request synchronizer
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

# an all-layer revision: only the footprint that the four-channel top reads stays
[frozen]
start = "$b0/7_recovered.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "C0 is placed and routed anew on the outline, ports and pins of B0, which B1 keeps, so that a top built on B1's abstract takes C0's in its place"
