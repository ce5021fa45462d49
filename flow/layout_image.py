# ============================================================================
# layout_image.py
# Layout picture of a stage's DEF
# ============================================================================

# klayout -zz -r flow/layout_image.py -rd layout=DEF -rd image=PNG

import os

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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 1400, 1000)
