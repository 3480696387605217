# GDS merge
#
# Run as: klayout -zz -r scripts/merge_gds.py -rd in_def=DEF -rd lefs="..."
#   -rd gds="..." -rd empty="CELLS" -rd out=GDS

import re
import sys

import pya

layer_map = (
    "BOUNDARY : 100/0;"
    "M1 : 19/0; M1.PIN : 19/251; M1.LABEL : 19/2;"
    "M2 : 20/0; M2.PIN : 20/251; M2.LABEL : 20/2;"
    "M3 : 30/0; M3.PIN : 30/251; M3.LABEL : 30/2;"
    "M4 : 40/0; M4.PIN : 40/251; M4.LABEL : 40/2;"
    "M5 : 50/0; M5.PIN : 50/251; M5.LABEL : 50/2;"
    "M6 : 60/0; M6.PIN : 60/251; M6.LABEL : 60/2;"
    "M7 : 70/0; M7.PIN : 70/251; M7.LABEL : 70/2;"
    "M8 : 80/0; M8.PIN : 80/251; M8.LABEL : 80/2;"
    "M9 : 90/0; M9.PIN : 90/251; M9.LABEL : 90/2;"
    "V0 : 18/0; V1 : 21/0; V2 : 25/0; V3 : 35/0; V4 : 45/0;"
    "V5 : 55/0; V6 : 65/0; V7 : 75/0; V8 : 85/0; V9 : 95/0;"
    "DIEAREA : 235/0"
)


def note(text):
    print("gds: " + text)
    sys.stdout.flush()


# Read the layout in the database unit of the cells' layouts, or KLayout
# scales the DEF's shapes when the cells are merged in
cells = pya.Layout()
cells.read(gds.split()[0])  # noqa: F821

# Read the layout with the views' LEF, so that vias and pins get their shapes
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = cells.dbu
lefdef.lef_files = lefs.split()  # noqa: F821
lefdef.map_file = ""
lefdef.layer_map = pya.LayerMap.from_string(layer_map.replace(";", "\n"))
lefdef.create_other_layers = False
lefdef.produce_via_geometry = True
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.top_cell()
note("read %s, top cell %s" % (in_def, top.name))  # noqa: F821

# Empty the cells that the DEF took from LEF, then read their layouts
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        placed.add(cell.name)
        cell.clear()
for name in gds.split():  # noqa: F821
    layout.read(name)
    note("merged %s" % name)

# Fail on a placed cell that no layout filled, unless it may stay empty
allowed = [re.compile(pattern) for pattern in empty.split()]  # noqa: F821
missing = []
for cell in layout.each_cell():
    if cell.name in placed and cell.is_empty():
        if not any(pattern.fullmatch(cell.name) for pattern in allowed):
            missing.append(cell.name)
if missing:
    note("FAIL, no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:10])))
    sys.exit(1)

# Keep the top cell and what it holds
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# Write without time stamps, so that the same layout gives the same bytes
# and a level's GDS that is written again is the file that was judged
options = pya.SaveLayoutOptions()  # noqa: F821
options.gds2_write_timestamps = False
layout.write(out, options)  # noqa: F821
note("wrote %s with %d cells" % (out, layout.cells()))  # noqa: F821
