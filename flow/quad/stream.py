import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
tags = [vt.replace("VT", "") for vt in os.environ["VT_LIST"].split()]
block_views = os.environ["BLOCK_VIEWS"]
dac_views = os.environ["DAC_VIEWS"]
def_file, gds_file = sys.argv[1], sys.argv[2]

# Every LEF is given by its path, since a DEF read away from the .lyt's folder loses its vias.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = ([f"{platform}/lef/asap7_tech_1x_201209.lef"]
                    + [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
                    + [os.path.abspath(f"{block_views}/seg_channel.lef"), os.path.abspath(f"{dac_views}/seg_dac_retime.lef")])
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("seg_quad")
if top is None:
    sys.exit(f"{def_file} has no cell seg_quad")
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if not vias:
    sys.exit(f"{def_file} was read without vias")

# cells from the kit's GDS, kept as instances
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for tag in tags:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")
kit_cells = {cell.name for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name}

# The block's own layout takes the place of its abstract. Its via and memory cells get the
# block's name as a prefix, so that none of them merges with a top cell of the same name.
block = db.Layout()
block.read(os.environ["BLOCK_GDS"])
if block.cell("seg_channel") is None:
    sys.exit(f"{os.environ['BLOCK_GDS']} has no cell seg_channel")
for cell in block.each_cell():
    if cell.name not in kit_cells and cell.name != "seg_channel":
        cell.name = f"seg_channel_{cell.name}"
placeholder = layout.cell("seg_channel")
placeholder.name = "seg_channel_abstract"
merged = layout.create_cell("seg_channel")
source_top = block.cell("seg_channel")
if block.dbu != layout.dbu:
    sys.exit(f"the block's GDS has a database unit of {block.dbu}, the top's {layout.dbu}")
targets = {}
for index in source_top.called_cells():
    child = block.cell(index)
    if child.name in kit_cells:
        targets[index] = layout.cell(child.name).cell_index()
    else:
        copy = layout.create_cell(child.name)
        copy.copy_shapes(child)
        targets[index] = copy.cell_index()
    if not child.is_leaf():
        sys.exit(f"block cell {child.name} has instances of its own, which the merge does not copy")
merged.copy_shapes(source_top)
for instance in source_top.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = targets[array.cell_index]
    merged.insert(array)
for instance in list(top.each_inst()):
    if instance.cell_index == placeholder.cell_index():
        instance.cell_index = merged.cell_index()
layout.delete_cell(placeholder.cell_index())

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell("seg_quad").copy_tree(top)

# The stand-ins have no layout and stay empty cells, which sign-off takes as black boxes.
failures = []
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != "seg_dac_retime" and not cell.name.startswith(("seg_channel_fakeram", "fakeram")):
        failures.append(f"cell {cell.name} has no layout")
duplicates = sorted({cell.name.split("$")[0] for cell in stream.each_cell() if "$" in cell.name})
if duplicates:
    failures.append(f"cells copied twice: {duplicates[:5]}")
print(f"{gds_file}: {sum(1 for _ in stream.each_cell())} cells, {vias} top via cells")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
stream.write(gds_file)
