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
