# ----------------------------------------------------------------------------
# gds.py  Final GDS from the routed DEF and the kit's cell layouts
# ----------------------------------------------------------------------------
# klayout -zz -r flow/gds.py -rd def_path=DEF -rd out=GDS -rd top=sld
import os
import sys

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
cells = pdk + "/libs.ref/sg13g2_stdcell"
srams = pdk + "/libs.ref/sg13g2_sram"
macros = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------
# The LEF paths are given in full, because the technology file would count
# them from the DEF's folder and the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.lef_files = [cells + "/lef/sg13g2_tech.lef", cells + "/lef/sg13g2_stdcell.lef"] + \
    [srams + "/lef/" + name + ".lef" for name in macros]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# ----------------------------------------------------------------------------
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(cells + "/gds/sg13g2_stdcell.gds")
for name in macros:
    layout.read(srams + "/gds/" + name + ".gds")

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The SRAM layouts hold a few bit-cell corners that are empty by design.
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_",)
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
via_cells = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    print("gds: no via cells, so the DEF lost its vias")
    errors += 1

# No write time in the library and structure headers, so that two builds of
# the same commit give the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out, save_options)
print("gds: %s written, %d cells, %d via cells, %d errors" % (out, final.cells(), via_cells, errors))
sys.exit(1 if errors else 0)
