# ==========================================================================
# image.py : layout picture of a placed DEF
# ==========================================================================
# klayout -zz -r image.py -rd def_file=FILE.def -rd image=FILE.png [-rd lefs="..."]

import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
for flavour in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
lef_files += sorted(glob.glob(os.path.join(platform, "fakeregfile_*.lef")))
lef_files += [path for path in lefs.split() if path]  # noqa: F821

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_regions = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.abspath(def_file), options, True)  # noqa: F821
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)  # noqa: F821
