# ----------------------------------------------------------------------------
# picture.py  Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        cell.shapes(layer).clear(pya.Shapes.STexts)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(out, 800, 800)
