import os
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_sizes = ["64x64", "256x64", "512x64"]

lef_files = [
    f"{pdk}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{pdk}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{pdk}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
] + [f"{pdk}/sg13g2_sram/lef/RM_IHPSG13_1P_{size}_c2_bm_bist.lef" for size in sram_sizes]

gds_files = [
    f"{pdk}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{pdk}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
] + [f"{pdk}/sg13g2_sram/gds/RM_IHPSG13_1P_{size}_c2_bm_bist.gds" for size in sram_sizes]

# SRAM leaf cells that carry no shapes of their own
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_",)

# DEF with absolute LEF paths, since the technology file's count from the DEF's folder
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the LEF give way to the kit's layouts
# The three memories share leaf cells of the same names and shapes, and a plain read adds
# each file's copy to the same cell. Cells already read are skipped, and only the emptied
# views, as ghost cells, take in the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, kit_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1

save = pya.SaveLayoutOptions()
save.write_context_info = False
merged.write(output, save)
print(f"gds: wrote {output} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
