import math
import os
import re
import sys

import odb
import openroad

source, target = sys.argv[1:3]
chain_count = 32
spread_limit = 0.05

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()

scan_flop = re.compile(r"SDFHx\d_ASAP7_75t_")
passthrough = re.compile(r"(BUF|INV|HB|CKINV)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# clock domain of every scan flop
# the CLK net is followed back through buffers, inverters and clock gates to
# the port that drives it
roots = {}


def clock_root(start):
    net = start
    path = []
    while net.getName() not in roots:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            roots[net.getName()] = ports[0]
            break
        path.append(net.getName())
        source_pin = driver(net)
        if source_pin is None:
            raise SystemExit(f"scan_stitch: clock net {net.getName()} has no driver")
        inst = source_pin.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            upstream = inst.findITerm("CLK")
        elif passthrough.match(inst.getMaster().getName()):
            upstream = single_input(inst)
        else:
            raise SystemExit(f"scan_stitch: clock net {net.getName()} is driven by {inst.getMaster().getName()}")
        net = upstream.getNet()
        if net is None or len(path) > 100:
            raise SystemExit(f"scan_stitch: clock of {start.getName()} does not reach a port")
    for name in path:
        roots[name] = roots[net.getName()]
    return roots[start.getName()]


flops = [inst for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())]
if not flops:
    raise SystemExit("scan_stitch: no scan flop found")
domain = {}
for inst in flops:
    clock = inst.findITerm("CLK").getNet()
    if clock is None:
        raise SystemExit(f"scan_stitch: {inst.getName()} has no clock")
    domain[inst.getName()] = clock_root(clock)
domains = sorted(set(domain.values()))
if not set(domains) <= {"clk_smp", "clk_fab"}:
    raise SystemExit(f"scan_stitch: unexpected clock roots {domains}")


def source_flop(iterm):
    net = iterm.getNet()
    while net is not None:
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        if scan_flop.match(inst.getMaster().getName()):
            return inst
        if not passthrough.match(inst.getMaster().getName()):
            return None
        net = single_input(inst).getNet()
    return None


# synchronizers
# a first stage takes its D from a flop of the other domain and is chained
# straight into its second stage, so that no chain ends on it and its output
# reaches no other flop
followers = {}
for inst in flops:
    previous = source_flop(inst.findITerm("D"))
    if previous is not None:
        followers.setdefault(previous.getName(), []).append(inst)
second_stage = {}
for inst in flops:
    previous = source_flop(inst.findITerm("D"))
    if previous is None or domain[previous.getName()] == domain[inst.getName()]:
        continue
    stages = [flop for flop in followers.get(inst.getName(), []) if domain[flop.getName()] == domain[inst.getName()]]
    if len(stages) != 1:
        raise SystemExit(f"scan_stitch: first stage {inst.getName()} has {len(stages)} second stages")
    second_stage[inst.getName()] = stages[0]
    print(f"scan_stitch: synchronizer {inst.getName()} -> {stages[0].getName()} on {domain[inst.getName()]}")


class Unit:
    def __init__(self, members):
        self.members = members
        points = [centre(inst) for inst in members]
        self.x = sum(point[0] for point in points) / len(points)
        self.y = sum(point[1] for point in points) / len(points)
        self.weight = len(members)


def units_of(members):
    later = {stage.getName() for stage in second_stage.values()}
    units = []
    for inst in members:
        if inst.getName() in later:
            continue
        if inst.getName() in second_stage:
            units.append(Unit([inst, second_stage[inst.getName()]]))
        else:
            units.append(Unit([inst]))
    return units


# the smaller domain stays in one piece, so that a single chain changes clock
# and needs one lockup latch
by_domain = {name: [inst for inst in flops if domain[inst.getName()] == name] for name in domains}
main_domain = max(domains, key=lambda name: len(by_domain[name]))
minor = [name for name in domains if name != main_domain]
units = units_of(by_domain[main_domain])
groups = {}
for name in minor:
    groups[name] = Unit(by_domain[name])
    units.append(groups[name])

base, extra = divmod(len(flops), chain_count)
sizes = [base + 1] * extra + [base] * (chain_count - extra)
if any(group.weight > base for group in groups.values()):
    raise SystemExit("scan_stitch: a clock domain holds more flops than one chain")


# regions by recursive bisection with exact flop counts
def split(units, sizes):
    if len(sizes) == 1:
        return [units]
    half = len(sizes) // 2
    need = sum(sizes[:half])
    width = max(unit.x for unit in units) - min(unit.x for unit in units)
    height = max(unit.y for unit in units) - min(unit.y for unit in units)
    ordered = sorted(units, key=(lambda unit: unit.x) if width >= height else (lambda unit: unit.y))
    first = []
    rest = []
    taken = 0
    # a unit that would overshoot goes to the other side
    for unit in ordered:
        if taken + unit.weight <= need:
            first.append(unit)
            taken += unit.weight
        else:
            rest.append(unit)
    if taken != need:
        raise SystemExit("scan_stitch: regions cannot be balanced")
    return split(first, sizes[:half]) + split(rest, sizes[half:])


regions = split(units, sizes)
regions.sort(key=lambda region: (sum(unit.x * unit.weight for unit in region) / sum(unit.weight for unit in region)))


# serpentine order through a region
# strips run along either axis from either corner, and the variant with the
# shortest path from the entry point to the exit point is kept
def serpentine(units, entry, exit):
    if len(units) == 1:
        return units
    best = None
    for axis in (0, 1):
        along = (lambda unit: unit.x) if axis == 0 else (lambda unit: unit.y)
        across = (lambda unit: unit.y) if axis == 0 else (lambda unit: unit.x)
        length = max(map(along, units)) - min(map(along, units)) + 1
        breadth = max(map(across, units)) - min(map(across, units)) + 1
        strips = max(1, round(math.sqrt(len(units) * breadth / (3 * length))))
        low = min(map(across, units))
        for flip_across in (False, True):
            for flip_along in (False, True):
                rows = [[] for _ in range(strips)]
                for unit in units:
                    index = min(strips - 1, int((across(unit) - low) / breadth * strips))
                    rows[strips - 1 - index if flip_across else index].append(unit)
                order = []
                for index, row in enumerate(rows):
                    backward = (index % 2 == 1) != flip_along
                    order.extend(sorted(row, key=along, reverse=backward))
                path = sum(distance((a.x, a.y), (b.x, b.y)) for a, b in zip(order, order[1:]))
                cost = distance(entry, (order[0].x, order[0].y)) + path + distance((order[-1].x, order[-1].y), exit)
                if best is None or cost < best[0]:
                    best = (cost, order)
    return best[1]


def pin_point(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        raise SystemExit(f"scan_stitch: port {name} has no pin")
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


chains = []
for index, region in enumerate(regions):
    entry = pin_point(f"scan_in[{index}]")
    exit = pin_point(f"scan_out[{index}]")
    minor_units = [unit for unit in region if unit in groups.values()]
    main_units = [unit for unit in region if unit not in groups.values()]
    middle = (sum(unit.x for unit in main_units) / len(main_units), sum(unit.y for unit in main_units) / len(main_units))
    order = []
    for group in minor_units:
        inner = serpentine(units_of(group.members), entry, middle)
        order.extend(inst for unit in inner for inst in unit.members)
        entry = centre(order[-1])
    order.extend(inst for unit in serpentine(main_units, entry, exit) for inst in unit.members)
    chains.append(order)

lengths = [len(chain) for chain in chains]
spread = (max(lengths) - min(lengths)) / min(lengths)
if spread > spread_limit:
    raise SystemExit(f"scan_stitch: chain lengths spread {100 * spread:.2f}%")
for chain in chains:
    if chain[-1].getName() in second_stage:
        raise SystemExit(f"scan_stitch: chain ends on synchronizer stage {chain[-1].getName()}")


# tie cells on scan_out
tie_nets = {block.findBTerm(f"scan_out[{index}]").getNet() for index in range(chain_count)} - {None}
for index in range(chain_count):
    bterm = block.findBTerm(f"scan_out[{index}]")
    if bterm.getNet() is not None:
        bterm.disconnect()
removed_ties = 0
for net in tie_nets:
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        continue
    for inst in drivers:
        if not inst.getMaster().getName().startswith("TIE"):
            raise SystemExit(f"scan_stitch: scan_out was driven by {inst.getName()}, not a tie cell")
        odb.dbInst_destroy(inst)
        removed_ties += 1
    odb.dbNet_destroy(net)


# stitching
def new_cell(master_name, name, position, supply_from):
    master = db.findMaster(master_name)
    if master is None:
        raise SystemExit(f"scan_stitch: no cell {master_name}")
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(int(position[0] - master.getWidth() / 2), int(position[1] - master.getHeight() / 2))
    inst.setPlacementStatus("PLACED")
    for iterm in supply_from.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None:
            pin = inst.findITerm(iterm.getMTerm().getName())
            pin.connect(iterm.getNet())
            pin.setSpecial()
    return inst


def output_net(inst, name):
    pin = inst.findITerm("QN")
    if pin.getNet() is None:
        pin.connect(odb.dbNet_create(block, name))
    return pin.getNet()


def scan_input(inst, net):
    pin = inst.findITerm("SI")
    if pin.getNet() is not None:
        pin.disconnect()
    pin.connect(net)


lockups = []
core = block.getCoreArea()
for index, chain in enumerate(chains):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        port.connect(net)
    scan_input(chain[0], net)

    for position, (previous, inst) in enumerate(zip(chain, chain[1:])):
        net = output_net(previous, f"scan_chain_{index}_{position}")
        # a lockup latch on the launching clock holds the bit for half a
        # period where the chain moves to the other clock tree
        if domain[previous.getName()] != domain[inst.getName()]:
            point = [(a + b) / 2 for a, b in zip(centre(previous), centre(inst))]
            lockup = new_cell("DLLx1_ASAP7_75t_R", f"scan_lockup_{index}_{position}", point, previous)
            lockup.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            lockup.findITerm("D").connect(net)
            net = odb.dbNet_create(block, f"scan_lockup_{index}_{position}_q")
            lockup.findITerm("Q").connect(net)
            lockups.append((index, position, lockup.getName(), domain[previous.getName()], domain[inst.getName()]))
        scan_input(inst, net)

    # scan_out buffered beside its pin
    pin_x, pin_y = pin_point(f"scan_out[{index}]")
    point = (pin_x, max(pin_y, core.yMin() + 2 * dbu))
    buffer = new_cell("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{index}", point, chain[-1])
    buffer.findITerm("A").connect(output_net(chain[-1], f"scan_chain_{index}_end"))
    net = odb.dbNet_create(block, f"scan_out[{index}]") or odb.dbNet_create(block, f"scan_out_{index}_port")
    buffer.findITerm("Y").connect(net)
    block.findBTerm(f"scan_out[{index}]").connect(net)


# reports
def plain_name(inst):
    return inst.getName().replace("\\", "")


reports = os.path.join(os.path.dirname(os.path.abspath(target)), "reports")
os.makedirs(reports, exist_ok=True)
with open(os.path.join(reports, "scan_chains.txt"), "w") as order_file:
    order_file.write("chain\tposition\tinstance\n")
    for index, chain in enumerate(chains):
        for position, inst in enumerate(chain):
            order_file.write(f"{index}\t{position}\t{plain_name(inst)}\n")

wire = [sum(distance(centre(a), centre(b)) for a, b in zip(chain, chain[1:])) / dbu for chain in chains]
summary = [
    f"chains {chain_count}",
    f"scan flops {len(flops)}",
    f"flops per chain min {min(lengths)} max {max(lengths)} spread {100 * spread:.2f}%",
    f"clock domains " + ", ".join(f"{name} {len(by_domain[name])}" for name in domains),
    f"lockup latches {len(lockups)}",
]
summary += [f"lockup {name} in chain {index} after position {position} ({launch} to {capture})"
            for index, position, name, launch, capture in lockups]
summary += [f"removed tie cells {removed_ties}",
            f"chain wire (Manhattan, flop to flop) total {sum(wire):.0f} um, longest {max(wire):.0f} um"]
for line in summary:
    print(f"scan_stitch: {line}")
summary += [f"chain {index} length {length} first {plain_name(chain[0])} last {plain_name(chain[-1])}"
            for index, (length, chain) in enumerate(zip(lengths, chains))]
with open(os.path.join(reports, "scan_summary.txt"), "w") as summary_file:
    summary_file.write("\n".join(summary) + "\n")

design.writeDb(target)
