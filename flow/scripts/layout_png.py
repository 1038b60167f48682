# ============================================================================
# layout_png.py : small picture of a placed DEF
# ============================================================================
#
# Run as: klayout -b -r layout_png.py -rd layout_def=DEF -rd lyp=LYP -rd lefs="A.lef B.lef" -rd out=PNG -rd width=W -rd height=H

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.load_layer_props(lyp)

# The grid hides the cells at this size
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if any(name in props.source for name in ("TopMetal", "TopVia", "Metal5", "Via4", "Metal4")):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
