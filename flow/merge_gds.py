import os
import sys

import klayout.db as kdb

design = sys.argv[1]
def_file = sys.argv[2]
gds_file = sys.argv[3]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_ref = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram_ref = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_cell = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# READ
# Cells come from the kit's GDS, and the kit's map puts pins on datatype 2 and their labels on 25
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
lefdef.lef_files = [
    os.path.join(platform_lef, "sg13g2_tech.lef"),
    os.path.join(platform_lef, "sg13g2_stdcell.lef"),
    os.path.join(sram_ref, "lef", f"{sram_cell}.lef"),
]
lefdef.macro_layout_files = [
    os.path.join(cell_ref, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_ref, "gds", f"{sram_cell}.gds"),
]
lefdef.macro_resolution_mode = 2
lefdef.produce_fills = True

layout = kdb.Layout()
layout.read(def_file, options)

# CHECK
# Every instance must land on a cell with drawn shapes, never on an empty LEF outline
top = layout.cell(design)
if top is None:
    sys.exit(f"no top cell {design} in {def_file}")
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).bbox().empty()
                or layout.cell(inst.cell_index).is_ghost_cell()})
if empty:
    sys.exit(f"cells without layout: {empty[:10]}")
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print(f"{gds_file}: {top.child_instances()} instances, dbu {layout.dbu}")
