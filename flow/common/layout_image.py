# Layout picture of a stage's DEF, in klayout batch mode: cells and macros
# as outlines, M4 and M5 as the pins and the straps
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
)]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
view.clear_layers()

# Layer styles: name, frame, fill, dither pattern
styles = [
    ("OUTLINE", 0x5b6b8c, 0xc9d3e6, 1),
    ("M4", 0x2e8b57, 0x2e8b57, 0),
    ("M5", 0xd2691e, 0xd2691e, 0),
]
for name, frame, fill, dither in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name or info.datatype not in (0, 1, 2):
            continue
        node = pya.LayerPropertiesNode()
        node.source = "%s/%d@1" % (info.name, info.datatype) if info.layer < 0 else "%d/%d@1" % (info.layer, info.datatype)
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = view.box()
height = int(int(width) * box.height() / box.width())
view.save_image(image_file, int(width), height)
