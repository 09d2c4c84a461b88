import json
import pathlib
import sys

import klayout.db

kit = pathlib.Path(sys.argv[1])
srams = sys.argv[2:]
NWELL = (31, 0)
BOUNDARY = (189, 4)


def read(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    return layout


def extent(layout, cell):
    shapes = klayout.db.Region(cell.begin_shapes_rec(layout.layer(*NWELL)))
    boundary = klayout.db.Region(cell.begin_shapes_rec(layout.layer(*BOUNDARY)))
    if boundary.is_empty():
        sys.exit(f"no boundary in {cell.name}")
    return shapes, boundary.bbox()


rules = json.loads((kit / "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json").read_text())
rule = rules["drc_rules"]["NW_b1"]

# CORE CELLS
# Lowest and highest NWell edge over every cell, from the cell's bottom edge.
cells = read(kit / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
low, high = None, None
for cell in cells.each_cell():
    if cell.name.startswith("$"):
        continue
    shapes, box = extent(cells, cell)
    if shapes.is_empty():
        continue
    bottom = (shapes.bbox().bottom - box.bottom) * cells.dbu
    top = (shapes.bbox().top - box.bottom) * cells.dbu
    low = bottom if low is None else min(low, bottom)
    high = top if high is None else max(high, top)
if low is None:
    sys.exit("no NWell in the core cells")

# SRAMS
# NWell box from the lower-left corner of the outline.
boxes = {}
for name in srams:
    layout = read(kit / f"libs.ref/sg13g2_sram/gds/{name}.gds")
    shapes, box = extent(layout, layout.cell(name))
    if shapes.is_empty():
        sys.exit(f"no NWell in {name}")
    well = shapes.bbox()
    boxes[name] = [round((value - origin) * layout.dbu, 4) for value, origin in
                   ((well.left, box.left), (well.bottom, box.bottom), (well.right, box.left), (well.top, box.bottom))]

print(json.dumps({"rule": rule, "row_nwell": [round(low, 4), round(high, 4)], "sram_nwell": boxes}))
