# The chip feeds the block from its bumps over the M9 straps. Each rail is taken to have a bump
# every 50 um in both directions, with the two rails staggered by 25 um, and each 16 um bump pad
# to feed the M9 straps of its rail that run under it (the nearest one where none does), at five
# points 4 um apart on each. Bumps over the notch feed the DAC block there and are left out.
[power]
sources.VDD = [
    ["M9", 17.08, 17], ["M9", 17.08, 21], ["M9", 17.08, 25], ["M9", 17.08, 29], ["M9", 17.08, 33], ["M9", 27.88, 17], ["M9", 27.88, 21], ["M9", 27.88, 25], ["M9", 27.88, 29], ["M9", 27.88, 33],
    ["M9", 17.08, 67], ["M9", 17.08, 71], ["M9", 17.08, 75], ["M9", 17.08, 79], ["M9", 17.08, 83], ["M9", 27.88, 67], ["M9", 27.88, 71], ["M9", 27.88, 75], ["M9", 27.88, 79], ["M9", 27.88, 83],
    ["M9", 17.08, 117], ["M9", 17.08, 121], ["M9", 17.08, 125], ["M9", 17.08, 129], ["M9", 17.08, 133], ["M9", 27.88, 117], ["M9", 27.88, 121], ["M9", 27.88, 125], ["M9", 27.88, 129], ["M9", 27.88, 133],
    ["M9", 17.08, 167], ["M9", 17.08, 171], ["M9", 27.88, 167], ["M9", 27.88, 171],
    ["M9", 71.08, 17], ["M9", 71.08, 21], ["M9", 71.08, 25], ["M9", 71.08, 29], ["M9", 71.08, 33], ["M9", 81.88, 17], ["M9", 81.88, 21], ["M9", 81.88, 25], ["M9", 81.88, 29], ["M9", 81.88, 33],
    ["M9", 71.08, 67], ["M9", 71.08, 71], ["M9", 71.08, 75], ["M9", 71.08, 79], ["M9", 71.08, 83], ["M9", 81.88, 67], ["M9", 81.88, 71], ["M9", 81.88, 75], ["M9", 81.88, 79], ["M9", 81.88, 83],
    ["M9", 71.08, 117], ["M9", 71.08, 121], ["M9", 71.08, 125], ["M9", 71.08, 129], ["M9", 71.08, 133], ["M9", 81.88, 117], ["M9", 81.88, 121], ["M9", 81.88, 125], ["M9", 81.88, 129], ["M9", 81.88, 133],
    ["M9", 71.08, 167], ["M9", 71.08, 171], ["M9", 81.88, 167], ["M9", 81.88, 171],
    ["M9", 125.08, 17], ["M9", 125.08, 21], ["M9", 125.08, 25], ["M9", 125.08, 29], ["M9", 125.08, 33],
    ["M9", 125.08, 67], ["M9", 125.08, 71], ["M9", 125.08, 75], ["M9", 125.08, 79], ["M9", 125.08, 83],
    ["M9", 125.08, 117], ["M9", 125.08, 121], ["M9", 125.08, 125], ["M9", 125.08, 129], ["M9", 125.08, 133],
    ["M9", 125.08, 167], ["M9", 125.08, 171],
    ["M9", 168.28, 17], ["M9", 168.28, 21], ["M9", 168.28, 25], ["M9", 168.28, 29], ["M9", 168.28, 33], ["M9", 179.08, 17], ["M9", 179.08, 21], ["M9", 179.08, 25], ["M9", 179.08, 29], ["M9", 179.08, 33],
    ["M9", 168.28, 67], ["M9", 168.28, 71], ["M9", 168.28, 75], ["M9", 168.28, 79], ["M9", 168.28, 83], ["M9", 179.08, 67], ["M9", 179.08, 71], ["M9", 179.08, 75], ["M9", 179.08, 79], ["M9", 179.08, 83],
]
sources.VSS = [
    ["M9", 46.28, 42], ["M9", 46.28, 46], ["M9", 46.28, 50], ["M9", 46.28, 54], ["M9", 46.28, 58], ["M9", 57.08, 42], ["M9", 57.08, 46], ["M9", 57.08, 50], ["M9", 57.08, 54], ["M9", 57.08, 58],
    ["M9", 46.28, 92], ["M9", 46.28, 96], ["M9", 46.28, 100], ["M9", 46.28, 104], ["M9", 46.28, 108], ["M9", 57.08, 92], ["M9", 57.08, 96], ["M9", 57.08, 100], ["M9", 57.08, 104], ["M9", 57.08, 108],
    ["M9", 46.28, 142], ["M9", 46.28, 146], ["M9", 46.28, 150], ["M9", 46.28, 154], ["M9", 46.28, 158], ["M9", 57.08, 142], ["M9", 57.08, 146], ["M9", 57.08, 150], ["M9", 57.08, 154], ["M9", 57.08, 158],
    ["M9", 100.28, 42], ["M9", 100.28, 46], ["M9", 100.28, 50], ["M9", 100.28, 54], ["M9", 100.28, 58],
    ["M9", 100.28, 92], ["M9", 100.28, 96], ["M9", 100.28, 100], ["M9", 100.28, 104], ["M9", 100.28, 108],
    ["M9", 100.28, 142], ["M9", 100.28, 146], ["M9", 100.28, 150], ["M9", 100.28, 154], ["M9", 100.28, 158],
    ["M9", 143.48, 42], ["M9", 143.48, 46], ["M9", 143.48, 50], ["M9", 143.48, 54], ["M9", 143.48, 58], ["M9", 154.28, 42], ["M9", 154.28, 46], ["M9", 154.28, 50], ["M9", 154.28, 54], ["M9", 154.28, 58],
    ["M9", 197.48, 42], ["M9", 197.48, 46], ["M9", 197.48, 50], ["M9", 197.48, 54], ["M9", 197.48, 58],
]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_reg"]
reason = "request of the four-phase handshake, from clk_fab into clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.ack_reg"]
reason = "acknowledge of the four-phase handshake, from clk_smp into clk_fab"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write_reg", "u_ahb_slave.req_addr[*]_reg", "u_ahb_slave.req_wdata[*]_reg", "u_ahb_slave.req_size_ok_reg"]
reason = "held transfer buses, stable while req is high and copied at the edge that first sees the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.ack_error_reg", "u_regbank.ack_rdata[*]_reg"]
reason = "held response, stable while ack is high and taken at the edge after the synchronized ack"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_fab tree to the clk_smp tree"

[[allow]]
what = "unread_input"
names = ["ahb_htrans"]
reason = "the slave accepts a transfer on ahb_htrans[1] alone, so bit 0, which tells SEQ from NONSEQ and BUSY from IDLE, is not read"
