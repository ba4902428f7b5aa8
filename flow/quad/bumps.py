import os
import sys
import tomllib

import openroad

LAYER = "M9"
PITCH = 50.0
PAD = 16.0
POINT_OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)
BLOCK_MASTER = "seg_channel"
BLOCK_SITE = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
TOLERANCE = 0.0005

RULES = """\
# Each rail has one bump lattice at a 50 um pitch across the die, set by the placement of the
# seg_channel instances so that every block sees its bumps at the block-relative sites of its own
# analysis (VDD at 25 + 50i, VSS at 50 + 50i in both directions, mirrored with the block). A 16 um
# pad feeds every M9 strap of its rail whose centre line lies under it, or the nearest strap where
# none does, at the strap's centre and at the bump's height -8, -4, 0, +4 and +8 um. The straps are
# the top's own M9 wires and the M9 pins of the blocks and DAC stand-ins. Points off the metal are
# dropped.
"""

if len(sys.argv) != 5:
    sys.exit("usage: openroad -python -exit flow/quad/bumps.py DATABASE.odb BLOCK_POWER.toml "
             "OUTPUT.toml BUMP_MAP.txt")
database, block_power, output, bump_map = sys.argv[1:]

if not os.path.isfile(database):
    sys.exit(f"FAIL cannot read {database}: no such file")
tech = openroad.Tech()
design = openroad.Design(tech)
try:
    design.readDb(database)
except Exception as error:
    sys.exit(f"FAIL cannot read {database}: {error}")
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL {database} holds no block")
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def key(x, y):
    return (round(x, 3), round(y, 3))


# die outline
die = block.getDieArea()
die_x = (microns(die.xMin()), microns(die.xMax()))
die_y = (microns(die.yMin()), microns(die.yMax()))
if len({(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}) != 4:
    sys.exit("FAIL die is not a rectangle")


# macro placement
class Placed:
    def __init__(self, inst):
        master = inst.getMaster()
        self.name = inst.getName()
        self.master = master.getName()
        self.orient = inst.getOrient()
        box = inst.getBBox()
        self.x = microns(box.xMin())
        self.y = microns(box.yMin())
        self.width = microns(master.getWidth())
        self.height = microns(master.getHeight())
        if self.orient not in ("R0", "MY", "MX", "R180"):
            sys.exit(f"FAIL {self.name} is placed {self.orient}, which this script does not map")
        if not inst.isPlaced():
            sys.exit(f"FAIL {self.name} is not placed")

    def to_die(self, x, y):
        placed_x = self.x + (self.width - x if self.orient in ("MY", "R180") else x)
        placed_y = self.y + (self.height - y if self.orient in ("MX", "R180") else y)
        return placed_x, placed_y

    def to_block(self, x, y):
        block_x = self.width - (x - self.x) if self.orient in ("MY", "R180") else x - self.x
        block_y = self.height - (y - self.y) if self.orient in ("MX", "R180") else y - self.y
        return block_x, block_y


macros = [Placed(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
channels = sorted((macro for macro in macros if macro.master == BLOCK_MASTER), key=lambda macro: macro.name)
if not channels:
    sys.exit(f"FAIL no instance of {BLOCK_MASTER}")


# lattice from the blocks
def phase(value):
    return round(value % PITCH, 3) % PITCH


lattice = {}
for rail, site in BLOCK_SITE.items():
    phases = {macro.name: tuple(phase(value) for value in macro.to_die(*site)) for macro in channels}
    first = phases[channels[0].name]
    for name, found in phases.items():
        if any(min(abs(a - b), PITCH - abs(a - b)) > TOLERANCE for a, b in zip(found, first)):
            sys.exit(f"FAIL {rail} sites of {name} sit at ({number(found[0])}, {number(found[1])}) modulo "
                     f"{number(PITCH)} um, those of {channels[0].name} at ({number(first[0])}, "
                     f"{number(first[1])}): the blocks do not share one bump lattice")
    lattice[rail] = first
    print(f"{rail} lattice: x = {number(first[0])} + {number(PITCH)}i, y = {number(first[1])} + {number(PITCH)}j "
          f"on {len(channels)} blocks")


# straps of each rail: the top's wires, then the macros' pins
def vertical(box, owner):
    if box.getDX() >= box.getDY():
        sys.exit(f"FAIL {owner} has a {LAYER} shape that is not a vertical strap at "
                 f"({microns(box.xMin())}, {microns(box.yMin())})")


def straps_of(rail):
    net = block.findNet(rail)
    if net is None:
        sys.exit(f"FAIL no net {rail}")
    straps = {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            vertical(box, rail)
            centre = round(microns(box.xMin() + box.xMax()) / 2, 4)
            straps.setdefault(("top", centre), []).append((microns(box.yMin()), microns(box.yMax())))
    for macro in macros:
        inst = block.findInst(macro.name)
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != rail:
                continue
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer().getName() != LAYER:
                        continue
                    vertical(box, f"{macro.name}/{iterm.getMTerm().getName()}")
                    low = macro.to_die(microns(box.xMin()), microns(box.yMin()))
                    high = macro.to_die(microns(box.xMax()), microns(box.yMax()))
                    centre = round((low[0] + high[0]) / 2, 4)
                    straps.setdefault((macro.name, centre), []).append(
                        (min(low[1], high[1]), max(low[1], high[1])))
    if not straps:
        sys.exit(f"FAIL no {LAYER} straps on {rail}")
    return straps


def covered(spans, y):
    return any(low - TOLERANCE <= y <= high + TOLERANCE for low, high in spans)


def feed_points(straps, bump_x, bump_y):
    reach = [strap for strap, spans in straps.items()
             if any(low <= bump_y + PAD / 2 and high >= bump_y - PAD / 2 for low, high in spans)]
    chosen = [strap for strap in reach if abs(strap[1] - bump_x) <= PAD / 2]
    if not chosen and reach:
        chosen = [min(reach, key=lambda strap: (abs(strap[1] - bump_x), strap[1], strap[0]))]
    points = {}
    for owner, x in sorted(chosen, key=lambda strap: (strap[1], strap[0])):
        for offset in POINT_OFFSETS:
            if covered(straps[(owner, x)], bump_y + offset):
                points.setdefault(key(x, bump_y + offset), set()).add(owner)
    return points


def steps(start, low, high):
    value = start + PITCH * ((low - start) // PITCH)
    while value < low - TOLERANCE:
        value += PITCH
    while value <= high + TOLERANCE:
        yield round(value, 3)
        value += PITCH


# bumps by column, then row
bumps = {}
for rail, (first_x, first_y) in lattice.items():
    straps = straps_of(rail)
    bumps[rail] = {}
    for bump_x in steps(first_x, *die_x):
        for bump_y in steps(first_y, *die_y):
            points = feed_points(straps, bump_x, bump_y)
            if points:
                bumps[rail][(bump_x, bump_y)] = points
    if not bumps[rail]:
        sys.exit(f"FAIL no bump placed for {rail}")
    count = sum(len(points) for points in bumps[rail].values())
    print(f"{rail}: {len(bumps[rail])} bumps, {count} points on {len(straps)} straps")


# the block's own sites, from the points of its analysis
try:
    with open(block_power, "rb") as file:
        own = tomllib.load(file)["power"]["sources"]
except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
    sys.exit(f"FAIL cannot read the block's sources in {block_power}: {error}")
own_sites = {}
for rail, (first_x, first_y) in BLOCK_SITE.items():
    if rail not in own:
        sys.exit(f"FAIL {block_power} has no sources.{rail}")
    own_sites[rail] = {}
    for layer, x, y in own[rail]:
        if layer != LAYER:
            sys.exit(f"FAIL {block_power} feeds {rail} on {layer}, not {LAYER}")
        site = (first_x + PITCH * round((x - first_x) / PITCH), first_y + PITCH * round((y - first_y) / PITCH))
        own_sites[rail].setdefault(site, set()).add(key(x, y))


# sites of each block against the top's bumps
def on_lattice(rail, x, y):
    return all(min(abs(phase(value) - first), PITCH - abs(phase(value) - first)) <= TOLERANCE
               for value, first in zip((x, y), lattice[rail]))


table = []
failures = []
summary = []
owners = {}
for macro in channels:
    for rail in BLOCK_SITE:
        matched = 0
        used = set()
        for site, points in sorted(own_sites[rail].items()):
            bump = key(*macro.to_die(*site))
            expected = {key(*macro.to_die(*point)) for point in points}
            top_points = {point for point, feeders in bumps[rail].get(bump, {}).items() if macro.name in feeders}
            if not on_lattice(rail, *bump):
                status = "off lattice"
            elif bump not in bumps[rail]:
                status = "no bump"
            elif top_points != expected:
                status = f"points differ ({len(top_points - expected)} extra, {len(expected - top_points)} missing)"
            else:
                status = "same"
                matched += 1
            used.add(bump)
            owners[(rail, bump)] = macro.name
            if status != "same":
                failures.append(f"{macro.name} {rail} site ({number(site[0])}, {number(site[1])}): {status}")
            table.append(f"{macro.name:8} {macro.orient:6} {rail:4} {number(site[0]):>6} {number(site[1]):>6}"
                         f"  {number(bump[0]):>8} {number(bump[1]):>8}  {len(expected):>5} {len(top_points):>5}  {status}")
        extra = []
        for bump, points in sorted(bumps[rail].items()):
            if bump in used or not any(macro.name in feeders for feeders in points.values()):
                continue
            count = sum(macro.name in feeders for feeders in points.values())
            site = macro.to_block(*bump)
            extra.append(bump)
            owners.setdefault((rail, bump), macro.name + "+")
            table.append(f"{macro.name:8} {macro.orient:6} {rail:4} {number(site[0]):>6} {number(site[1]):>6}"
                         f"  {number(bump[0]):>8} {number(bump[1]):>8}  {0:>5} {count:>5}  extra, not in the block's analysis")
        origin = f"({number(macro.x)}, {number(macro.y)})"
        summary.append(f"{macro.name:8} {macro.orient:6} {origin:18} {rail:4} "
                       f"{len(own_sites[rail]):>5} {matched:>7} {len(extra):>5}")


# picture of the die, north up, one character every 25 um
def mark(rail, bump):
    points = bumps[rail].get(bump)
    if points is None:
        return "."
    name = owners.get((rail, bump), "")
    if name:
        return name[-1] if not name.endswith("+") else "*"
    feeders = set().union(*points.values())
    if any(feeder.startswith("u_dac") for feeder in feeders):
        return "d"
    return "t"


start_x = min(lattice["VDD"][0], lattice["VSS"][0])
start_y = min(lattice["VDD"][1], lattice["VSS"][1])
columns = [round(start_x + 25.0 * step, 3) for step in range(int((die_x[1] - start_x) // 25.0) + 1)]
rows = [round(start_y + 25.0 * step, 3) for step in range(int((die_y[1] - start_y) // 25.0) + 1)]
picture = []
for y in reversed(rows):
    cells = []
    for x in columns:
        rail = next((rail for rail in lattice if on_lattice(rail, x, y)), None)
        cells.append(mark(rail, key(x, y)) if rail else " ")
    picture.append(f"{number(y):>8}  " + " ".join(cells))

report = [
    f"Bump map of seg_quad from {database}, against the block's own sources in {block_power}",
    "",
    f"VDD lattice x = {number(lattice['VDD'][0])} + 50i, y = {number(lattice['VDD'][1])} + 50j; "
    f"VSS lattice x = {number(lattice['VSS'][0])} + 50i, y = {number(lattice['VSS'][1])} + 50j (um)",
    f"VDD {len(bumps['VDD'])} bumps, VSS {len(bumps['VSS'])} bumps",
    "",
    f"{'instance':8} {'orient':6} {'origin':18} {'rail':4} {'sites':>5} {'matched':>7} {'extra':>5}",
    *summary,
    "",
    "Each block's own sites (block-relative, um) with the top's bump over them, and the feed points on",
    "the block's own pins from the block's analysis and from the top's. An extra bump sits on the die",
    "lattice at the block's edge, where the block's own analysis had none, and only adds feed points.",
    "",
    f"{'instance':8} {'orient':6} {'rail':4} {'bx':>6} {'by':>6}  {'die x':>8} {'die y':>8}  {'block':>5} {'top':>5}  status",
    *table,
    "",
    "Die from the north, VDD and VSS bumps interleaved every 25 um: 0 to 3 a block's own site on u_chN,",
    "* an extra bump on a block's pins, d a DAC stand-in, t the top's straps only, . no metal under the pad.",
    "",
    *picture,
    "          " + " ".join(f"{index % 10}" for index in range(len(columns))),
    f"          column k at x = {number(start_x)} + 25k",
    "",
    "PASS every block's sites match" if not failures else f"FAIL {len(failures)} sites differ",
]
os.makedirs(os.path.dirname(bump_map) or ".", exist_ok=True)
with open(bump_map, "w") as file:
    file.write("\n".join(report) + "\n")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"FAIL {len(failures)} block sites do not land as in the block's own analysis, see {bump_map}")

lines = [
    f"# generated by flow/quad/bumps.py from {database}",
    f"# die {die_x[1] - die_x[0]:.3f} by {die_y[1] - die_y[0]:.3f} um; VDD bumps at x = "
    f"{number(lattice['VDD'][0])} + 50i, y = {number(lattice['VDD'][1])} + 50j, VSS bumps at x = "
    f"{number(lattice['VSS'][0])} + 50i, y = {number(lattice['VSS'][1])} + 50j",
    RULES.rstrip("\n"),
    "[power]",
]
for rail, sites in bumps.items():
    lines.append(f"sources.{rail} = [")
    for points in sites.values():
        lines.append("    " + ", ".join(f'["{LAYER}", {number(x)}, {number(y)}]' for x, y in points) + ",")
    lines.append("]")
with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"wrote {output}")
print(f"every block's own sites land on the lattice with the same feed points, map in {bump_map}")
