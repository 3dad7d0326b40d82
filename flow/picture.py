import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
vts = [vt.replace("VT", "") for vt in os.environ["VT_LIST"].split()]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [f"{platform}/lef/fakeregfile_128x64.lef"]
)

view = lay.LayoutView()
view.load_layout(f"{build}/placed.def", options, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()

view.zoom_fit()
view.save_image(f"{build}/placed.png", 900, 1300)
