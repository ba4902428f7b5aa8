import argparse
import os
import subprocess
import sys

import numpy
import openroad

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
LIMITS = (0.5, 0.8, 1.0)
PALETTE = ("#e4e4e4", "#f2d43a", "#f08a24", "#d42a1e", "#ffffff", "#000000", "#1f4fbf")
LIGHT, YELLOW, ORANGE, RED, BLANK, OUTLINE, MACRO = range(len(PALETTE))
LONGER_SIDE = 800
LINE = 15

parser = argparse.ArgumentParser(prog="openroad -python -exit flow/congestion_image.py")
parser.add_argument("database")
parser.add_argument("image")
arguments = parser.parse_args()
database = arguments.database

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
die = block.getDieArea()

# gcell grid and route guides
grid = block.getGCellGrid()
if grid is None or not grid.getGridX() or not grid.getGridY():
    sys.exit(f"FAIL {database} has no gcell grid")
if not any(net.getGuides() for net in block.getNets()):
    sys.exit(f"FAIL {database} has no route guides")
x_edges = sorted(set(grid.getGridX()) | {die.xMax()})
y_edges = sorted(set(grid.getGridY()) | {die.yMax()})
columns, rows = len(x_edges) - 1, len(y_edges) - 1

# router usage and capacity
# The global router saves its own track usage and capacity for every gcell and layer in the
# database, the numbers that the GUI routing congestion heat map shows. It counts blocked tracks
# as used, so the capacity derating and the macros raise the ratio even where no wire runs.
capacity = numpy.zeros((len(LAYERS), columns, rows))
usage = numpy.zeros((len(LAYERS), columns, rows))
for index, name in enumerate(LAYERS):
    layer = block.getTech().findLayer(name)
    if layer is None:
        sys.exit(f"FAIL {database}: no layer {name}")
    for column in range(columns):
        for row in range(rows):
            capacity[index, column, row] = grid.getCapacity(layer, column, row)
            usage[index, column, row] = grid.getUsage(layer, column, row)
    if not capacity[index].any():
        sys.exit(f"FAIL {database}: the global router saved no capacity on {name}")
overflow = numpy.maximum(usage - capacity, 0).sum(axis=(1, 2))

# worst ratio over the layers
with numpy.errstate(divide="ignore", invalid="ignore"):
    ratio = numpy.where(capacity > 0, usage / capacity, numpy.where(usage > 0, numpy.inf, 0.0))
worst = ratio.max(axis=0)
worst_layer = ratio.argmax(axis=0)

# gcells whose centre lies inside the die outline
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
centre_x = (numpy.array(x_edges[:-1]) + numpy.array(x_edges[1:]))[:, None] / 2
centre_y = (numpy.array(y_edges[:-1]) + numpy.array(y_edges[1:]))[None, :] / 2
inside = numpy.zeros((columns, rows), dtype=bool)
for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
    if y0 != y1:
        inside ^= ((y0 > centre_y) != (y1 > centre_y)) & (centre_x < x0 + (centre_y - y0) * (x1 - x0) / (y1 - y0))
if not inside.any():
    sys.exit(f"FAIL {database}: no gcell lies inside the die outline")

# macro gcells
macro_boxes = [instance.getBBox() for instance in block.getInsts() if instance.getMaster().isBlock()]
in_macro = numpy.zeros((columns, rows), dtype=bool)
for box in macro_boxes:
    in_macro |= ((centre_x > box.xMin()) & (centre_x < box.xMax())) & ((centre_y > box.yMin()) & (centre_y < box.yMax()))

# summary
# Macro gcells are full on M2-M4 by their obstructions, so shares and the worst gcell are also
# given for the gcells outside them.
count = int(inside.sum())
above_80 = 100 * (worst[inside] > 0.8).sum() / count
above_100 = 100 * (worst[inside] > 1.0).sum() / count
open_cells = inside & ~in_macro
if not open_cells.any():
    open_cells = inside
open_80 = 100 * (worst[open_cells] > 0.8).sum() / open_cells.sum()
open_full = 100 * (worst[open_cells] >= 1.0).sum() / open_cells.sum()
column, row = numpy.unravel_index(numpy.where(open_cells, worst, -1).argmax(), worst.shape)
layer_index = worst_layer[column, row]
worst_name = LAYERS[layer_index]
worst_place = f"({x_edges[column] / dbu:.2f}, {y_edges[row] / dbu:.2f}) um"
overflow_text = ", ".join(f"{name} {int(tracks)}" for name, tracks in zip(LAYERS, overflow))
print(f"{database}: {count} gcells, {above_80:.1f}% above 80%, {above_100:.1f}% above 100%, "
      f"outside macros {open_80:.1f}% above 80% and {open_full:.1f}% full, worst {worst[column, row]:.2f} "
      f"on {worst_name} ({usage[layer_index, column, row]:.0f} of {capacity[layer_index, column, row]:.0f} tracks) "
      f"at gcell {worst_place}, overflow {overflow_text}")

# gcell map
width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
scale = LONGER_SIDE / max(width, height)
pixels_x, pixels_y = round(width * scale), round(height * scale)
pixel_columns = numpy.searchsorted(x_edges, die.xMin() + (numpy.arange(pixels_x) + 0.5) / scale, "right") - 1
pixel_rows = numpy.searchsorted(y_edges, die.yMax() - (numpy.arange(pixels_y) + 0.5) / scale, "right") - 1
bands = numpy.where(inside, numpy.searchsorted(LIMITS, worst), BLANK)
texts = [
    f"{block.getName()}  {width / dbu:.3f} x {height / dbu:.3f} um, {count} gcells inside the die",
    f"router usage/capacity, worst of {LAYERS[0]}-{LAYERS[-1]}: {above_80:.1f}% above 80%, "
    f"{above_100:.1f}% above 100%",
    f"outside macros {open_80:.1f}% above 80% and {open_full:.1f}% full, overflow {int(overflow.sum())} tracks",
    "",
    "usage and capacity are the global router's own, saved per gcell in the database",
    "blocked tracks count as used: derating, macros (full on M2-M4), pins, straps",
]
strip = len(texts) * LINE + 10
canvas = numpy.full((pixels_y + strip, pixels_x), BLANK, dtype=numpy.uint8)
canvas[:pixels_y] = bands[pixel_columns[None, :], pixel_rows[:, None]]


def draw(x0, y0, x1, y1, colour, thickness):
    column_0, row_0 = (x0 - die.xMin()) * scale, (die.yMax() - y0) * scale
    column_1, row_1 = (x1 - die.xMin()) * scale, (die.yMax() - y1) * scale
    steps = int(max(abs(column_1 - column_0), abs(row_1 - row_0))) + 1
    for offset in range(thickness):
        line_columns = numpy.linspace(column_0, column_1, steps).astype(int) - offset * (y0 != y1)
        line_rows = numpy.linspace(row_0, row_1, steps).astype(int) - offset * (x0 != x1)
        canvas[numpy.clip(line_rows, 0, pixels_y - 1), numpy.clip(line_columns, 0, pixels_x - 1)] = colour


for box in macro_boxes:
    corners = [(box.xMin(), box.yMin()), (box.xMax(), box.yMin()), (box.xMax(), box.yMax()), (box.xMin(), box.yMax())]
    for start, end in zip(corners, corners[1:] + corners[:1]):
        draw(*start, *end, MACRO, 1)
for start, end in zip(points, points[1:] + points[:1]):
    draw(*start, *end, OUTLINE, 2)

# legend swatches beside the fourth text line
labels = ("below 50%", "50-80%", "80-100%", "above 100%", "macro")
swatch_top = pixels_y + 3 * LINE + 8
for position, band in enumerate((LIGHT, YELLOW, ORANGE, RED, MACRO)):
    left = 8 + position * 100
    canvas[swatch_top:swatch_top + 10, left:left + 10] = band
    if band == MACRO:
        canvas[swatch_top + 1:swatch_top + 9, left + 1:left + 9] = BLANK

# picture
# The map is written as a PPM and ImageMagick adds the text, because the OpenROAD Python has
# no imaging module.
colours = numpy.array([[int(code[i:i + 2], 16) for i in (1, 3, 5)] for code in PALETTE], dtype=numpy.uint8)
command = ["convert", "-", "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black"]
for number, text in enumerate(texts):
    if text:
        command += ["-annotate", f"+8+{pixels_y + (number + 1) * LINE}", text]
for position, label in enumerate(labels):
    command += ["-annotate", f"+{22 + position * 100}+{pixels_y + 4 * LINE}", label]
command.append(arguments.image)
picture = f"P6 {pixels_x} {pixels_y + strip} 255\n".encode() + colours[canvas].tobytes()
try:
    result = subprocess.run(command, input=picture, capture_output=True)
except OSError as error:
    sys.exit(f"FAIL cannot run convert: {error}")
if result.returncode != 0 or not os.path.isfile(arguments.image):
    sys.exit(f"FAIL convert could not write {arguments.image}: {result.stderr.decode().strip()}")
