# Picture of a DEF with its LEFs, drawn by KLayout without a display
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)

# Optional markers, one box in um a line, drawn in red over the layout
marker_file = globals().get("markers", "")
if marker_file:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    layer = layout.layer(pya.LayerInfo(1000, 0, "markers"))
    with open(marker_file) as stream:
        for line in stream:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0xff0000
    node.frame_color = 0xff0000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
