# KLayout: a small picture of a placed or routed DEF.
# klayout -zz -rd layout=FILE.def -rd lefs="A.lef B.lef" -rd image=FILE.png -r layout_image.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 1000, 680)
