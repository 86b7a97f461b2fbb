# Picture of the top, in klayout batch mode: partitions grey and labelled,
# the top's own cells blue, and with routing=1 the signal wires on M6 and M7
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)]
lefs += [os.path.abspath(path) for path in partition_lefs.split()]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (300/0)"
config.produce_placement_blockages = False
show_routing = globals().get("routing", "0") == "1"
config.produce_routing = show_routing
config.produce_special_routing = False
config.produce_via_geometry = False
config.instance_property_name = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()
layout = view.cellview(0).layout()
top = layout.top_cell()
outline = layout.find_layer(300, 0)
die = layout.layer(301, 0)
partition = layout.layer(302, 0)
label = layout.layer(303, 0)

# The die outline and the partitions go to layers of their own
for shape in top.shapes(outline).each():
    top.shapes(die).insert(shape.polygon)
top.shapes(outline).clear()
partitions = ("ula_slice", "ula_encap")
for cell in layout.each_cell():
    if cell.name in partitions:
        for shape in cell.shapes(outline).each():
            cell.shapes(partition).insert(shape.polygon)
        cell.shapes(outline).clear()
for inst in top.each_inst():
    if inst.cell.name in partitions:
        centre = inst.bbox().center()
        top.shapes(label).insert(pya.Text(str(inst.property(1)), pya.Trans(centre)))

styles = [("%d/0@1" % layer, fill, frame, pattern) for layer, fill, frame, pattern in (
    (301, 0xffffff, 0x000000, 1), (302, 0xd8d8d8, 0x606060, 0), (300, 0x2050b0, 0x2050b0, 0))]
if show_routing:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in ("M6", "M7") and info.datatype == 0:
            colour = 0xd2691e if info.name == "M6" else 0x2e8b57
            styles.append(("%d/%d@1" % (info.layer, info.datatype), colour, colour, 0))
styles.append(("303/0@1", 0x000000, 0x000000, 0))
for source, fill, frame, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "8")
box = top.bbox()
view.save_image(image_file, int(width), int(int(width) * box.height() / box.width()) + 20)
