import sys

import odb
import openroad

source, target = sys.argv[1:3]

# one cluster a grid point; a fix of the host, the crossings or a datapath bit finds its gates,
# a flop for either clock domain and an AO22 as the multiplexer, which the kit's library lacks
PITCH = 18.0
MACRO_HALO = 2.0
CLUSTER = [
    ("dff", "DFFHQNx1", 2),
    ("inv", "INVx1", 2),
    ("inv_strong", "INVx4", 1),
    ("buf", "BUFx4", 1),
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("and2", "AND2x2", 1),
    ("or2", "OR2x2", 1),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("xor2", "XOR2x1", 1),
    ("xnor2", "XNOR2x1", 1),
    ("mux", "AO22x1", 1),
]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def master(cell):
    found = db.findMaster(f"{cell}_ASAP7_75t_R")
    if found is None:
        sys.exit(f"no master {cell}_ASAP7_75t_R")
    return found


# grid over the core of the L, clear of the notch and the macros
core = block.getCoreArea()
notch_x = notch_y = None
die_points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
xs = sorted({x for x, _ in die_points})
ys = sorted({y for _, y in die_points})
notch_x, notch_y = xs[1], ys[1]
halo = int(MACRO_HALO * dbu)
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
columns = round((core.xMax() - core.xMin()) / (PITCH * dbu))
rows = round((core.yMax() - core.yMin()) / (PITCH * dbu))
pitch_x = (core.xMax() - core.xMin()) / columns
pitch_y = (core.yMax() - core.yMin()) / rows
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()


def blocked(x, y):
    if x > notch_x - halo and y > notch_y - halo:
        return True
    return any(box.xMin() - halo < x < box.xMax() + halo and box.yMin() - halo < y < box.yMax() + halo
               for box in macros)


# global_connect skips cells that nothing may touch, so their supplies are joined here
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if None in supplies.values():
    sys.exit("the supply nets VDD and VSS are missing")

clusters = 0
cells = 0
area = 0
for row in range(rows):
    for column in range(columns):
        x = int(core.xMin() + (column + 0.5) * pitch_x)
        y = int(core.yMin() + (row + 0.5) * pitch_y)
        if blocked(x, y):
            continue
        prefix = f"spare_r{row:02d}_c{column:02d}"

        # inputs tied low by one tie cell of the cluster; the flops' clocks too, until a fix uses them
        tie = odb.dbInst_create(block, master("TIELOx1"), f"{prefix}_tie")
        tie_net = odb.dbNet_create(block, f"{prefix}_lo")
        tie.findITerm("L").connect(tie_net)
        members = [tie]
        for kind, cell, count in CLUSTER:
            for index in range(count):
                inst = odb.dbInst_create(block, master(cell), f"{prefix}_{kind}_{index}")
                members.append(inst)
        for inst in members:
            for iterm in inst.getITerms():
                if iterm.getSigType() in supplies:
                    iterm.connect(supplies[iterm.getSigType()])
                elif inst != tie and iterm.getIoType() == "INPUT":
                    iterm.connect(tie_net)

        # three rows of cells centred on the grid point, legalized with the rest by the placer
        widths = [0, 0, 0]
        for index, inst in enumerate(members):
            lane = index % 3
            left = x + widths[lane] - int(1.6 * dbu)
            widths[lane] += inst.getMaster().getWidth()
            inst.setLocation(left - left % site_width, y + (lane - 1) * row_height - (y % row_height))
            inst.setPlacementStatus("PLACED")
            # the gates and the tie are kept through repair; the flops stay free, since a flop that
            # nothing may touch stops the clock tree builder
            if not inst.getMaster().isSequential():
                inst.setDoNotTouch(True)
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
        tie_net.setDoNotTouch(True)
        clusters += 1
        cells += len(members)

print(f"spare cells: {clusters} clusters on a {pitch_x / dbu:.2f} by {pitch_y / dbu:.2f} um grid, "
      f"{cells} cells, {area / dbu**2:.1f} um2")
design.writeDb(target)
