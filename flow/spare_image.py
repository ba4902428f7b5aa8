import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()
def_file, image = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef" for vt in os.environ["VT_LIST"].split()]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macros]
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
config.macro_resolution_mode = 1
config.instance_property_name = "name"
options.lefdef_config = config

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# logic in grey, spare cells and their clusters in blue, used spares in red
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
styles = {"macros": ("#8c8c8c", 0), "cells": ("#d8d8d8", 0), "clusters": ("#1f4fbf", 1),
          "spares": ("#1f4fbf", 0), "used": ("#d03030", 0), "outline": ("#000000", 1)}
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(styles, 1)}
used = set(open(sys.argv[3]).read().split()) if len(sys.argv) > 3 else set()

outline = source.find_layer(235, 0)
if outline is not None:
    for shape in top.shapes(outline).each():
        canvas.shapes(layers["outline"]).insert(shape.polygon)
clusters = {}
for instance in top.each_inst():
    cell = instance.cell.name
    name = instance.property("name") or ""
    if cell in macros:
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif name.startswith("spare_"):
        canvas.shapes(layers["used" if name in used else "spares"]).insert(instance.bbox().enlarged(300))
        key = name.split("_")[1:3]
        clusters[tuple(key)] = clusters.get(tuple(key), db.Box()) + instance.bbox()
    elif "_ASAP7_75t_" in cell and not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(layers["cells"]).insert(instance.bbox())
for box in clusters.values():
    canvas.shapes(layers["clusters"]).insert(box.enlarged(1500))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, (color, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name} {list(styles).index(name) + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if name in ("outline", "clusters") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1320)
print(f"{len(clusters)} spare clusters drawn")
