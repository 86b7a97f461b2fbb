# GDS of the routed top from its DEF, with the partitions' GDS merged in, in
# klayout batch mode
import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)]
lefs += [os.path.abspath(path) for path in partition_lefs.split()]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
design_name = "ula_top"

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so they are given here in full, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design_name).cell_index()

# Cell views from the LEF are emptied, and the standard cells filled again
# from the kit's GDS. The vias that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
standard_cells = set()
for path in cell_gds:
    kit = pya.Layout()
    kit.read(path)
    standard_cells.update(cell.name for cell in kit.each_cell())
    layout.read(path)


def shapes_by_layer(cell):
    found = {}
    for index in cell.layout().layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = cell.layout().get_info(index)
            found[(info.layer, info.datatype)] = region
    return found


# Partitions
# Each partition's own cell replaces the abstract that the DEF placed. Cells
# that the top already holds are taken from the top: the standard cells are
# the kit's in both. A via that the partition's DEF reader made under a name
# that the top also uses can have other shapes (ula_encap_final_8's
# VIA_VIA45_1_3_58_58 against the top's, in ula_top_final_14), so such a
# cell is renamed in the partition, with the partition's name in front,
# before the merge; a clash of any other cell is an error.
errors = 0
scratch = os.path.dirname(os.path.abspath(out_file))
for path in partition_gds.split():
    partition = pya.Layout()
    partition.read(path)
    name = partition.top_cell().name
    renamed = 0
    for cell in partition.each_cell():
        if cell.name in standard_cells or not layout.has_cell(cell.name) or cell.name == name:
            continue
        ours = shapes_by_layer(layout.cell(cell.name))
        theirs = shapes_by_layer(cell)
        if ours.keys() != theirs.keys() or any(not (ours[key] ^ theirs[key]).is_empty() for key in ours):
            new_name = "%s_%s" % (name, cell.name)
            if not cell.name.startswith("VIA_") or layout.has_cell(new_name) or partition.has_cell(new_name):
                print("ERROR %s holds a cell %s unlike the top's" % (path, cell.name))
                errors += 1
                continue
            print("%s: via %s differs from the top's and is renamed %s" % (path, cell.name, new_name))
            cell.name = new_name
            renamed += 1
    if renamed:
        path = os.path.join(scratch, "%s_renamed.gds" % name)
        partition.write(path)

    abstract = layout.cell(name)
    abstract.name = name + "_abstract"
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, merge)
    merged = layout.cell(name)
    for inst in list(layout.cell(top_index).each_inst()):
        if inst.cell_index == abstract.cell_index():
            inst.cell_index = merged.cell_index()
    abstract.delete()
    print("merged %s from %s" % (name, path))

# Only the top's own tree goes out. The SRAMs inside the partitions have no
# GDS in the kit and stay empty cells, which sign-off takes as black boxes.
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design_name)
top.copy_tree(layout.cell(top_index))

for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print("ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print("ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

stream.write(out_file)
print("wrote %s: %d cells" % (out_file, stream.cells()))
