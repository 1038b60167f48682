# ============================================================================
# gds_png.py : small picture of a final GDS
# ============================================================================
#
# Run as: klayout -b -r gds_png.py -rd gds=GDS -rd lyp=LYP -rd out=PNG -rd width=W -rd height=H

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(lyp)
view.zoom_fit()
view.save_image(out, int(width), int(height))
