# ============================================================================
# stream_gds.py
# GDS of the routed block from its DEF
# ============================================================================

# klayout -zz -r flow/stream_gds.py -rd layout=DEF -rd gds=GDS

import os
import re
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
design = os.environ.get("DESIGN", "clew_dms")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's .lyt lists no LEF files and resolves relative paths from the
# DEF's folder, which drops every via from a DEF kept elsewhere. The LEF
# files and the layer map are therefore named here by absolute path.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/{sram}.lef",
]
config.read_lef_with_def = False
options.lefdef_config = config

# Routed DEF
main = pya.Layout()
main.read(layout, options)
top_index = main.cell(design).cell_index()

# Cell abstracts are emptied and replaced by the kit's layouts, read in place
for cell in main.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in (f"{platform}/gds/sg13g2_stdcell.gds", f"{platform}/gds/{sram}.gds"):
    main.read(path)

streamed = pya.Layout()
streamed.dbu = main.dbu
top = streamed.create_cell(design)
top.copy_tree(main.cell(design))

# The SRAM layout holds empty placeholder cells of its bit cell kit
placeholders = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed in {design}")
        errors += 1

via_cells = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
print(f"stream_gds: {streamed.cells()} cells, {via_cells} via cells")
if via_cells == 0:
    print("stream_gds: no via cells, so the DEF's vias were lost")
    errors += 1

streamed.write(gds)
sys.exit(1 if errors else 0)
