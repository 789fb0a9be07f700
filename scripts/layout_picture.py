# Renders a placed or routed DEF with its LEFs to a small PNG.
# Usage: klayout -zz -r scripts/layout_picture.py -rd input=FILE.def -rd lefs=A.lef,B.lef -rd out=FILE.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 700)
