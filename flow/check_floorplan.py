import os
import re
import sys

import odb
import openroad

# revisions B0, B1 and C0 keep release 1.0's outline and add spare cells
SPARES_EXPECTED = os.environ.get("VARIANT", "") in ("b0", "b1", "c0")
if SPARES_EXPECTED:
    os.environ["VARIANT"] = ""
import outline  # noqa: E402

TOP_SIGNAL_LAYER = 7
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(text):
    failures.append(text)


def microns(value):
    return value / dbu


# outline: an L whose north-east corner of W/3 by H/2 is open
die = {(microns(point.getX()), microns(point.getY())) for point in block.getDieAreaPolygon().getPoints()}
xs = sorted({x for x, _ in die})
ys = sorted({y for _, y in die})
if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
    sys.exit(f"FAIL die is not an L of six vertices: {sorted(die)}")
width, height = xs[2], ys[2]
notch_x, notch_y = xs[1], ys[1]
if (width, height) in die or (notch_x, notch_y) not in die:
    fail("the cut corner of the L is not the north-east one")
fixed = {"width": (width, outline.WIDTH), "height": (height, outline.HEIGHT),
         "notch width": (width - notch_x, outline.NOTCH_WIDTH), "notch height": (height - notch_y, outline.NOTCH_HEIGHT)}
for name, (found, frozen) in fixed.items():
    if abs(found - frozen) > 0.5 / dbu:
        fail(f"die {name} {found:.3f} um differs from the frozen {frozen:.3f} um")


def in_notch(box):
    return microns(box.xMax()) > notch_x + 1e-3 and microns(box.yMax()) > notch_y + 1e-3


for row in block.getRows():
    if in_notch(row.getBBox()):
        fail(f"row {row.getName()} reaches into the notch")
# Movable cells are left out: the global placer lets a few overflow into the
# notch, and legalization can only put them on rows, none of which is there.
for inst in block.getInsts():
    if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and in_notch(inst.getBBox()):
        fail(f"instance {inst.getName()} lies in the notch")
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if in_notch(box):
                fail(f"a supply shape of {net.getName()} lies in the notch")
                break

# utilization over the core of the L, and the flow's own setting
core = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(core, core[1:] + core[:1]))) / 2 / dbu**2
# filler and decap cells of a routed database are left out, since they only fill the rows
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType() != "CORE_SPACER") / dbu**2
utilization = 100 * cell_area / core_area
print(f"outline {width:.3f} by {height:.3f} um, notch {width - notch_x:.3f} by {height - notch_y:.3f} um, "
      f"utilization {utilization:.1f}% of {core_area:.0f} um2")
if not outline.PLACED_UTILIZATION[0] <= utilization <= outline.PLACED_UTILIZATION[1]:
    fail(f"utilization {utilization:.1f}% is outside {outline.PLACED_UTILIZATION[0]}% to {outline.PLACED_UTILIZATION[1]}%")
core_box = block.getCoreArea()
margins = [microns(core_box.xMin()), microns(core_box.yMin()), width - microns(core_box.xMax()), height - microns(core_box.yMax())]
if any(abs(margin - outline.CORE_MARGIN) > 0.5 / dbu for margin in margins):
    fail(f"core margins {margins} differ from the frozen {outline.CORE_MARGIN} um")

# macros: legal, never turned by 90 degrees, halos and keep-outs
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
tables = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"), key=lambda inst: inst.getBBox().xMin())
if len(tables) != 5 or len(macros) != 6:
    fail(f"expected six macros with five tables, found {len(macros)} and {len(tables)}")
core_box = block.getCoreArea()
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() not in ALLOWED_ORIENTATIONS:
        fail(f"macro {name} is placed {inst.getOrient()}")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
    if box.xMin() < core_box.xMin() or box.yMin() < core_box.yMin() or box.xMax() > core_box.xMax() or box.yMax() > core_box.yMax() or in_notch(box):
        fail(f"macro {name} is outside the core of the L")
    if inst.getHalo() is None:
        fail(f"macro {name} has no halo")
    for other in macros:
        near = other.getBBox()
        if other.getName() < name and box.xMin() < near.xMax() and near.xMin() < box.xMax() and box.yMin() < near.yMax() and near.yMin() < box.yMax():
            fail(f"macros {name} and {other.getName()} overlap")
if tables:
    left_edge = max(inst.getBBox().xMax() for inst in tables if inst.getBBox().xMin() == tables[0].getBBox().xMin())
    right_edge = min(inst.getBBox().xMin() for inst in tables if inst.getBBox().xMin() > left_edge)
    for inst in tables:
        facing_east = inst.getOrient() in ("MY", "R180")
        if facing_east != (inst.getBBox().xMax() <= left_edge):
            fail(f"table {inst.getName()} ({inst.getOrient()}) has its pins away from the channel")
    channel_blocked = any(
        blockage.isSoft() and microns(blockage.getBBox().xMin()) >= microns(left_edge) - 1e-3
        and microns(blockage.getBBox().xMax()) <= microns(right_edge) + 1e-3
        for blockage in block.getBlockages())
    if not channel_blocked:
        fail("the channel between the table columns has no soft blockage")
    print(f"channel {microns(right_edge - left_edge):.1f} um between the table columns")

# pin sides
def side_of(bterm):
    box = bterm.getBBox()
    x_low, y_low, x_high, y_high = (microns(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if x_low <= 1e-3:
        return "west", (x_low + x_high) / 2, (y_low + y_high) / 2
    if y_low <= 1e-3:
        return "south", (x_low + x_high) / 2, (y_low + y_high) / 2
    if abs(x_high - notch_x) <= 1e-3 and y_low >= notch_y:
        return "notch west", (x_low + x_high) / 2, (y_low + y_high) / 2
    if abs(y_high - notch_y) <= 1e-3 and x_low >= notch_x:
        return "notch south", (x_low + x_high) / 2, (y_low + y_high) / 2
    return "elsewhere", (x_low + x_high) / 2, (y_low + y_high) / 2


pins = {}
for bterm in block.getBTerms():
    if not bterm.getBPins():
        fail(f"port {bterm.getName()} has no pin")
        continue
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins[bterm.getName()] = side_of(bterm)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER:
                fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")


def expect(name, side):
    if name in pins and pins[name][0] != side:
        fail(f"pin {name} is on the {pins[name][0]} edge, not the {side} edge")


def bit(name):
    match = re.match(r"dac_data\[(\d+)\]", name)
    return int(match[1]) if match else None


for name in pins:
    if name.startswith(("ahb_", "frame_sync", "clk_fab")):
        expect(name, "west")
    elif name.startswith(("scan_", "clk_smp", "smp_rst_n")):
        expect(name, "south")
    elif bit(name) is not None:
        expect(name, "notch west" if bit(name) < 128 else "notch south")
west_bits = sorted((bit(name), y) for name, (_, _, y) in pins.items() if bit(name) is not None and bit(name) < 128)
south_bits = sorted((bit(name), x) for name, (_, x, _) in pins.items() if bit(name) is not None and bit(name) >= 128)
if any(later[1] >= earlier[1] for earlier, later in zip(west_bits, west_bits[1:])):
    fail("samples 0 to 15 do not run from north to south along the notch")
if any(later[1] <= earlier[1] for earlier, later in zip(south_bits, south_bits[1:])):
    fail("samples 16 to 31 do not run from west to east along the notch")
if "dac_marker" in pins:
    _, x, y = pins["dac_marker"]
    if west_bits and south_bits and not (y < west_bits[-1][1] and x < south_bits[0][1]):
        fail("dac_marker is not at the notch corner between samples 15 and 16")
if tables:
    for name in ("clk_smp", "smp_rst_n"):
        if name in pins and not microns(left_edge) < pins[name][1] < microns(right_edge):
            fail(f"pin {name} is not below the channel")

# signals on M1 to M7, M8 and M9 for the supplies only
supply_layers = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                 for wire in net.getSWires() for box in wire.getWires() if not box.isVia()}
if not {"M8", "M9"} <= supply_layers:
    fail(f"the supply grid does not reach M8 and M9 (found {sorted(supply_layers)})")
kit = open(os.path.join(os.path.dirname(__file__), "kit.tcl")).read()
for kind, top in re.findall(r"-(signal|clock) M\d+-M(\d+)", kit):
    if int(top) > TOP_SIGNAL_LAYER:
        fail(f"the flow routes {kind} nets up to M{top}")

# spare clusters: on their grid points, each with the full mix, and within reach of every register
SPARE_OFFSET = 6.0
SPARE_REACH = 30.0
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
if SPARES_EXPECTED and not spares:
    fail("this revision has no spare cells")
if spares:
    clusters = {}
    for inst in spares:
        match = re.match(r"spare_r(\d+)_c(\d+)_", inst.getName())
        if not match:
            fail(f"spare cell {inst.getName()} names no grid point")
            continue
        clusters.setdefault((int(match[1]), int(match[2])), []).append(inst)
    die_xs = sorted({x for x, _ in die})
    rows = max(row for row, _ in clusters) + 1
    columns = max(column for _, column in clusters) + 1
    pitch_x = (microns(core_box.xMax()) - microns(core_box.xMin())) / round((core_box.xMax() - core_box.xMin()) / (18.0 * dbu))
    pitch_y = (microns(core_box.yMax()) - microns(core_box.yMin())) / round((core_box.yMax() - core_box.yMin()) / (18.0 * dbu))
    mixes = {}
    centres = []
    for (row, column), members in sorted(clusters.items()):
        point = (microns(core_box.xMin()) + (column + 0.5) * pitch_x, microns(core_box.yMin()) + (row + 0.5) * pitch_y)
        for inst in members:
            box = inst.getBBox()
            centre = (microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2)
            if max(abs(centre[0] - point[0]), abs(centre[1] - point[1])) > SPARE_OFFSET:
                fail(f"spare cell {inst.getName()} lies {centre[0]:.1f}, {centre[1]:.1f} um, off its grid point")
        mixes[(row, column)] = tuple(sorted(inst.getMaster().getName() for inst in members))
        centres.append(point)
    if len(set(mixes.values())) != 1:
        fail("the spare clusters differ in their mix")
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu**2
    print(f"spare cells: {len(spares)} in {len(clusters)} clusters on a {pitch_x:.2f} by {pitch_y:.2f} um grid, "
          f"{spare_area:.1f} um2; utilization without them {100 * (cell_area - spare_area) / core_area:.1f}%")
    farthest = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().isSequential() or inst.getName().startswith("spare_"):
            continue
        box = inst.getBBox()
        x, y = microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2
        reach = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        farthest = max(farthest, reach)
        if reach > SPARE_REACH:
            fail(f"register {inst.getName()} is {reach:.1f} um from the nearest spare cluster")
    print(f"every register within {farthest:.1f} um (Manhattan) of a spare cluster")

for failure in failures:
    print(f"FAIL {failure}")
print(f"floorplan check: {len(failures)} failures")
sys.exit(1 if failures else 0)
