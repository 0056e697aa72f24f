# Layout picture of a DEF for the run record
# Run as: DEF=placed.def PNG=picture.png klayout -zz -r scripts/layout_picture.py

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] +
                    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) +
                    [os.path.join(platform, "lef", name + ".lef")
                     for name in ("fakeram7_256x256", "fakeregfile_128x64", "fakeregfile_64x64")])
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_pin_names = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# cell and macro outlines, macro pins on M4, the upper supply straps
shown = {"OUTLINE": 0xb0b0b0, "M4.PIN": 0x3070ff, "M5.PIN": 0xffffff, "M7": 0xff4040, "M8": 0xa040ff}
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current()
    colour = shown.get(layer.source_name)
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1 if layer.source_name == "OUTLINE" else 0
    layers.next()
layout = view.cellview(0).layout()
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
view.zoom_box(view.cellview(0).cell.dbbox_per_layer(outline).enlarged(2, 2))
view.save_image(os.environ["PNG"], 1600, 1200)
