import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file, image = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef" for vt in os.environ["VT_LIST"].split()]
lefs += [os.path.abspath(f"{os.environ['BLOCK_VIEWS']}/seg_channel.lef"), os.path.abspath(f"{os.environ['DAC_VIEWS']}/seg_dac_retime.lef")]
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
config.macro_resolution_mode = 1
options.lefdef_config = config

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# outline, M8 and M9 straps, blocks, stand-ins, cells by Vt flavour, clock cells and pins
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
styles = {
    "power": ("#c8d4ec", 0), "blocks": ("#8c8c8c", 0), "dacs": ("#5a6fb0", 0), "R": ("#3f7f4f", 0),
    "L": ("#e0a020", 0), "SL": ("#d03030", 0), "clock": ("#a020c0", 0), "pins": ("#202020", 0), "outline": ("#000000", 1),
}
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(styles, 1)}


def shapes_of(layer, datatype):
    index = source.find_layer(layer, datatype)
    return [] if index is None else list(top.shapes(index).each())


for shape in shapes_of(235, 0):
    canvas.shapes(layers["outline"]).insert(shape.polygon)
for layer in (80, 90):
    for shape in shapes_of(layer, 0):
        canvas.shapes(layers["power"]).insert(shape.polygon)
# pins are grown by 1 um so that they show at the scale of the die
for layer in (40, 50):
    for shape in shapes_of(layer, 251):
        canvas.shapes(layers["pins"]).insert(shape.polygon.sized(1000))
for instance in top.each_inst():
    name = instance.cell.name
    if name == "seg_channel":
        canvas.shapes(layers["blocks"]).insert(instance.bbox())
    elif name == "seg_dac_retime":
        canvas.shapes(layers["dacs"]).insert(instance.bbox())
    elif name.startswith(("BUFx12", "BUFx8", "BUFx4", "CKINV")) and "clk" in instance.cell_inst.to_s():
        canvas.shapes(layers["clock"]).insert(instance.bbox().enlarged(500))
    elif "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(layers[name.rsplit("_", 1)[1]]).insert(instance.bbox().enlarged(300))
# the block's L is drawn over its box: the notch shows the stand-in
for instance in top.each_inst():
    if instance.cell.name == "seg_dac_retime":
        canvas.shapes(layers["dacs"]).insert(instance.bbox())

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
view.save_image(image, 1600, 1360)
