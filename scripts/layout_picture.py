"""Draw a placed or routed DEF as a PNG of its outline, macros and cells.

Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE.def -rd png=FILE.png
"""

import os

import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
platform = os.environ.get("PLATFORM_DIR", "build/platform")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.lef_files = [os.path.abspath(f"{platform}/asap7_tech_7m.lef")] + [
    f"{kit}/lef/{name}.lef"
    for name in ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
                 "fakeregfile_64x64", "fakeram7_128x64", "fakeram7_64x256"]
]
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# one box per instance, macros and cells apart
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
outline = picture.layer(1, 0)
macros = picture.layer(2, 0)
cells = picture.layer(3, 0)
canvas.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    box = instance.bbox()
    if box.width() > 5000 and box.height() > 5000:
        canvas.shapes(macros).insert(box)
    else:
        canvas.shapes(cells).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
for layer, color, dither in [(outline, 0x000000, 1), (cells, 0x4a7fc1, 2), (macros, 0xc0504d, 0)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], int(globals().get("width", 500)), int(globals().get("height", 700)))
