# M4.W.3 with the kit's macros drawn as their LEF metal
#
# Run as: klayout -zz -rd gds=FILE -rd lefs="A.lef B.lef" -rd top=CELL -r m4_width.py
#
# The kit's SRAMs have no layout, so their cells are empty in a partition's
# GDS. A via pad that the partition's grid puts on an SRAM's M4 supply bar
# then stands alone, and the M4.W.3 rule of the flow's deck (an M4 shape
# under 481 nm wide whose height is an even multiple of 48 nm) marks it.
# We count the markers twice: on the GDS as it is, and with each empty
# macro cell given its LEF pin and obstruction shapes on M4. The check
# fails on any marker in the second count.

import os
import sys
import klayout.db as db

gds = globals().get("gds")
lefs = globals().get("lefs", "").split()
top_name = globals().get("top")
if not gds or not lefs or not top_name:
    print("m4_width: FAIL gds, lefs and top must all be given")
    sys.exit(1)
for path in [gds] + lefs:
    if not os.path.isfile(path):
        print(f"m4_width: FAIL {top_name}: missing input {path}")
        sys.exit(1)

M4 = (40, 0)
MAX_WIDTH_NM = 481
EVEN_LENGTHS_NM = {48 * n for n in range(1, 11)}


def read_lef_m4(path):
    """Macro name -> list of M4 rectangles in microns, pins and obstructions."""
    macros = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer == "M4":
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                macros[name].append((x1, y1, x2, y2))
    return macros


def markers(layout, top_cell):
    m4 = db.Region(top_cell.begin_shapes_rec(layout.layer(*M4)))
    m4.merge()
    nm = layout.dbu * 1000.0
    pairs = m4.width_check(round(MAX_WIDTH_NM / nm), False, db.Metrics.Projection)
    edges = pairs.edges().with_angle(90, False)
    return [edge for edge in edges.each() if round(edge.length() * nm) in EVEN_LENGTHS_NM]


layout = db.Layout()
layout.read(gds)
top_cell = layout.cell(top_name)
if top_cell is None:
    print(f"m4_width: FAIL no cell {top_name} in {gds}")
    sys.exit(1)
scale = 1.0 / layout.dbu

before = markers(layout, top_cell)

# Macro metal
drawn = 0
for path in lefs:
    for name, rects in read_lef_m4(path).items():
        cell = layout.cell(name)
        if cell is None:
            continue
        if not cell.is_empty():
            print(f"m4_width: FAIL macro cell {name} is not empty, so its layout is not the LEF's to draw")
            sys.exit(1)
        for x1, y1, x2, y2 in rects:
            cell.shapes(layout.layer(*M4)).insert(
                db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
        drawn += 1

after = markers(layout, top_cell)
print(f"m4_width: {top_name}: {drawn} macro cells drawn from LEF; "
      f"M4.W.3 markers {len(before)} as streamed, {len(after)} with macro metal")
for edge in after[:20]:
    print(f"  marker edge ({edge.p1.x / scale:.3f} {edge.p1.y / scale:.3f}) "
          f"({edge.p2.x / scale:.3f} {edge.p2.y / scale:.3f})")
if drawn == 0:
    print("m4_width: FAIL no macro cell of the LEFs is in the GDS")
    sys.exit(1)
print("m4_width: " + ("PASS" if not after else "FAIL"))
sys.exit(0 if not after else 1)
