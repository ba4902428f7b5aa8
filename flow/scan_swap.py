import collections
import re
import sys

import odb
import openroad

source, target = sys.argv[1:3]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("scan_swap: port scan_en has no net")
scan_enable = scan_enable.getNet()

plain = re.compile(r"DFFHQNx[123]_ASAP7_75t_(R|L|SL)$")
already_scan = re.compile(r"SDFH")
asynchronous = re.compile(r"DFFASRHQNx\d_ASAP7_75t_")
# the only falling-edge flop is a synchronizer's first stage, kept out of the rising-edge chains
falling = re.compile(r"DFFLQN?x\d_ASAP7_75t_")
sequential = re.compile(r"(DFF|SDF|DLL|DHL|ASYNC_)")

swapped = collections.Counter()
left_out = collections.Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    match = plain.match(master)
    if match is None:
        if asynchronous.match(master):
            left_out[master] += 1
        elif falling.match(master):
            left_out[master] += 1
        elif already_scan.match(master):
            raise SystemExit(f"scan_swap: {source} already holds scan flops")
        elif sequential.match(master):
            raise SystemExit(f"scan_swap: {inst.getName()} is a {master}, which has no scan twin")
        continue
    scan_master = db.findMaster(f"SDFHx1_ASAP7_75t_{match.group(1)}")
    if scan_master is None:
        raise SystemExit(f"scan_swap: no SDFHx1 in the {match.group(1)} flavour")

    # the scan flop has other pins, so the instance is rebuilt under its own name
    name = inst.getName()
    x, y = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    special = {iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isSpecial()}
    if "D" not in pins or "CLK" not in pins:
        raise SystemExit(f"scan_swap: {name} has no data or clock net")
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, scan_master, name)
    scan.setOrient(orient)
    scan.setLocation(x, y)
    scan.setPlacementStatus(status)
    for pin, net in pins.items():
        scan.findITerm(pin).connect(net)
        if pin in special:
            scan.findITerm(pin).setSpecial()
    scan.findITerm("SE").connect(scan_enable)
    # SI sits on the flop's own D net until the chains are stitched, so that no input floats
    scan.findITerm("SI").connect(pins["D"])
    swapped[f"{master} -> {scan_master.getName()}"] += 1

for change, count in sorted(swapped.items()):
    print(f"scan_swap: {count} {change}")
for master, count in sorted(left_out.items()):
    reason = "falling edge" if falling.match(master) else "asynchronous set and reset"
    print(f"scan_swap: {count} {master} left out ({reason})")
print(f"scan_swap: {sum(swapped.values())} scan flops, scan_en drives {len(list(scan_enable.getITerms()))} pins")
if not swapped:
    raise SystemExit("scan_swap: no flip-flop found")

design.writeDb(target)
