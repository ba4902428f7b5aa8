import re
import sys

import klayout.db as db

lef_file = sys.argv[1]
unit = 1000
# clear space beside each strap in its corridor
MARGIN = 400


def box(words):
    return db.Box(*(round(float(value) * unit) for value in words))


def microns(value):
    return f"{value / unit:g}"


text = open(lef_file).read()

# the supply straps, which the block gives as M9 pins
straps = []
for net in ("VDD", "VSS"):
    body = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL {lef_file} has no pin {net}")
    layers = set(re.findall(r"LAYER (\S+) ;", body[1]))
    if layers != {"M9"}:
        sys.exit(f"FAIL pin {net} of {lef_file} lies on {sorted(layers)}, not on M9 alone")
    straps += [box(words.split()) for words in re.findall(r"RECT\s+([^;]+);", body[1])]

# The chip's M9 straps reach the block's pins along corridors cut into the M9 obstruction, each
# as wide as its strap and a margin, and from edge to edge of the L. Without them a chip strap
# over a pin lies in the obstruction, and the block stays apart from the chip's grid.
section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not section:
    sys.exit(f"FAIL {lef_file} has no OBS")
blocks = re.split(r"(?=^    LAYER )", section[1], flags=re.M)
m9 = [block for block in blocks if block.startswith("    LAYER M9 ;")]
if len(m9) != 1:
    sys.exit(f"FAIL {lef_file} has {len(m9)} M9 obstructions, not one")
obstruction = db.Region([box(words.split()) for words in re.findall(r"RECT\s+([^;]+);", m9[0])])
outline = obstruction.bbox()
corridors = db.Region()
for strap in straps:
    column = db.Region(db.Box(strap.left - MARGIN, outline.bottom, strap.right + MARGIN, outline.top)) & obstruction
    for piece in column.each():
        if not piece.bbox().overlaps(strap):
            continue
        corridors.insert(piece)
opened = (obstruction - corridors).decompose_trapezoids_to_region()
if (opened & db.Region(straps)).area() != 0:
    sys.exit("FAIL a supply strap is still under the M9 obstruction")
rects = "".join(f"     RECT {microns(piece.bbox().left)} {microns(piece.bbox().bottom)} "
                f"{microns(piece.bbox().right)} {microns(piece.bbox().top)} ;\n" for piece in opened.each())
text = text.replace(m9[0], "    LAYER M9 ;\n" + rects)
open(lef_file, "w").write(text)
print(f"{lef_file}: {len(straps)} supply straps open on M9, {opened.count()} obstructions left there")
