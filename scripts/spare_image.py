# ============================================================================
# spare_image.py
# Layout picture with the spare clusters marked
# ============================================================================

# klayout -zz -r scripts/spare_image.py -rd layout=DEF -rd image=PNG

import os
import re
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.dbu = 0.001
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.load_layer_props(f"{platform}/sg13g2.lyp")

# Cluster outlines from the DEF's placed spare components
pattern = re.compile(r"^\s*-\s+(spare_c(\d+)_\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
clusters = {}
with open(layout) as handle:
    for line in handle:
        match = pattern.match(line)
        if match:
            x, y = int(match.group(3)), int(match.group(4))
            box = clusters.setdefault(match.group(2), [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)
if len(clusters) == 0:
    print(f"FAIL: spare image: no spare cells in {layout}")
    sys.exit(1)

# The outlines are widened by 12 um so that a cluster shows at full size
cellview = view.active_cellview()
target = cellview.layout()
marker = target.layer(pya.LayerInfo(1000, 0, "spare clusters"))
grow = round(12.0 / target.dbu)
for x0, y0, x1, y1 in clusters.values():
    cellview.cell.shapes(marker).insert(pya.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.name = "spare clusters"
properties.fill_color = 0x00a0ff
properties.frame_color = 0x0000ff
properties.width = 3
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 1400, 1000)
print(f"spare image: {len(clusters)} clusters marked in {image}")
