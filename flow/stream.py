import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
macros = os.environ["MACROS"].split()
tags = [vt.replace("VT", "") for vt in os.environ["VT_LIST"].split()]
def_file, gds_file = sys.argv[1], sys.argv[2]

# The .lyt names its technology LEF relative to the DEF's folder, and a DEF read from
# anywhere else loses its vias with only a warning, so every LEF is given by its path.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = ([f"{platform}/lef/asap7_tech_1x_201209.lef"]
                    + [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
                    + [f"{platform}/lef/{macro}.lef" for macro in macros])
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if not vias:
    sys.exit(f"{def_file} was read without vias")

# cells from the kit's GDS, kept as instances
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for tag in tags:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# The fakeram macros have no layout in the kit and stay empty cells, which
# sign-off takes as black boxes with their LEF pins.
failures = []
for cell in stream.each_cell():
    if cell.is_empty() and cell.name not in macros:
        failures.append(f"cell {cell.name} has no layout")
outline = stream.layer(235, 0)
corners = [len(list(shape.polygon.each_point_hull())) for shape in stream.cell(design).shapes(outline).each()]
if corners != [6]:
    failures.append(f"the outline on 235/0 is not one L of six corners ({corners})")
pins = sum(1 for index in stream.layer_indexes() if stream.get_info(index).datatype == 251
           for _ in stream.cell(design).shapes(index).each())
print(f"{gds_file}: {sum(1 for _ in stream.each_cell())} cells, {vias} via cells, {pins} pin shapes")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
stream.write(gds_file)
