# Picture of the routed chip from its GDS, for the README
# Run with klayout -zz -rd gds=FILE -rd out=FILE.png
import pya

SIZE = 560
# Drawn layers (layer, datatype, colour); fill shapes and the cells' inner layers stay out
LAYERS = [
    (1, 0, 0x9a9a9a),     # Activ, as a shade under the cells
    (8, 0, 0x5b8fd6),     # Metal1
    (10, 0, 0xd65b5b),    # Metal2
    (30, 0, 0x5bb86b),    # Metal3
    (50, 0, 0xc9a640),    # Metal4
    (67, 0, 0xa05bc9),    # Metal5
    (126, 0, 0xb0b0b0),   # TopMetal1
]

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.clear_layers()
for layer, datatype, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image_with_options(out, SIZE, SIZE, 0, 2, 0, view.box(), False)
print("chip picture", out, SIZE, "px")
