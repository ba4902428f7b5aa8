import re
import sys

import klayout.db as db

def_file, lef_file = sys.argv[1], sys.argv[2]
unit = 1000

# the die of the L from the DEF
text = open(def_file).read()
match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
if not match:
    sys.exit(f"{def_file} has no DIEAREA")
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match[1])]
outline = db.Region(db.Polygon(points))
if len(points) != 6:
    sys.exit(f"the die of {def_file} has {len(points)} corners, not the six of an L")
notch = db.Region(outline.bbox()) - outline


def microns(value):
    return f"{value / unit:g}"


# write_abstract_lef covers the bounding box, so each obstruction is cut down to the L
lines = open(lef_file).read().splitlines()
output = []
in_obstructions = False
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstructions = True
    elif in_obstructions and words[:1] == ["END"]:
        # OVERLAP goes last, because a reader whose technology LEF lacks the layer drops the rest of the section
        hull = " ".join(f"{microns(point.x)} {microns(point.y)}" for point in points)
        output += ["    LAYER OVERLAP ;", f"      POLYGON {hull} ;"]
        in_obstructions = False
    elif in_obstructions and words[:1] == ["RECT"]:
        box = db.Box(*(round(float(value) * unit) for value in words[1:5]))
        indent = line[:len(line) - len(line.lstrip())]
        for piece in (db.Region(box) & outline).decompose_trapezoids_to_region().each():
            part = piece.bbox()
            output.append(f"{indent}RECT {microns(part.left)} {microns(part.bottom)} {microns(part.right)} {microns(part.top)} ;")
        continue
    output.append(line)

# the result must be an L, with nothing over the notch
failures = []
obstructions = []
in_obstructions = False
for line in output:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstructions = True
    elif in_obstructions and words[:1] == ["END"]:
        in_obstructions = False
    elif in_obstructions and words[:1] == ["RECT"]:
        obstructions.append(db.Box(*(round(float(value) * unit) for value in words[1:5])))
over = [box for box in obstructions if not (db.Region(box) & notch).is_empty()]
if over:
    failures.append(f"{len(over)} obstructions lie over the notch, the first at {over[0]}")
if not obstructions:
    failures.append("the abstract has no obstruction")
if not any(line.split()[:2] == ["LAYER", "OVERLAP"] for line in output):
    failures.append("the abstract has no OVERLAP outline")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
open(lef_file, "w").write("\n".join(output) + "\n")
print(f"{lef_file}: {len(obstructions)} obstructions on the L, notch {notch.bbox()} open")
