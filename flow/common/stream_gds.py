# GDS of a routed partition from its DEF, in klayout batch mode
# The cells stay instances, filled from the kit's GDS, and the SRAMs, which
# have no GDS in the kit, stay empty cells that sign-off takes as black boxes.
import os
import re
import sys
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
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
black_boxes = re.compile(r"fake(ram|regfile)_")

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so they are given here in full, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design_name).cell_index()

# Cell views from the LEF are emptied and filled again from the kit's GDS.
# The vias that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the partition's own tree goes out.
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design_name)
top.copy_tree(layout.cell(top_index))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print("ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print("ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

stream.write(out_file)
print("wrote %s: %d cells" % (out_file, stream.cells()))
