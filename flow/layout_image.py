# Renders a DEF with the kit's LEF views to a PNG, for klayout -zz -r
import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x16_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png_file, int(width), int(width) * 2 // 3)
