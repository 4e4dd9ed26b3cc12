import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + name for name in lefs]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and macro outlines, pins and the upper power grid only; the lower metals hide the placement.
shown = ("OUTLINE", "PIN", "M8", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(key in properties.source for key in shown)
    if "M8" in properties.source or "M9" in properties.source:
        properties.transparent = True
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 2000, 1000)
