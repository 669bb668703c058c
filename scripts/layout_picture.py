"""Render a DEF (with the platform's LEFs) or a GDS to a PNG with KLayout.

Usage: klayout -zz -r scripts/layout_picture.py -rd input=FILE -rd output=PNG
       [-rd lefs="A.lef B.lef"] [-rd width=1200] [-rd layers=20,30,40]
"""
import pya

source = input
lef_list = lefs.split() if "lefs" in globals() else []
pixels = int(width) if "width" in globals() else 1200

options = pya.LoadLayoutOptions()
if lef_list:
    config = options.lefdef_config
    config.lef_files = lef_list
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# With only_outlines set, show the cell and macro outlines alone, so placement
# density reads through the power grid.
if "only_outlines" in globals():
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = "OUTLINE" in node.source.upper() or "OUTLINE" in node.name.upper()
        if node.visible:
            node.fill_color = 0x4060c0
            node.frame_color = 0x203060
            node.dither_pattern = 0
        view.set_layer_properties(layers, node)
        layers.next()
# With layers set (GDS layer numbers, comma-separated), show only those, so
# that the routing reads through the top straps and the fill.
if "layers" in globals():
    shown = {int(number) for number in layers.split(",")}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.source_layer in shown
        view.set_layer_properties(iterator, node)
        iterator.next()
view.zoom_fit()
view.save_image(output, pixels, pixels // 2)
