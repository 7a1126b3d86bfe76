# Run as: klayout -zz -rd layout_def=DEF -rd layout_gds=GDS -r merge_gds.py
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_masters = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# The DEF's vias follow the rules of the platform's technology LEF, on which the layout was built.
lef_files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
for master in sram_masters:
    view = os.path.join(platform, master + ".lef")
    lef_files.append(view if os.path.exists(view) else os.path.join(srams, "lef", master + ".lef"))

# CELL LAYOUTS
macro_layouts = []
for path in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [os.path.join(srams, "gds", m + ".gds") for m in sram_masters]:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)

# DEF
# LEF and map paths are given in full, because the reader would look for them beside the DEF and drop the vias.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0
layout = pya.Layout()
layout.read(layout_def, options)

# CHECKS
# Every cell placed in the DEF must have found its drawn layout.
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    raise RuntimeError(f"merge_gds: cells without layout: {', '.join(empty[:10])}")

layout.write(layout_gds)
print(f"merge_gds: wrote {layout_gds}, top cell {top.name}, {len(list(top.called_cells()))} cells")
