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
# fakeram and cell LEFs name a foreign GDS, so the LEF geometry is asked for to avoid empty cells
config.macro_resolution_mode = 1
options.lefdef_config = config

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# a plain drawing: outline, upper power straps, cells by Vt flavour, macros and pins
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
styles = {
    "pins": ("#202020", 0), "macros": ("#8c8c8c", 0), "R": ("#3f7f4f", 0), "L": ("#e0a020", 0),
    "SL": ("#d03030", 0), "power": ("#7fa0d8", 1), "outline": ("#000000", 1),
}
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(styles, 1)}


def shapes_of(layer, datatype):
    index = source.find_layer(layer, datatype)
    return [] if index is None else list(top.shapes(index).each())


for shape in shapes_of(235, 0):
    canvas.shapes(layers["outline"]).insert(shape.polygon)
for shape in shapes_of(90, 0):
    canvas.shapes(layers["power"]).insert(shape.polygon)
# pins are grown by 0.4 um so that they show at the scale of the whole block
for layer in (40, 50):
    for shape in shapes_of(layer, 251):
        canvas.shapes(layers["pins"]).insert(shape.polygon.sized(400))
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros:
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(layers[name.rsplit("_", 1)[1]]).insert(instance.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, (color, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name} {list(styles).index(name) + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if name == "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1320)
