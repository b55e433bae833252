# Placed cells and macros without the upper straps, which would hide them

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source.startswith(hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(image_file, int(width), int(height))
