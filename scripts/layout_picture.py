"""Draw a placed or routed DEF with its LEF views into a PNG (klayout -zz -r)."""
import os

import klayout.db as db
import klayout.lay as lay

definition = os.environ["PICTURE_DEF"]
lefs = os.environ["PICTURE_LEFS"].split()
picture = os.environ["PICTURE_PNG"]
size = int(os.environ.get("PICTURE_SIZE", "800"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, size, size)
