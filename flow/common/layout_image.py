# Picture of a DEF with its LEFs, drawn by KLayout without a display
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
