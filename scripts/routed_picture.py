# Routed layout for the README: the cells' M1, on which the macros, which have no layout, stand out black, and
# the M9 supply straps drawn hollow over them so that the placement stays visible
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

def show(layer, color, dither, frame=None):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % layer
    props.fill_color = color
    props.frame_color = frame if frame is not None else color
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

show(19, 0x707070, 0)
show(90, 0x9acd32, 1)
view.zoom_fit()
view.save_image(out, 800, int(800 * 253.53 / 181.008))
