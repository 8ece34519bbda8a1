"""Layout picture of a GDS for the run records.

    klayout -b -r flow/common/gds_image.py -rd gds=X -rd image=Y [-rd layers=20/0,30/0] [-rd width=W -rd height=H]
"""
import klayout.lay as lay

shown = set(globals().get("layers", "20/0,30/0,40/0,50/0,60/0,70/0").split(","))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = f"{node.source_layer}/{node.source_datatype}" in shown
    layer.next()
view.zoom_fit()
view.save_image(image, int(globals().get("width", 1200)), int(globals().get("height", 1200)))
