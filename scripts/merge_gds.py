# Routed DEF to GDS, with the kit's layouts of cells, pads, bond pads and SRAMs
import os
import sys

import pya

# -rd source=DEF -rd target=GDS -rd top=CELL
source = globals()["source"]
target = globals()["target"]
top = globals()["top"]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
reference = os.path.join(kit, "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
]

lefs = [
    os.path.join(reference, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(reference, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(reference, "sg13g2_io/lef/sg13g2_io.lef"),
    os.path.join(platform, "lef/bondpad_70x70.lef"),
] + [os.path.join(reference, "sg13g2_sram/lef", name + ".lef") for name in macros]

gds_files = [
    os.path.join(reference, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(reference, "sg13g2_io/gds/sg13g2_io.gds"),
    os.path.join(platform, "gds/bondpad_70x70.gds"),
] + [os.path.join(reference, "sg13g2_sram/gds", name + ".gds") for name in macros]

# Paths are given in full: relative ones would count from the DEF's folder.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
options.lefdef_config = config

layout = pya.Layout()
layout.read(source, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge: no cell {top} in {source}")
    sys.exit(1)

# Cells come in as LEF abstracts: empty them and read the kit's layouts into them.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        abstracts.add(cell.name)
        cell.clear()
for path in gds_files:
    layout.read(path)

missing = sorted(name for name in abstracts if layout.cell(name).bbox().empty())
if missing:
    print("merge: no layout for " + " ".join(missing))
    sys.exit(1)

# Only the design's tree is written, so the kit's unused cells stay out. The GDS carries no time
# stamp, so that the same DEF always gives the same file.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
save = pya.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
result.write(target, save)
print(f"merge: {len(abstracts)} cells from the kit's layouts, {target}")
