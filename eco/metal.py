import re
import sys

import odb
import openroad

source, target, record, net_list = sys.argv[1:5]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
touched = set()
used = []


def inst(name):
    found = block.findInst(name)
    if found is None:
        sys.exit(f"no instance {name}")
    return found


def net(name):
    found = block.findNet(name)
    if found is None:
        sys.exit(f"no net {name}")
    return found


def pin(instance, name):
    iterm = instance.findITerm(name)
    if iterm is None:
        sys.exit(f"{instance.getName()} has no pin {name}")
    return iterm


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def new_net(name):
    if block.findNet(name) is not None:
        sys.exit(f"net {name} exists already")
    created = odb.dbNet_create(block, name)
    touched.add(name)
    return created


def connect(iterm, target_net):
    # a spare and its tie net are marked do-not-touch, which OpenDB enforces on every edit
    iterm.getInst().setDoNotTouch(False)
    held = [attached for attached in (iterm.getNet(), target_net) if attached is not None and attached.isDoNotTouch()]
    for attached in held:
        attached.setDoNotTouch(False)
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(target_net)
    touched.add(target_net.getName())
    for attached in held:
        attached.setDoNotTouch(True)


def free(candidate):
    # a spare is free while every input is on its cluster's tie net and its output drives nothing
    for iterm in candidate.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        attached = iterm.getNet()
        if iterm.getIoType() == "INPUT" and (attached is None or not re.fullmatch(r"spare_r\d+_c\d+_lo", attached.getName())):
            return False
        if iterm.getIoType() == "OUTPUT" and attached is not None:
            return False
    return True


spares = [candidate for candidate in block.getInsts() if re.fullmatch(r"spare_r\d+_c\d+_\w+_\d+", candidate.getName())]


def spare(cell, near, purpose):
    x, y = near
    choices = [candidate for candidate in spares if candidate.getMaster().getName().startswith(cell + "_")
               and candidate not in (entry[0] for entry in used) and free(candidate)]
    if not choices:
        sys.exit(f"no free spare {cell} left")
    chosen = min(choices, key=lambda candidate: abs(centre(candidate)[0] - x) + abs(centre(candidate)[1] - y))
    used.append((chosen, purpose))
    return chosen


def wire(gate, inputs, output):
    for name, source_net in inputs.items():
        connect(pin(gate, name), source_net)
    connect(pin(gate, output[0]), output[1])


# fix 1: smp_held is registered in clk_fab before it reaches the transfer decisions
held_source = net("u_ahb_slave.smp_held")
held_loads = [iterm for iterm in held_source.getITerms() if iterm.getIoType() == "INPUT"]

# raise keeps smp_held itself, so that no req rises after the assertion; its gate is the load that
# also reads settle[3]
settle = pin(inst("u_ahb_slave.settle\\[3\\]_reg"), "QN").getNet()
raise_loads = [iterm for iterm in held_loads
               if any(other.getNet() == settle for other in iterm.getInst().getITerms() if other.getIoType() == "INPUT")]
if len(raise_loads) != 1:
    sys.exit(f"expected one load of smp_held in raise, found {len(raise_loads)}")
held_loads = [iterm for iterm in held_loads if iterm not in raise_loads]
print("smp_held stays on " + ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in raise_loads)
      + " and moves to held on " + ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in held_loads))
synchronizer = inst("u_ahb_slave.u_smp_reset_fab.rst_out_n_reg")
here = centre(synchronizer)

flop = spare("DFFHQNx1", here, "smp_held_q, sampling smp_held on clk_fab")
leaves = [candidate for candidate in block.getNets() if re.fullmatch(r"clknet_\w*clk_fab\w*", candidate.getName())
          and any(iterm.getInst().getMaster().isSequential() and iterm.getMTerm().getName() == "CLK" for iterm in candidate.getITerms())]
if not leaves:
    sys.exit("no leaf net of the clk_fab tree")


def distance_to(candidate):
    return min(abs(centre(iterm.getInst())[0] - centre(flop)[0]) + abs(centre(iterm.getInst())[1] - centre(flop)[1])
               for iterm in candidate.getITerms() if iterm.getMTerm().getName() == "CLK")


leaf = min(leaves, key=distance_to)
held_q_n = new_net("eco_smp_held_q_n")
held_q = new_net("eco_smp_held_q")
held = new_net("eco_held")
wire(flop, {"D": held_source, "CLK": leaf}, ("QN", held_q_n))
wire(spare("INVx1", centre(flop), "smp_held_q from the flop's QN"), {"A": held_q_n}, ("Y", held_q))
wire(spare("AND2x2", centre(flop), "held = smp_held & smp_held_q"), {"A": held_source, "B": held_q}, ("Y", held))
for iterm in held_loads:
    connect(iterm, held)

# fix 2: the fabric-side synchronizer follows the sample domain's synchronized reset, not the port
sample_reset = inst("u_smp_reset.rst_out_n_reg")
sample_rst = pin(sample_reset, "QN").getNet()
sample_rst_n = new_net("eco_smp_rst_n")
wire(spare("INVx4", centre(sample_reset), "rst_n of the sample domain, from its synchronizer's QN (rst)"),
     {"A": sample_rst}, ("Y", sample_rst_n))
for name in ("u_ahb_slave.u_smp_reset_fab.stage_reg", "u_ahb_slave.u_smp_reset_fab.rst_out_n_reg"):
    connect(pin(inst(name), "RESETN"), sample_rst_n)

# ID version 2: bit 4 clears and bit 5 sets when a completing read executes at word 0
bit4 = inst("u_regbank.ack_rdata\\[4\\]_reg")
bit5 = inst("u_regbank.ack_rdata\\[5\\]_reg")


def root(start):
    # through buffers to the driving net
    current = start
    while True:
        driver = current.getFirstOutput()
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return current
        current = pin(driver.getInst(), "A").getNet()


def hold_pins(flop_inst):
    # the response flops load under one select, the partner of the flop's own QN in its D gate
    gate = pin(flop_inst, "D").getNet().getFirstOutput().getInst()
    own = pin(flop_inst, "QN").getNet()
    pins = {iterm.getMTerm().getName(): iterm for iterm in gate.getITerms() if iterm.getIoType() == "INPUT"}
    pairs = {"A1": "A2", "A2": "A1"}
    for name, iterm in pins.items():
        if iterm.getNet() == own and name in pairs:
            return gate, iterm, pins[pairs[name]]
    sys.exit(f"the D gate of {flop_inst.getName()} ({gate.getMaster().getName()}) has no hold select")


def inputs_of(select):
    driver = select.getFirstOutput().getInst()
    return driver.getMaster().getName().split("_")[0], sorted(iterm.getNet().getName() for iterm in driver.getITerms()
                                                             if iterm.getIoType() == "INPUT")


# bit 4 holds through AOI21 on !complete, bit 5 through OAI21 on complete; both selects come from
# one OA22/OAI22 pair on the same inputs, which shows that the first is exactly !complete
gate4, own4, select4 = hold_pins(bit4)
gate5, own5, select5 = hold_pins(bit5)
kind4, inputs4 = inputs_of(root(select4.getNet()))
kind5, inputs5 = inputs_of(root(select5.getNet()))
names = (gate4.getMaster().getName().split("_")[0], gate5.getMaster().getName().split("_")[0], kind4, kind5)
if names != ("AOI21x1", "OAI21x1", "OA22x2", "OAI22x1") or inputs4 != inputs5:
    sys.exit(f"the response's load selects are not the expected pair: {names} {inputs4} {inputs5}")
not_complete = select4.getNet()
print(f"hold select of ack_rdata[4]: {not_complete.getName()}, from {root(not_complete).getName()}")

# Word 0 and execute are taken from buffered copies of the flops' outputs, away from the read
# multiplexer's paths, which leave 9 to 40 ps at SS on the flops' own nets (run record 18).


def buffered(flop_name, buffer_name):
    source = pin(inst(flop_name), "QN").getNet()
    chosen = [iterm.getInst() for iterm in source.getITerms()
              if iterm.getIoType() == "INPUT" and iterm.getInst().getName() == buffer_name
              and iterm.getInst().getMaster().getName().startswith("BUF")]
    if not chosen:
        sys.exit(f"{buffer_name} does not buffer the QN of {flop_name}")
    return pin(chosen[0], "Y").getNet()


address_n = {2: buffered("u_regbank.cmd_addr\\[2\\]_reg", "place5659"),
             3: buffered("u_regbank.cmd_addr\\[3\\]_reg", "place5658"),
             4: buffered("u_regbank.cmd_addr\\[4\\]_reg", "place5657"),
             5: buffered("u_regbank.cmd_addr\\[5\\]_reg", "hold7492"),
             6: buffered("u_regbank.cmd_addr\\[6\\]_reg", "place5655")}
execute_n = buffered("u_regbank.execute_reg", "place5651")
print("taps: " + ", ".join(f"!cmd_addr[{k}] {tap.getName()}" for k, tap in address_n.items()) + f", !execute {execute_n.getName()}")

d5_old = pin(bit5, "D").getNet()
nets = {name: new_net(f"eco_id_{name}") for name in
        ("hold_a1", "hold_a2", "load", "d5_old_n", "d5", "addr23_n", "addr56_n", "addr2356", "word_n", "word0", "word0_n")}

# gates at the response flops first, so that they take the nearest spares
here = centre(bit4)
wire(spare("OR2x2", here, "ack_rdata[4] hold term A2: !complete | (execute & word==0)"),
     {"A": not_complete, "B": nets["word0"]}, ("Y", nets["hold_a2"]))
wire(spare("NOR2x1", here, "complete & execute & word==0"), {"A": not_complete, "B": nets["word0_n"]}, ("Y", nets["load"]))
wire(spare("OR2x2", here, "ack_rdata[4] hold term A1: QN | load, so an ID read loads 0"),
     {"A": own4.getNet(), "B": nets["load"]}, ("Y", nets["hold_a1"]))
connect(own4, nets["hold_a1"])
connect(select4, nets["hold_a2"])
here = centre(bit5)
wire(spare("INVx1", here, "!ack_rdata[5] D of release 1.0"), {"A": d5_old}, ("Y", nets["d5_old_n"]))
wire(spare("OAI21x1", here, "ack_rdata[5] D, set at an ID read"),
     {"A1": nets["word0_n"], "A2": not_complete, "B": nets["d5_old_n"]}, ("Y", nets["d5"]))
connect(pin(bit5, "D"), nets["d5"])

# the decode beside the taps, the gate on the most critical tap at its buffer
wire(spare("NAND2x1", centre(address_n[4].getFirstOutput().getInst()), "!(cmd_addr[6:2]==0)"),
     {"A": nets["addr2356"], "B": address_n[4]}, ("Y", nets["word_n"]))
taps = [address_n[k].getFirstOutput().getInst() for k in (2, 3, 5, 6)] + [execute_n.getFirstOutput().getInst()]
here = (sum(centre(tap)[0] for tap in taps) // len(taps), sum(centre(tap)[1] for tap in taps) // len(taps))
wire(spare("NAND2x1", here, "!(cmd_addr[3:2]==0)"), {"A": address_n[2], "B": address_n[3]}, ("Y", nets["addr23_n"]))
wire(spare("NAND2x1", here, "!(cmd_addr[6:5]==0)"), {"A": address_n[5], "B": address_n[6]}, ("Y", nets["addr56_n"]))
wire(spare("NOR2x1", here, "cmd_addr[6:5]==0 & cmd_addr[3:2]==0"), {"A": nets["addr23_n"], "B": nets["addr56_n"]},
     ("Y", nets["addr2356"]))
wire(spare("NOR2x1", here, "execute & word==0"), {"A": execute_n, "B": nets["word_n"]}, ("Y", nets["word0"]))
wire(spare("OR2x2", here, "!(execute & word==0)"), {"A": execute_n, "B": nets["word_n"]}, ("Y", nets["word0_n"]))

# fix 3, after the others so that their spares stay as they were: req rises only once the sample
# domain has seen it low. req_seen_low is synchronized into clk_fab, its first stage on the falling
# edge, and gates raise. The flops keep the netlist's convention (D at the true value, QN inverted),
# so each corresponds to a register of the synthesized RTL.
seen_low = inst("u_regbank.req_seen_low_reg")
fab_clock = pin(inst("u_ahb_slave.u_ack_sync.q_reg"), "CLK").getNet()
print(f"idle from {pin(seen_low, 'QN').getNet().getName()}, synchronized on {fab_clock.getName()}")

idle_nets = {name: new_net(f"eco_idle_{name}") for name in ("level", "clock_n", "meta_n", "meta", "seen_n", "blocked")}
# the synchronizer's cells first, with the clock inverter beside its flop
here = centre(inst("u_ahb_slave.u_ack_sync.q_reg"))
meta_flop = spare("DFFHQNx1", here, "idle synchronizer, first flop, on the falling edge of clk_fab")
wire(spare("INVx1", centre(meta_flop), "clk_fab inverted for the first flop"), {"A": fab_clock}, ("Y", idle_nets["clock_n"]))
wire(meta_flop, {"D": idle_nets["level"], "CLK": idle_nets["clock_n"]}, ("QN", idle_nets["meta_n"]))
wire(spare("INVx1", centre(meta_flop), "synchronizer's first flop from its QN"), {"A": idle_nets["meta_n"]},
     ("Y", idle_nets["meta"]))
seen_flop = spare("DFFHQNx1", centre(meta_flop), "idle synchronizer, second flop (idle_seen), on clk_fab")
wire(seen_flop, {"D": idle_nets["meta"], "CLK": fab_clock}, ("QN", idle_nets["seen_n"]))
wire(spare("INVx1", centre(seen_low), "idle, req_seen_low from its flop's QN"), {"A": pin(seen_low, "QN").getNet()},
     ("Y", idle_nets["level"]))

raise_pin = raise_loads[0]
wire(spare("OR2x2", centre(raise_pin.getInst()), "raise blocked by smp_held or !idle_seen"),
     {"A": held_source, "B": idle_nets["seen_n"]}, ("Y", idle_nets["blocked"]))
connect(raise_pin, idle_nets["blocked"])
print(f"raise reads {idle_nets['blocked'].getName()} on {raise_pin.getInst().getName()}/{raise_pin.getMTerm().getName()}")

# the record: spares used and where, and every net whose pins changed
with open(record, "w") as out:
    out.write("spare\tcell\tx_um\ty_um\tuse\n")
    for instance, purpose in used:
        x, y = centre(instance)
        out.write(f"{instance.getName()}\t{instance.getMaster().getName()}\t{x / dbu:.2f}\t{y / dbu:.2f}\t{purpose}\n")
    out.write(f"\nclock leaf of smp_held_q: {leaf.getName()}\nclock net of idle's synchronizer: {fab_clock.getName()}"
              f"\n\ntouched nets ({len(touched)}):\n")
    for name in sorted(touched):
        out.write(f"{name}\n")
with open(net_list, "w") as out:
    out.writelines(f"{name}\n" for name in sorted(touched))
print(f"{len(used)} spares used, {len(touched)} nets touched")
design.evalTclString(f"write_db {target}.odb")
design.evalTclString(f"write_def {target}.def")
