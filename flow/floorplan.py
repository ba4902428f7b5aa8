import os

import odb
import openroad

import outline

build = os.environ["BUILD_DIR"]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{build}/1_synth.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
openroad.set_thread_count(int(os.environ["THREADS"]))


def tcl(command):
    # evalTclString reports a failed command only in its result
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        raise SystemExit(f"{command}: {design.evalTclString('set message')}")


def to_dbu(microns):
    return int(round(microns * dbu))


def area_of(master):
    return master.getWidth() * master.getHeight() / dbu**2


# netlist area
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cell_area = sum(area_of(inst.getMaster()) for inst in instances if not inst.getMaster().isBlock())
macro_area = sum(area_of(inst.getMaster()) for inst in macros)

# outline
width = outline.WIDTH
height = outline.HEIGHT
margin = outline.CORE_MARGIN
notch_x = width - outline.NOTCH_WIDTH
notch_y = height - outline.NOTCH_HEIGHT
die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
core = [(margin, margin), (width - margin, margin), (width - margin, notch_y - margin),
        (notch_x - margin, notch_y - margin), (notch_x - margin, height - margin), (margin, height - margin)]
core_area = (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * (height - notch_y)


def polygon(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{{polygon(die)}}} -core_area {{{polygon(core)}}}")
tcl(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

print(f"outline: W {width:.3f} um, H {height:.3f} um, notch {width - notch_x:.3f} by {height - notch_y:.3f} um")
print(f"area: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core of the L {core_area:.0f} um2, "
      f"die of the L {width * height - (width - notch_x) * (height - notch_y):.0f} um2")
print(f"utilization at the floorplan: {100 * (cell_area + macro_area) / core_area:.1f}%")

# macros
halo = 2.0
column_gap = 4.32
if outline.VARIANT == "compact":
    # The left column stands at the west edge, with the host logic above it. An 8 um host strip
    # beside it filled up and could not legalize the hold buffers of the clock tree stage.
    channel = 30.0
    west_strip = halo
    channel_density = 65
else:
    channel = 30.0
    west_strip = 35.0
    channel_density = 50
tables = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"), key=lambda inst: inst.getName())
patterns = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
if len(tables) != 5 or len(patterns) != 1:
    raise SystemExit(f"expected five fakeram7_64x256 and one fakeram_256x64, found {len(tables)} and {len(patterns)}")

table_width = tables[0].getMaster().getWidth() / dbu
table_height = tables[0].getMaster().getHeight() / dbu
left_x = margin + west_strip
right_x = left_x + table_width + channel
bottom_y = margin + halo


def place(inst, x, y, orientation):
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    odb.dbBox_create(inst, to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo))


# Every table has its pins on one vertical edge with the read outputs in the
# lowest 12.3 um. The left column is mirrored in y so that its pins face east,
# and neighbours in a column are mirrored in x so that the output windows take
# turns at the bottom and the top of the macros along the channel.
for row, inst in enumerate(tables[:3]):
    place(inst, left_x, bottom_y + row * (table_height + column_gap), "R180" if row % 2 == 0 else "MY")
for row, inst in enumerate(tables[3:]):
    place(inst, right_x, bottom_y + row * (table_height + column_gap), "R0" if row % 2 == 0 else "MX")

pattern = patterns[0]
pattern_width = pattern.getMaster().getWidth() / dbu
pattern_height = pattern.getMaster().getHeight() / dbu
if outline.VARIANT == "compact":
    # pattern sram in the south-east corner, pins west toward the victim source and the lanes
    place(pattern, width - margin - halo - pattern_width, bottom_y, "R0")
else:
    # pattern sram in the north-west corner, pins east toward the sources
    place(pattern, margin + halo, height - margin - halo - pattern_height, "MY")

for inst in macros:
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")

# keep-outs
# The channel keeps room for the table registers, the crosstalk sum and the
# hold buffers on the sram inputs, so it is only half open to other logic.
# The gaps inside a column are too narrow for useful logic and stay empty.
def blockage(x_low, y_low, x_high, y_high, density=None):
    shape = odb.dbBlockage_create(block, to_dbu(x_low), to_dbu(y_low), to_dbu(x_high), to_dbu(y_high))
    shape.setSoft()
    if density is not None:
        shape.setMaxDensity(density)


def edges(inst):
    box = inst.getBBox()
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


left = [edges(inst) for inst in tables[:3]]
right = [edges(inst) for inst in tables[3:]]
blockage(left[0][2] + halo, left[0][1], right[0][0] - halo, left[-1][3], channel_density)
for column in (left, right):
    for lower, upper in zip(column, column[1:]):
        blockage(lower[0], lower[3], lower[2], upper[1])

# pins
pin_depth = 0.192
corner_gap = 2.0
horizontal = tech.getDB().getTech().findLayer("M4")
vertical = tech.getDB().getTech().findLayer("M5")


def tracks(layer, axis):
    grid = block.findTrackGrid(layer)
    return sorted(grid.getGridY() if axis == "y" else grid.getGridX())


track_y = tracks(horizontal, "y")
track_x = tracks(vertical, "x")


def nearest(grid, value):
    return min(grid, key=lambda track: abs(track - value))


def bus(name, high, low):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def spread(names, start, end):
    step = (end - start) / max(len(names) - 1, 1)
    return [(name, start + step * index) for index, name in enumerate(names)]


def place_pin(name, edge, position):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"port {name} not found")
    offset, inward = edge
    if inward in ("east", "west"):
        layer = horizontal
        y = nearest(track_y, to_dbu(position))
        half = layer.getWidth() // 2
        x_low = offset if inward == "east" else offset - to_dbu(pin_depth)
        box = (x_low, y - half, x_low + to_dbu(pin_depth), y + half)
    else:
        layer = vertical
        x = nearest(track_x, to_dbu(position))
        half = layer.getWidth() // 2
        y_low = offset if inward == "north" else offset - to_dbu(pin_depth)
        box = (x - half, y_low, x + half, y_low + to_dbu(pin_depth))
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


west_edge = (0, "east")
south_edge = (0, "north")
notch_west_edge = (to_dbu(notch_x), "west")
notch_south_edge = (to_dbu(notch_y), "south")

# sample bus around the notch: samples 0 to 15 north to south, 16 to 31 west to east
for name, y in spread(bus("dac_data", 127, 0), height - corner_gap, notch_y + corner_gap):
    place_pin(name, notch_west_edge, y)
place_pin("dac_marker", notch_west_edge, notch_y + corner_gap / 2)
for name, x in spread(bus("dac_data", 255, 128), notch_x + corner_gap, width - corner_gap):
    place_pin(name, notch_south_edge, x)

# host bus and frame sync on the west edge, below the pattern sram
west_ports = (["frame_sync"] + bus("ahb_hwdata", 31, 0) + bus("ahb_haddr", 15, 0) + bus("ahb_hsize", 2, 0)
              + bus("ahb_htrans", 1, 0) + ["ahb_hwrite", "ahb_hsel", "ahb_hready", "ahb_hresetn", "clk_fab",
                                           "ahb_hreadyout", "ahb_hresp"] + bus("ahb_hrdata", 31, 0))
# below the pattern sram in 1.0, above the left column in the compact outline
if outline.VARIANT == "compact":
    west_span = (left[-1][3] + halo + corner_gap, height - margin - corner_gap)
else:
    west_span = (margin + corner_gap, pattern.getBBox().yMin() / dbu - halo - corner_gap)
for name, y in spread(west_ports, *west_span):
    place_pin(name, west_edge, y)

# sample clock and reset below the channel, test bus on the rest of the south edge
channel_middle = (left[0][2] + right[0][0]) / 2
place_pin("clk_smp", south_edge, channel_middle)
place_pin("smp_rst_n", south_edge, channel_middle - 2)
place_pin("scan_en", south_edge, channel_middle + 2)
if outline.VARIANT == "compact":
    # the west strip is too narrow for the chain heads: both halves of the test bus lie east of the tables
    middle = (right[0][2] + width) / 2
    for name, x in spread(bus("scan_in", 31, 0), right[0][2] + corner_gap, middle - corner_gap / 2):
        place_pin(name, south_edge, x)
    for name, x in spread(bus("scan_out", 31, 0), middle + corner_gap / 2, width - corner_gap):
        place_pin(name, south_edge, x)
else:
    for name, x in spread(bus("scan_in", 31, 0), margin + corner_gap, left[0][0] - corner_gap):
        place_pin(name, south_edge, x)
    for name, x in spread(bus("scan_out", 31, 0), right[0][2] + corner_gap, width - corner_gap):
        place_pin(name, south_edge, x)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"ports without a pin: {' '.join(unplaced)}")

# taps and power
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {halo} -halo_width_y {halo}")
tcl("source flow/pdn.tcl")
tcl("check_power_grid -net VDD")
tcl("check_power_grid -net VSS")

design.writeDb(f"{build}/2_floorplan.odb")
