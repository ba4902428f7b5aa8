import os
import re
import sys

import odb

block_master = "seg_channel"
dac_master = "seg_dac_retime"
notch_width_um = 71.712
notch_height_um = 88.020


def fail(message):
    print(f"check_notch: {message}")
    sys.exit(1)


if len(sys.argv) < 2:
    fail("usage: openroad -python check_notch.py DATABASE.odb | DESIGN.def TECH.lef LEF...")
design, lefs = sys.argv[1], sys.argv[2:]
for path in [design] + lefs:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

db = odb.dbDatabase.create()
if design.endswith(".def"):
    if not lefs:
        fail("a DEF needs the technology LEF and the LEFs of its masters")
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), design)
else:
    odb.read_db(db, design)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"no design in {design}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(rect):
    return f"({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}) ({rect[2] / dbu:.3f}, {rect[3] / dbu:.3f})"


def placed(inst, x0, y0, x1, y1):
    # masters have their origin at 0 0, and the floorplan turns no macro by 90 degrees
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{inst.getName()} is placed {orient}")
    master = inst.getMaster()
    box = inst.getBBox()
    if orient in ("MY", "R180"):
        x0, x1 = master.getWidth() - x1, master.getWidth() - x0
    if orient in ("MX", "R180"):
        y0, y1 = master.getHeight() - y1, master.getHeight() - y0
    return (box.xMin() + x0, box.yMin() + y0, box.xMin() + x1, box.yMin() + y1)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def master_shapes(master):
    for box in master.getObstructions():
        yield box.getTechLayer().getName() if box.getTechLayer() else "?", "OBS", box
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer().getName() if box.getTechLayer() else "?"
                yield layer, mterm.getName(), box


def index(inst):
    digits = re.findall(r"\d+", inst.getName())
    return digits[-1] if digits else inst.getName()


# pairs by the number in the instance name
blocks = {index(i): i for i in block.getInsts() if i.getMaster().getName() == block_master}
dacs = {index(i): i for i in block.getInsts() if i.getMaster().getName() == dac_master}
if not blocks or not dacs:
    fail(f"{len(blocks)} instances of {block_master} and {len(dacs)} of {dac_master} in {design}")
if set(blocks) != set(dacs):
    fail(f"unpaired instances: {sorted(set(blocks) ^ set(dacs))}")

faults = []
for key in sorted(blocks):
    channel, dac = blocks[key], dacs[key]
    if not channel.isPlaced() or not dac.isPlaced():
        faults.append(f"{channel.getName()} or {dac.getName()} is not placed")
        continue

    # notch in the north-east corner of the master, then placed
    master = channel.getMaster()
    width, height = master.getWidth(), master.getHeight()
    notch = placed(channel, width - round(notch_width_um * dbu), height - round(notch_height_um * dbu), width, height)

    if dac.getOrient() != channel.getOrient():
        faults.append(f"{dac.getName()} is {dac.getOrient()} and {channel.getName()} is {channel.getOrient()}")

    # stand-in inside the notch
    for layer, owner, box in master_shapes(dac.getMaster()):
        shape = placed(dac, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not contains(notch, shape):
            faults.append(f"{dac.getName()} {owner} on {layer} at {um(shape)} leaves the notch {um(notch)}")
            break
    bbox = dac.getBBox()
    body = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    if not contains(notch, body):
        faults.append(f"{dac.getName()} body {um(body)} leaves the notch {um(notch)} of {channel.getName()}")

    # no block shape inside the notch
    inside = [(layer, owner, placed(channel, box.xMin(), box.yMin(), box.xMax(), box.yMax())) for layer, owner, box in master_shapes(master)]
    inside = [(layer, owner, shape) for layer, owner, shape in inside if overlap_area(shape, notch)]
    for layer, owner, shape in inside[:5]:
        faults.append(f"{channel.getName()} {owner} on {layer} at {um(shape)} lies in its notch {um(notch)}")
    if len(inside) > 5:
        faults.append(f"{channel.getName()} has {len(inside) - 5} more shapes in its notch")

    print(f"check_notch: {channel.getName()} {channel.getOrient()} notch {um(notch)}, "
          f"{dac.getName()} {dac.getOrient()} at {um(body)}")

for fault in faults:
    print(f"check_notch: FAIL {fault}")
print(f"check_notch: {len(blocks)} pairs, {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
