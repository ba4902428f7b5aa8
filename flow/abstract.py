import re
import sys

import klayout.db as db

def_file, raw_file, tech_file, lef_file = sys.argv[1:5]
unit = 1000


def microns(value):
    return f"{value / unit:g}"


def box(words):
    return db.Box(*(round(float(value) * unit) for value in words))


# the die of the L from the DEF
text = open(def_file).read()
match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
if not match:
    sys.exit(f"{def_file} has no DIEAREA")
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match[1])]
if len(points) != 6:
    sys.exit(f"the die of {def_file} has {len(points)} corners, not the six of an L")
outline = db.Region(db.Polygon(points))
notch = db.Region(outline.bbox()) - outline
corner = notch.bbox()
if notch.count() != 1 or not notch.is_box() or corner.right != outline.bbox().right or corner.top != outline.bbox().top:
    sys.exit(f"the die of {def_file} is not a rectangle with its north-east corner cut out")

# DEF pins in absolute coordinates
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit(f"{def_file} has no PINS section")
def_pins = {}
for entry in re.split(r"\n\s*- ", "\n" + section[1])[1:]:
    name = entry.split()[0]
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    shapes = []
    for port in entry.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place or place[3] != "N":
            sys.exit(f"pin {name} of {def_file} is not placed with orientation N")
        x, y = int(place[1]), int(place[2])
        for layer, left, bottom, right, top in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.append((layer, db.Box(x + int(left), y + int(bottom), x + int(right), y + int(top))))
    if not direction or not shapes:
        sys.exit(f"pin {name} of {def_file} could not be read")
    def_pins[name] = (direction[1], sorted(shapes, key=str))

# write_abstract_lef covers the bounding box, so each obstruction is cut down to the L
body = text[text.index("\nVIAS"):] if "\nVIAS" in text else text[text.index("\nCOMPONENTS"):]
body = re.sub(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", "", body, flags=re.M | re.S)
pad_used = re.search(r"\bPad\b", body) is not None
output = []
in_obstructions = False
layer = None
for line in open(raw_file).read().splitlines():
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstructions = True
    elif in_obstructions and words[:1] == ["END"]:
        in_obstructions = False
    elif in_obstructions and words[:1] == ["LAYER"]:
        layer = words[1]
        # Pad stays open where the block draws nothing on it, because the chip's bumps reach the M9 straps through it.
        if layer == "Pad" and not pad_used:
            continue
    elif in_obstructions and words[:1] == ["RECT"]:
        if layer == "Pad" and not pad_used:
            continue
        indent = line[:len(line) - len(line.lstrip())]
        for piece in (db.Region(box(words[1:5])) & outline).decompose_trapezoids_to_region().each():
            part = piece.bbox()
            output.append(f"{indent}RECT {microns(part.left)} {microns(part.bottom)} {microns(part.right)} {microns(part.top)} ;")
        continue
    output.append(line)

# read the result back
lef_pins = {}
obstructions = []
layers = set()
size = None
name = None
layer = None
in_obstructions = False
for line in output:
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (round(float(words[1]) * unit), round(float(words[3]) * unit))
    elif words[0] == "PIN":
        name = words[1]
        lef_pins[name] = ["", []]
    elif words[0] == "DIRECTION" and name:
        lef_pins[name][0] = words[1]
    elif words[0] == "OBS":
        in_obstructions = True
    elif words[0] == "LAYER" and len(words) == 2:
        layer = words[1]
        layers.add(layer)
    elif words[0] == "RECT" and in_obstructions:
        obstructions.append((layer, box(words[1:5])))
    elif words[0] == "RECT" and name:
        lef_pins[name][1].append((layer, box(words[1:5])))
    elif words[0] == "END" and len(words) > 1 and words[1] == name:
        name = None
    elif words[0] == "END" and in_obstructions:
        in_obstructions = False

# outline, notch, layers, obstructions and every pin against the DEF
failures = []
if size != (outline.bbox().width(), outline.bbox().height()):
    failures.append(f"SIZE {size} is not the die's bounding box {outline.bbox()}")
tech_layers = set(re.findall(r"^LAYER (\S+)", open(tech_file).read(), re.M))
unknown = sorted(layers - tech_layers)
if unknown:
    failures.append(f"the layers {unknown} are not in {tech_file}")
over = [(layer, shape) for layer, shape in obstructions if not (db.Region(shape) & notch).is_empty()]
if over:
    failures.append(f"{len(over)} obstructions lie over the notch, the first {over[0][1]} on {over[0][0]}")
outside = [(layer, shape) for layer, shape in obstructions if not (db.Region(shape) - outline).is_empty()]
if outside:
    failures.append(f"{len(outside)} obstructions reach outside the L, the first {outside[0][1]} on {outside[0][0]}")
for layer in [f"M{index}" for index in range(1, 8)]:
    covered = db.Region([shape for name, shape in obstructions if name == layer])
    if not (outline - covered).is_empty():
        failures.append(f"the obstructions on {layer} leave part of the L open")
for name in sorted(set(def_pins) | set(lef_pins)):
    if name not in lef_pins:
        failures.append(f"pin {name} of the DEF is missing from the abstract")
    elif name not in def_pins:
        failures.append(f"pin {name} of the abstract is not in the DEF")
    elif lef_pins[name][0] != def_pins[name][0]:
        failures.append(f"pin {name} is {lef_pins[name][0]} in the abstract and {def_pins[name][0]} in the DEF")
    elif sorted(lef_pins[name][1], key=str) != def_pins[name][1]:
        failures.append(f"pin {name} has other shapes in the abstract than in the DEF")
edges = outline.edges()
for name, (direction, shapes) in def_pins.items():
    if direction != "INOUT" and not any(not edges.interacting(db.Region(shape)).is_empty() for layer, shape in shapes):
        failures.append(f"signal pin {name} does not touch the outline")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
open(lef_file, "w").write("\n".join(output) + "\n")
print(f"{lef_file}: {len(lef_pins)} pins as in the DEF, {len(obstructions)} obstructions on the L, "
      f"notch {corner} open, Pad {'obstructed' if pad_used else 'open'}")
