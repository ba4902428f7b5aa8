import argparse
import collections
import json
import os
import re
import shlex
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF of the design that is handed over")
parser.add_argument("chains", help="chain order that the scan stitch writes (reports/scan_chains.txt)")
parser.add_argument("signoff", help="output folder of the sign-off run of that design")
parser.add_argument("views", help="timing folder of its hand-off views")
parser.add_argument("output")
parser.add_argument("--run", required=True, help="name of the run that built the design, as the run records give it")
arguments = parser.parse_args()

failures = []
modes = ["func", "shift"]
corners = ["ss", "tt", "ff"]


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} is missing")
    return open(path).read()


def bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def um(value):
    return f"{value / unit:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title} (generated)", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


# outline
text = read(arguments.def_file)
source = os.path.basename(arguments.def_file)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)[1]
unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
area = re.search(r"^DIEAREA (.*);", text, re.M)
die = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area[1] if area else "")]
if len(die) != 6:
    sys.exit(f"FAIL the die of {source} has {len(die)} corners, not the six of an L")
right = max(x for x, y in die)
top = max(y for x, y in die)
inner = [(x, y) for x, y in die if 0 < x < right and 0 < y < top]
if min(die) != (0, 0) or len(inner) != 1 or (inner[0][0], top) not in die or (right, inner[0][1]) not in die:
    sys.exit(f"FAIL the die of {source} is not a rectangle with its north-east corner cut out")
notch_x, notch_y = inner[0]

# every edge of the L, counter-clockwise from the origin
edges = [("south", "y", 0, 0, right), ("east", "x", right, 0, notch_y), ("notch south", "y", notch_y, notch_x, right),
         ("notch west", "x", notch_x, notch_y, top), ("north", "y", top, 0, notch_x), ("west", "x", 0, 0, top)]


def edge_of(layer, left, bottom, box_right, box_top):
    # a pin lies inside the L and touches one edge with one side of its shape
    for name, axis, at, low, high in edges:
        if axis == "x" and at in (left, box_right) and low <= bottom and box_top <= high:
            return name
        if axis == "y" and at in (bottom, box_top) and low <= left and box_right <= high:
            return name
    return None


# signal pins
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit(f"FAIL {source} has no PINS section")
pins = {}
for entry in re.split(r"\n\s*- ", "\n" + section[1])[1:]:
    name = entry.split()[0]
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", entry)
    shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    direction = re.search(r"\+ DIRECTION (INPUT|OUTPUT) ", entry)
    if not place or len(shapes) != 1 or not direction:
        failures.append(f"pin {name}: not one shape, an N placement and a direction")
        continue
    x, y = int(place[1]), int(place[2])
    layer, left, bottom, box_right, box_top = shapes[0]
    edge = edge_of(layer, x + int(left), y + int(bottom), x + int(box_right), y + int(box_top))
    if edge is None:
        failures.append(f"pin {name} at ({um(x)}, {um(y)}) lies on no edge of the outline")
        continue
    pins[name] = (edge, layer, x, y, direction[1].lower())
if not pins:
    failures.append(f"{source} has no signal pin")

# pin groups: one bus or one single port on one edge
groups = collections.defaultdict(list)
for name, (edge, layer, x, y, direction) in pins.items():
    base, index = bus(name)
    groups[(edge, base)].append((index or 0, layer, x, y))
edge_names = [edge[0] for edge in edges]
vertical_edges = {name for name, axis, *rest in edges if axis == "x"}


def along(edge, x, y):
    return y if edge in vertical_edges else x


pin_rows = []
for (edge, base), members in sorted(groups.items(), key=lambda item: (
        edge_names.index(item[0][0]), min(along(item[0][0], *member[2:]) for member in item[1]))):
    members.sort()
    positions = [along(edge, x, y) for index, layer, x, y in members]
    steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
    if len(members) == 1:
        bits, order, pitch = f"``{base}``", "", ""
    else:
        bits = f"``{base}[{members[-1][0]}:{members[0][0]}]``"
        toward = ("north", "south") if edge in vertical_edges else ("east", "west")
        if all(step > 0 for step in steps):
            order = f"rising to the {toward[0]}"
        elif all(step < 0 for step in steps):
            order = f"rising to the {toward[1]}"
        else:
            order = "not in bit order"
            failures.append(f"{base} on the {edge} edge is not in bit order")
        spacing = sorted({abs(step) for step in steps})
        pitch = um(spacing[0]) if len(spacing) == 1 else f"{um(spacing[0])} to {um(spacing[-1])}"
    first = members[0]
    last = members[-1]
    pin_rows.append([bits, edge, ", ".join(sorted({member[1] for member in members})), order, pitch,
                     f"{um(first[2])}, {um(first[3])}", f"{um(last[2])}, {um(last[3])}" if len(members) > 1 else ""])

# M8 and M9 straps of the grid
straps = collections.defaultdict(list)
special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
if not special:
    sys.exit(f"FAIL {source} has no SPECIALNETS section")
for entry in re.split(r"\n\s*- ", "\n" + special[1])[1:]:
    net = entry.split()[0]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if int(width):
            straps[(net, layer)].append((int(width), int(x1), int(y1), int(x2), int(y2)))
strap_rows = []
for net, layer in sorted(straps, key=lambda key: (key[1], key[0])):
    shapes = straps[(net, layer)]
    vertical = all(x1 == x2 for width, x1, y1, x2, y2 in shapes)
    if not vertical and not all(y1 == y2 for width, x1, y1, x2, y2 in shapes):
        failures.append(f"the {layer} straps of {net} run both ways")
        continue
    axis = "x" if vertical else "y"
    centres = sorted({x1 if vertical else y1 for width, x1, y1, x2, y2 in shapes})
    steps = sorted({later - earlier for earlier, later in zip(centres, centres[1:])})
    widths = sorted({width for width, *rest in shapes})
    strap_rows.append([f"``{net}``", layer, "vertical" if vertical else "horizontal", str(len(centres)),
                       "/".join(um(width) for width in widths), "/".join(um(step) for step in steps),
                       f"{axis} = {um(centres[0])}", f"{axis} = {um(centres[-1])}"])
for net in ("VDD", "VSS"):
    for layer in ("M8", "M9"):
        if (net, layer) not in straps:
            failures.append(f"{source} has no {layer} strap of {net}")

# scan chains as stitched
chain_lengths = collections.Counter()
for line in read(arguments.chains).splitlines()[1:]:
    words = line.split()
    if len(words) != 3 or not words[0].isdigit():
        failures.append(f"{arguments.chains}: unread line {line!r}")
        continue
    chain_lengths[int(words[0])] += 1
if sorted(chain_lengths) != list(range(32)):
    failures.append(f"{arguments.chains} holds the chains {sorted(chain_lengths)}, not 0 to 31")
by_length = collections.defaultdict(list)
for chain, length in sorted(chain_lengths.items()):
    by_length[length].append(chain)


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in spans)


chain_rows = [[str(length), str(len(chains)), ranges(chains)] for length, chains in sorted(by_length.items(), reverse=True)]

# sign-off timing of every mode and corner
known_rows = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference", "register",
              "sdc", "sink", "slack", "width", "worst"}


def read_signoff(mode, corner):
    path = os.path.join(arguments.signoff, "timing", mode, corner.upper(), "sta.tsv")
    found = {"slack": {}, "budget": {}, "constant": set(), "no_hold": set(), "reference": {}}
    for number, line in enumerate(read(path).splitlines(), 1):
        row = line.split("\t")
        if row[0] not in known_rows:
            failures.append(f"{path}:{number}: unread row {line!r}")
        elif row[0] == "slack":
            if len(row) != 7:
                failures.append(f"{path}:{number}: unread slack row {line!r}")
                continue
            side, value, end, start = row[1], float(row[4]) * 1000, row[5], row[6]
            for pin, direction in ((start, "input"), (end, "output")):
                if "/" not in pin:
                    key = (bus(pin)[0], direction, side)
                    found["slack"][key] = min(value, found["slack"].get(key, value))
        elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay") and "-max" in row:
            clock = row[row.index("-clock") + 1].removeprefix("clocks:")
            found["budget"].setdefault(bus(row[-1].removeprefix("ports:"))[0], set()).add(
                (row[1].split("_")[1], clock, round(float(row[2]) * 1000, 1)))
        elif row[0] == "sdc" and row[1] == "set_max_delay" and row[-3] == "-from" and row[-2].startswith("ports:"):
            found["budget"].setdefault(bus(row[-2].removeprefix("ports:"))[0], set()).add(("max delay", "", round(float(row[-1]) * 1000, 1)))
        elif row[0] == "sdc" and row[1] == "set_case_analysis" and row[-1].startswith("ports:"):
            found["constant"].add(bus(row[-1].removeprefix("ports:"))[0])
        elif row[0] == "sdc" and row[1:4] == ["set_false_path", "-hold", "-from"] and row[-1].startswith("ports:"):
            found["no_hold"].add(bus(row[-1].removeprefix("ports:"))[0])
        elif row[0] == "reference":
            if len(row) != 4:
                failures.append(f"{path}:{number}: unread reference row {line!r}")
                continue
            found["reference"][row[1]] = (row[2].removesuffix("/CLK"), float(row[3]) * 1000)
    if not found["slack"] or not found["budget"] or not found["reference"]:
        failures.append(f"{path} holds no port slack, port budget or clock reference")
    return found


def read_views(mode, corner):
    path = os.path.join(arguments.views, mode, corner, "ports.tsv")
    lines = read(path).splitlines()
    header = lines[0].split("\t") if lines else []
    found = {}
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if len(row) != 7:
            failures.append(f"{path}: unread row {line!r}")
            continue
        for side, column in (("max", "setup"), ("min", "hold")):
            if row[f"{column}_ps"] != "none":
                found[(row["group"], row["direction"], side)] = (float(row[f"{column}_ps"]), row[f"{column}_sram"] == "yes")
    return found


signoff = {(mode, corner): read_signoff(mode, corner) for mode in modes for corner in corners}
views = {(mode, corner): read_views(mode, corner) for mode in modes for corner in corners}
directions = {}
for name, pin in pins.items():
    directions[bus(name)[0]] = pin[4]
port_groups = [group for group in dict.fromkeys(bus(name)[0] for name in sorted(pins, key=lambda name: (
    edge_names.index(pins[name][0]), along(pins[name][0], pins[name][2], pins[name][3])))) if not group.startswith("clk_")]
marked = False
through_sram = []
tolerance = 2.0


def measured(group, mode, corner, side):
    global marked
    direction = directions[group]
    timing = signoff[(mode, corner)]
    if group in timing["constant"]:
        return "constant"
    if side == "min" and group in timing["no_hold"]:
        return "no hold check"
    own = timing["slack"].get((group, direction, side))
    other, sram = views[(mode, corner)].get((group, direction, side), (None, False))
    if sram:
        through_sram.append(f"{group} {mode} {corner}")
    if other is None or (direction == "output" and own is None):
        failures.append(f"no {'setup' if side == 'max' else 'hold'} slack of {group} in {mode} at {corner.upper()}")
        return ""
    # Sign-off lists only the worst path of each endpoint, so a path from an input can be missing there.
    # Both sessions take the register nearest their own mean clock arrival as reference, and with
    # sign-off's own extraction that register's latency can differ by a picosecond or two.
    if own is None or other < own - tolerance:
        marked = True
        return f"{other:+.1f} *"
    if abs(other - own) > tolerance:
        failures.append(f"{group} in {mode} at {corner.upper()}: sign-off {own:+.1f} ps, hand-off views {other:+.1f} ps")
    return f"{own:+.1f}"


def budget(group, mode):
    values = signoff[(mode, "ss")]["budget"].get(group, set())
    if len(values) != 1:
        failures.append(f"{group} has the budgets {sorted(values)} in {mode}")
        return ""
    kind, clock, value = next(iter(values))
    if kind == "max delay":
        return f"max delay {value:g} ps"
    return f"{kind} {value:g} ps, ``{clock}``"


budget_rows = []
for group in port_groups:
    row = [f"``{group}``"]
    for mode in modes:
        row += [budget(group, mode), measured(group, mode, "ss", "max"), measured(group, mode, "ff", "min")]
    budget_rows.append(row)
missing = sorted({group for mode, corner in signoff for group in signoff[(mode, corner)]["budget"]} - set(port_groups))
if missing:
    failures.append(f"the budgets of {missing} belong to no pin of {source}")
if through_sram:
    failures.append(f"port paths through an SRAM, whose slack would be an estimate: {through_sram}")

# figures of the sign-off run
report_path = os.path.join(arguments.signoff, "report.json")
try:
    report = json.loads(read(report_path))
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    figures = report["figures"]
except (ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL {report_path} holds no figures or IR-drop check: {error}")
clock_rows = []
for mode in modes:
    handoff = read(os.path.join(os.path.dirname(arguments.views.rstrip("/")), f"{design}.{mode}.sdc"))
    for clock in signoff[(mode, "ss")]["reference"]:
        row = [mode, f"``{clock}``"]
        registers = {}
        for corner in corners:
            mean = figures.get(f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns")
            reference = signoff[(mode, corner)]["reference"].get(clock)
            if mean is None or reference is None:
                failures.append(f"no mean arrival or reference register of {clock} in {mode} at {corner.upper()}")
                continue
            row.append(f"{mean * 1000:.1f}")
            registers.setdefault(reference[0], []).append(corner.upper())
        chosen = sorted(set(re.findall(r"-clock \[get_clocks \{" + clock + r"\}\].*?-reference_pin \[get_pins \{(\S+)/CLK\}\]", handoff)))
        if len(chosen) != 1:
            failures.append(f"the hand-off constraints of {mode} name {len(chosen)} reference registers of {clock}")
            chosen = [""]
        if len(registers) == 1:
            row.append(f"``{next(iter(registers))}``")
        else:
            row.append(", ".join(f"``{register}`` ({' '.join(names)})" for register, names in registers.items()))
        row.append(f"``{chosen[0]}``")
        clock_rows.append(row)

# worst slack of each mode and corner, against the summaries of the hand-off views
summary_rows = []
for mode in modes:
    for corner in corners:
        summary = read(os.path.join(arguments.views, mode, corner, "summary.rpt"))
        row = [mode, corner.upper()]
        for check in ("setup", "hold"):
            value = figures.get(f"{check}_slack_{mode}_{corner.upper()}_ns")
            match = re.search(rf"^{check}\s+worst\s+(-?[\d.]+)\s+through an SRAM (yes|no) ", summary, re.M)
            if value is None or not match:
                failures.append(f"no worst {check} slack of {mode} at {corner.upper()}")
                row += ["", ""]
                continue
            if abs(value * 1000 - float(match[1])) > tolerance:
                failures.append(f"worst {check} of {mode} at {corner.upper()}: sign-off {value * 1000:+.1f} ps, hand-off views {match[1]} ps")
            row += [f"{value * 1000:+.1f}", match[2]]
        summary_rows.append(row)

drop_rows = []
for net in ("VDD", "VSS"):
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", items.get(f"drop/{net}", ""))
    if not match:
        failures.append(f"{report_path}: no readable drop of {net}")
        continue
    drop_rows.append([f"``{net}``", f"{float(match[1]):.2f}", match[2], match[3], f"``{match[4]}``"])

# the include file, in parts that the notes take one at a time
run = arguments.run
command = shlex.join(["python3", "flow/integration_tables.py"] + sys.argv[1:])
lines = [f".. Generated by flow/integration_tables.py from {source} of {run} and its sign-off timing. Remake it with",
         f"   {command}", ""]
lines += [".. part: outline", ""]
lines += table(f"Outline of the L, from {source} of {run}", ["Vertex", "x (um)", "y (um)"],
               [[str(index + 1), um(x), um(y)] for index, (x, y) in enumerate(die)])
lines += table(f"Notch, from {source} of {run}", ["West x (um)", "East x (um)", "South y (um)", "North y (um)", "Width (um)", "Height (um)"],
               [[um(notch_x), um(right), um(notch_y), um(top), um(right - notch_x), um(top - notch_y)]])
edge_rows = [[name, f"{axis} = {um(at)}", f"{um(low)} to {um(high)}", str(sum(1 for pin in pins.values() if pin[0] == name))]
             for name, axis, at, low, high in edges]
lines += table(f"Edges and their pins, from {source} of {run}", ["Edge", "Line", "Span (um)", "Pins"], edge_rows)
lines += [".. part: pins", ""]
lines += table(f"Pin groups, from {source} of {run}",
               ["Port", "Edge", "Layer", "Bit order", "Pitch (um)", "Lowest bit at (um)", "Highest bit at (um)"], pin_rows)
lines += [".. part: budgets", ""]
lines += table(f"Mean clock arrival at the registers (ps), from the sign-off of {run}",
               ["Mode", "Clock", "SS", "TT", "FF", "Reference register in sign-off", "Reference register in the hand-off constraints"],
               clock_rows)
lines += table(f"Port budgets and slack (ps), from the sign-off of {run}",
               ["Port", "``func`` budget", "``func`` setup, SS", "``func`` hold, FF", "``shift`` budget", "``shift`` setup, SS", "``shift`` hold, FF"],
               budget_rows)
if marked:
    lines += ["Slacks marked * come from the timing reports of the hand-off views, which time the same database and",
              "constraints one corner a session as sign-off does. Sign-off lists only the worst path of each endpoint,",
              "and the worst path from those inputs is not the worst path at its endpoint.", ""]
lines += table(f"Worst slack (ps), from the sign-off of {run}",
               ["Mode", "Corner", "Setup", "Setup path through an SRAM", "Hold", "Hold path through an SRAM"], summary_rows)
lines += [".. part: drop", ""]
lines += table(f"Static drop, from the sign-off of {run}", ["Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Worst at"], drop_rows)
lines += [".. part: straps", ""]
lines += table(f"Supply straps, from {source} of {run}",
               ["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "First centre (um)", "Last centre (um)"], strap_rows)
lines += [".. part: chains", ""]
lines += table(f"Scan chain lengths, from the scan stitch of {run}", ["Flops", "Chains", "Chain numbers"], chain_rows)
lines += [".. part: end", ""]

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
open(arguments.output, "w").write("\n".join(lines))
print(f"{arguments.output}: {len(pin_rows)} pin groups, {len(strap_rows)} strap rows, {sum(chain_lengths.values())} scan flops in {len(chain_lengths)} chains")
