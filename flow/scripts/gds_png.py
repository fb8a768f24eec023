# Small picture of the routed GDS; run as klayout -zz -r flow/scripts/gds_png.py -rd gds=... -rd png=...

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()

# Only the top cell's own shapes, which are the routing, over the cells' outlines. The met5
# straps are left out, since they cover the whole block.
view.min_hier_levels = 0
view.max_hier_levels = 1
for source, color in (("68/20", 0x4f81bd), ("69/20", 0xd9534f), ("70/20", 0x5cb85c), ("71/20", 0x8064a2)):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 600)
print(f"layout picture {png} from {gds}")
