import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_route import raw, read_names, shapes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("result")
parser.add_argument("--nets", required=True, help="the nets that the ECO changed, one a line")
parser.add_argument("--drc", required=True, help="the router's violation report")
args = parser.parse_args()


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL {path} holds no block")
    return db.getChip().getBlock()


start = load(args.start)
result = load(args.result)
touched = set(read_names(args.nets))
failures = []


def check(condition, text):
    print(("" if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def listed(names, limit=10):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" ... ({len(names)})" if len(names) > limit else "")


# cells, fill and taps
def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts()}


before, after = cells(start), cells(result)
common = before.keys() & after.keys()
added = after.keys() - before.keys()
removed = before.keys() - after.keys()
resized = [name for name in common if before[name][0] != after[name][0]]
moved = [name for name in common if before[name][1:] != after[name][1:]]
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    check(not names, f"cells_{label} {len(names)} {listed(names)}".rstrip())


# connections
def connections(block):
    return {net.getName(): sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                   for iterm in net.getITerms()]
                                  + [bterm.getName() for bterm in net.getBTerms()])
            for net in block.getNets()}


pins_before, pins_after = connections(start), connections(result)
# a fix may add nets between spares, each of them listed, and removes none
added = pins_after.keys() - pins_before.keys()
removed = pins_before.keys() - pins_after.keys()
check(added <= touched and not removed, f"nets_added {len(added)} nets_removed {len(removed)} {listed(added - touched)}".rstrip())
reconnected = {name for name in pins_before.keys() & pins_after.keys() if pins_before[name] != pins_after[name]}
check(reconnected <= touched, f"nets_reconnected {len(reconnected)} {listed(reconnected)}".rstrip())
unknown = touched - pins_after.keys()
check(not unknown, f"listed nets missing from the result {len(unknown)} {listed(unknown)}".rstrip())


def via_layers(name):
    for block in (result, start):
        via = block.getTech().findVia(name) or block.findVia(name)
        if via is not None:
            return {box.getTechLayer().getName() for box in via.getBoxes()}
    raise RuntimeError(f"no via {name}")


# signal wiring, compared as stored and, for the nets that differ, shape by shape
rerouted = set()
layers = set()
unrouted = []
for name in sorted(pins_after.keys()):
    old_net, new_net = start.findNet(name), result.findNet(name)
    if new_net.isSpecial() or (old_net is not None and old_net.isSpecial()):
        continue
    old_wire = None if old_net is None else old_net.getWire()
    new_wire = new_net.getWire()
    if new_wire is None and len(pins_after[name]) > 1:
        unrouted.append(name)
    if raw(old_wire) == raw(new_wire):
        continue
    difference = shapes(old_wire) ^ shapes(new_wire)
    if not difference:
        print(f"note: {name} is stored differently with the same shapes")
        continue
    rerouted.add(name)
    for item in difference:
        if item[0] == "via":
            layers |= via_layers(item[1])
        else:
            layers.add(item[0])

check(not unrouted, f"nets_unrouted {len(unrouted)} {listed(unrouted)}".rstrip())
check(rerouted == touched, f"nets_rerouted {len(rerouted)} {listed(rerouted)}".rstrip())
if rerouted != touched:
    print(f"  rerouted but not listed: {listed(rerouted - touched)}")
    print(f"  listed but not rerouted: {listed(touched - rerouted)}")
order = {layer.getName(): layer.getNumber() for layer in result.getTech().getLayers()}
print(f"changed_layers {' '.join(sorted(layers, key=lambda layer: order.get(layer, 0)))}")


# supply straps, rails and their vias
def special_wiring(net):
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found.append(("via", via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              box.getWireShapeType()))
            else:
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              box.getWireShapeType()))
    return sorted(found, key=str)


special = sorted(net.getName() for net in start.getNets() if net.isSpecial())
check(special == sorted(net.getName() for net in result.getNets() if net.isSpecial()),
      f"special nets {' '.join(special)}")
for name in special:
    old, new = special_wiring(start.findNet(name)), special_wiring(result.findNet(name))
    check(old == new, f"special wiring of {name}: {len(old)} shapes before, {len(new)} after, "
                      f"{'the same' if old == new else 'changed'}")


# ports, blockages and outline
def port_shapes(block):
    return sorted((bterm.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes())


def obstructions(block):
    return sorted((obstruction.getBBox().getTechLayer().getName(), obstruction.getBBox().xMin(),
                   obstruction.getBBox().yMin(), obstruction.getBBox().xMax(), obstruction.getBBox().yMax())
                  for obstruction in block.getObstructions())


check(port_shapes(start) == port_shapes(result), f"port shapes {len(port_shapes(result))}")
check(obstructions(start) == obstructions(result), f"routing obstructions {len(obstructions(result))}")


def outline(block):
    die = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    core = block.getCoreArea()
    return die, (core.xMin(), core.yMin(), core.xMax(), core.yMax())


check(outline(start) == outline(result), f"outline {outline(result)[0]}")

# router's own check
if not os.path.exists(args.drc):
    check(False, f"router violations: no report {args.drc}")
else:
    with open(args.drc) as file:
        violations = sum(1 for line in file if line.startswith("violation type:"))
    check(violations == 0, f"router violations {violations}")

print(f"FAIL {len(failures)} checks" if failures else "PASS")
sys.exit(1 if failures else 0)
