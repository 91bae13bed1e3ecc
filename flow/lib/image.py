# ============================================================================
# image.py : KLayout rendering of a placed DEF
# ============================================================================
# Run as klayout -zz -r image.py -rd def_file=... -rd lefs=A,B -rd out=...
#   -rd shown=OUTLINE,M4.PIN -rd width=... -rd height=...

import pya

SHOWN = tuple(name if "." in name or name == "OUTLINE" else name + " " for name in shown.split(","))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# Only the layers asked for
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if not any(properties.source.startswith(name) for name in SHOWN):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
