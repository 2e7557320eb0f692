# small png of a placed or routed block: klayout -zz -r scripts/layout_picture.py
#   -rd def=BLOCK.def -rd lefs="TECH.lef CELLS.lef ..." -rd png=OUT.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 640, int(640 * view.box().height() / max(view.box().width(), 1)))
