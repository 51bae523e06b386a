# Layout picture of a placed level

import os

import pya

# Read the DEF with the kit's technology and cell views
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

# Write a small picture
width = int(os.environ.get("IMAGE_WIDTH", "900"))
height = int(width * 0.6)
view.save_image(os.environ["IMAGE_PNG"], width, height)
print(f"Image {os.environ['IMAGE_PNG']} written")
