#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: dac_views.py BLOCK_LEF OUT_DIR")
block_lef, out_dir = sys.argv[1], sys.argv[2]
dbu = 1000


def fail(message):
    sys.exit(f"dac_views: {message}")


def to_dbu(text):
    return round(float(text) * dbu)


def um(value):
    return f"{value / dbu:.3f}"


# block abstract
text = open(block_lef).read()
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
if not size:
    fail(f"no SIZE in {block_lef}")
block_width, block_height = to_dbu(size.group(1)), to_dbu(size.group(2))

pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
    if shape:
        pins[name] = (shape.group(1), *(to_dbu(v) for v in shape.group(2, 3, 4, 5)))

obstruction_text = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
if not obstruction_text:
    fail(f"no OBS in {block_lef}")
obstructions = {}
layer = None
for line in obstruction_text.group(1).splitlines():
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        obstructions.setdefault(layer, [])
    elif words[:1] == ["RECT"]:
        obstructions[layer].append(tuple(to_dbu(v) for v in words[1:5]))

# notch from the M1 obstruction
xs = sorted({0, block_width} | {r[0] for r in obstructions["M1"]} | {r[2] for r in obstructions["M1"]})
ys = sorted({0, block_height} | {r[1] for r in obstructions["M1"]} | {r[3] for r in obstructions["M1"]})
open_cells = []
for x0, x1 in zip(xs, xs[1:]):
    for y0, y1 in zip(ys, ys[1:]):
        covered = any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in obstructions["M1"])
        if not covered:
            open_cells.append((x0, y0, x1, y1))
if not open_cells:
    fail("the M1 obstruction covers the whole SIZE box, so there is no notch")
notch = (min(c[0] for c in open_cells), min(c[1] for c in open_cells),
         max(c[2] for c in open_cells), max(c[3] for c in open_cells))
open_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in open_cells)
if open_area != (notch[2] - notch[0]) * (notch[3] - notch[1]) or notch[2:] != (block_width, block_height):
    fail(f"the open part of the block is not a rectangle at its north-east corner: {notch}")

# kit tracks
tracks_file = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/openRoad/make_tracks.tcl")
if not os.path.isfile(tracks_file):
    fail(f"cannot read {tracks_file}")
tracks = {}
for line in open(tracks_file):
    words = line.split()
    if words[:1] == ["make_tracks"] and words[1] not in tracks:
        options = dict(zip(words[2::2], words[3::2]))
        tracks[words[1]] = {key: to_dbu(value) for key, value in options.items()}


def on_track(layer, centre):
    # M4 runs horizontally and M5 vertically, so M4 pins sit on y tracks and M5 pins on x tracks
    axis = "-y" if layer == "M4" else "-x"
    offset, pitch = tracks[layer][axis + "_offset"], tracks[layer][axis + "_pitch"]
    return (centre - offset) % pitch == 0


# notch-edge pins of the block
west_bits = range(0, 128)
south_bits = range(128, 256)
block_pins = {}
for bit in list(west_bits) + list(south_bits):
    name = f"dac_data[{bit}]"
    if name not in pins:
        fail(f"block has no pin {name}")
    block_pins[name] = pins[name]
if "dac_marker" not in pins:
    fail("block has no pin dac_marker")
block_pins["dac_marker"] = pins["dac_marker"]

for name, (layer, x0, y0, x1, y1) in block_pins.items():
    west = name == "dac_marker" or int(name[9:-1]) in west_bits
    if west and not (layer == "M4" and x1 == notch[0] and notch[1] <= y0 and y1 <= notch[3]):
        fail(f"block pin {name} is not an M4 pin on the notch's west edge")
    if not west and not (layer == "M5" and y1 == notch[1] and notch[0] <= x0 and x1 <= notch[2]):
        fail(f"block pin {name} is not an M5 pin on the notch's south edge")
    centre = (y0 + y1) // 2 if layer == "M4" else (x0 + x1) // 2
    if not on_track(layer, centre):
        fail(f"block pin {name} is off the {layer} track grid")

m4_shape = block_pins["dac_data[0]"]
m5_shape = block_pins["dac_data[128]"]
pin_length = m4_shape[3] - m4_shape[1]
pin_width = m4_shape[4] - m4_shape[2]
if (m5_shape[3] - m5_shape[1], m5_shape[4] - m5_shape[2]) != (pin_width, pin_length):
    fail("the block's M4 and M5 pins differ in size")

# stand-in body
halo = to_dbu("1.0")
origin_x, origin_y = notch[0] + halo, notch[1] + halo
width = notch[2] - notch[0] - 2 * halo
height = notch[3] - notch[1] - 2 * halo
spacing = pin_width

# stand-in pins in its own coordinates
dac_pins = {}
for bit in west_bits:
    layer, x0, y0, x1, y1 = block_pins[f"dac_data[{bit}]"]
    dac_pins[f"dac_data[{bit}]"] = ("M4", 0, y0 - origin_y, pin_length, y1 - origin_y)
for bit in south_bits:
    layer, x0, y0, x1, y1 = block_pins[f"dac_data[{bit}]"]
    dac_pins[f"dac_data[{bit}]"] = ("M5", x0 - origin_x, 0, x1 - origin_x, pin_length)


def free_track(layer, x0, x1, target):
    # nearest track to the target (block coordinates) whose pin lies in the body and clear of the pins on that edge
    offset, pitch = tracks[layer]["-y_offset"], tracks[layer]["-y_pitch"]
    first = offset + pitch * -(-(origin_y + pin_width // 2 - offset) // pitch)
    candidates = range(first, origin_y + height - pin_width // 2 + 1, pitch)
    for centre in sorted(candidates, key=lambda c: (abs(c - target), c)):
        y0, y1 = centre - pin_width // 2 - origin_y, centre + pin_width // 2 - origin_y
        clear = all(p[0] != layer or p[3] <= x0 or p[1] >= x1 or p[4] + spacing <= y0 or p[2] >= y1 + spacing
                    for p in dac_pins.values())
        if clear:
            return y0, y1
    fail(f"no free {layer} track for a pin at {um(target)}")


marker = block_pins["dac_marker"]
y0, y1 = free_track("M4", 0, pin_length, (marker[2] + marker[4]) // 2)
dac_pins["dac_marker"] = ("M4", 0, y0, pin_length, y1)

# Clock and output sit on the east edge, where the ring at the die edge reaches them, 2 um in from
# the corners. A clock pin on the first track above the south edge had no access point.
east_x0 = width - pin_length
y0, y1 = free_track("M4", east_x0, width, origin_y + 2 * dbu)
dac_pins["clk_smp"] = ("M4", east_x0, y0, width, y1)
y0, y1 = free_track("M4", east_x0, width, origin_y + height - 2 * dbu)
dac_pins["dac_out"] = ("M4", east_x0, y0, width, y1)

for name, (layer, x0, y0, x1, y1) in dac_pins.items():
    if not (0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height):
        fail(f"stand-in pin {name} leaves the body")
    centre = (y0 + y1) // 2 + origin_y if layer == "M4" else (x0 + x1) // 2 + origin_x
    if not on_track(layer, centre):
        fail(f"stand-in pin {name} is off the {layer} track grid")

# Obstructions cover the whole body on every layer but M9, pins included, as the block's own
# abstract does. With windows one spacing wide around the pins, the router found no access point
# for clk_smp.
# Supply pins are M9 stripes that continue the block's M9 straps over the notch, so that the chip's
# straps over the notch land on them whatever the orientation of the pair. M9 is then left open.
supply = {}
for net in ("VDD", "VSS"):
    body = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", text, re.M | re.S)
    if not body:
        fail(f"no {net} pin in {block_lef}")
    stripes = [tuple(to_dbu(v) for v in rect) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body.group(1))]
    widths = {x1 - x0 for x0, y0, x1, y1 in stripes}
    centres = sorted((x0 + x1) // 2 for x0, y0, x1, y1 in stripes)
    pitches = {b - a for a, b in zip(centres, centres[1:])}
    if len(widths) != 1 or len(pitches) != 1:
        fail(f"the {net} straps of {block_lef} are not one width on one pitch")
    stripe_width, pitch = widths.pop(), pitches.pop()
    first = centres[0] + pitch * -(-(origin_x + stripe_width // 2 - centres[0]) // pitch)
    supply[net] = [(centre - origin_x - stripe_width // 2, 0, centre - origin_x + stripe_width // 2, height)
                   for centre in range(first, origin_x + width - stripe_width // 2 + 1, pitch)]
    if not supply[net]:
        fail(f"no {net} strap of the block's lattice crosses the stand-in")

obstructed_layers = [name for name in obstructions if name not in ("Pad", "M9")]

# budget of the sample bus
budget_ps = {"dac_data": 350, "dac_marker": 500}
hold_budget_ps = 0
wire_ps = 20
skew_ps = 30
setup_ps = {name: budget - wire_ps - skew_ps for name, budget in budget_ps.items()}
hold_ps = hold_budget_ps - skew_ps
for name, budget in budget_ps.items():
    if setup_ps[name] + wire_ps + skew_ps > budget:
        fail(f"setup of {name} ({setup_ps[name]} ps) is looser than the block's {budget} ps budget")
if hold_ps + skew_ps > hold_budget_ps:
    fail(f"hold ({hold_ps} ps) is looser than the block's {hold_budget_ps} ps budget")

os.makedirs(out_dir, exist_ok=True)

# abstract
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"    DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    "MACRO seg_dac_retime",
    "  FOREIGN seg_dac_retime 0 0 ;",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(width)} BY {um(height)} ;",
]
directions = {"clk_smp": "INPUT", "dac_marker": "INPUT", "dac_out": "OUTPUT"}
for name, (layer, x0, y0, x1, y1) in sorted(dac_pins.items()):
    lines += [
        f"  PIN {name}",
        f"    DIRECTION {directions.get(name, 'INPUT')} ;",
        "    USE SIGNAL ;",
        "    PORT",
        f"      LAYER {layer} ;",
        f"        RECT {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;",
        "    END",
        f"  END {name}",
    ]
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
    lines += [f"        RECT {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;" for x0, y0, x1, y1 in supply[net]]
    lines += ["    END", f"  END {net}"]
lines.append("  OBS")
for layer in obstructed_layers:
    lines.append(f"    LAYER {layer} ;")
    lines.append(f"      RECT 0.000 0.000 {um(width)} {um(height)} ;")
lines += ["  END", "END seg_dac_retime", "", "END LIBRARY", ""]
with open(os.path.join(out_dir, "seg_dac_retime.lef"), "w") as lef:
    lef.write("\n".join(lines))

# timing models
corners = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
data_capacitance_ff = 1.0
clock_capacitance_ff = 2.0
area = width * height / dbu / dbu


def constraints(indent, setup, hold):
    out = []
    for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
        out += [
            f"{indent}timing () {{",
            f'{indent}  related_pin : "clk_smp";',
            f"{indent}  timing_type : {kind};",
            f'{indent}  rise_constraint (scalar) {{ values ("{value:.1f}"); }}',
            f'{indent}  fall_constraint (scalar) {{ values ("{value:.1f}"); }}',
            f"{indent}}}",
        ]
    return out


for corner, (voltage, temperature) in corners.items():
    lines = [
        f"library (seg_dac_retime_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        "  leakage_power_unit : 1pW;",
        "  capacitive_load_unit (1, fF);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  nom_process : 1.0;",
        f"  nom_temperature : {temperature:.1f};",
        f"  nom_voltage : {voltage:.2f};",
        "  type (dac_data) {",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 256;",
        "    bit_from : 255;",
        "    bit_to : 0;",
        "  }",
        "  cell (seg_dac_retime) {",
        f"    area : {area:.3f};",
        "    pin (clk_smp) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {clock_capacitance_ff:.1f};",
        "    }",
        "    bus (dac_data) {",
        "      bus_type : dac_data;",
        "      direction : input;",
        f"      capacitance : {data_capacitance_ff:.1f};",
        *constraints("      ", setup_ps["dac_data"], hold_ps),
        "    }",
        "    pin (dac_marker) {",
        "      direction : input;",
        f"      capacitance : {data_capacitance_ff:.1f};",
        *constraints("      ", setup_ps["dac_marker"], hold_ps),
        "    }",
        # dac_out is the serializer's analog output and has no arc
        "    pin (dac_out) {",
        "      direction : output;",
        "    }",
        "  }",
        "}",
        "",
    ]
    with open(os.path.join(out_dir, f"seg_dac_retime_{corner}.lib"), "w") as lib:
        lib.write("\n".join(lines))

print(f"dac_views: notch {um(notch[0])} {um(notch[1])} {um(notch[2])} {um(notch[3])}, "
      f"body {um(width)} by {um(height)} at {um(origin_x)} {um(origin_y)}, {len(dac_pins)} pins, "
      f"setup {setup_ps['dac_data']}/{setup_ps['dac_marker']} ps, hold {hold_ps} ps")
