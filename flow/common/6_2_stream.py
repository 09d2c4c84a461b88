import argparse
import os
import re
import sys
import time

import klayout.db as kdb

# KIT AND PLATFORM FILES
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
CELL_GDS = os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
SRAM_LEF_DIR = os.path.join(KIT, "sg13g2_sram", "lef")
SRAM_GDS_DIR = os.path.join(KIT, "sg13g2_sram", "gds")

# FRONT-END FILL
# One 5 um square of Activ:filler (AFil.a, at most 5 um) and one 5 x 1.4 um bar
# of GatPoly:filler in each 6.2 x 8.8 um tile, 1.2 um apart: 46 % Activ and
# 13 % GatPoly where tiles fit. The bar may lie that close to the square since
# GFil.d and AFil.c count drawn Activ and GatPoly only. Keep-outs are the
# placed cells' and macros' full extents grown by 1.1 um, the largest filler
# spacing to a device layer (AFil.c, GFil.d, GFil.e).
TILE_WIDTH = 6.2
TILE_HEIGHT = 8.8
ACTIV_BOX = (0.6, 0.6, 5.6, 5.6)
GATPOLY_BOX = (0.6, 6.8, 5.6, 8.2)
KEEP_OUT = 1.1
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
DIE_AREA = (189, 4)
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

DEF_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER"}


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS and add front-end fill.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros beyond the kit's")
    parser.add_argument("--gds", nargs="*", default=[], help="GDS of macros beyond the kit's")
    parser.add_argument("--no-front-end-fill", action="store_true")
    return parser.parse_args()


def log(message):
    print(message, flush=True)


# RUN-TIME TECHNOLOGY
# The platform's .lyt names no LEF, and KLayout reads relative LEF paths from
# the DEF's folder. This copy beside the output names every file by its
# absolute path.
def write_technology(out_dir, lefs):
    with open(os.path.join(PLATFORM, "sg13g2.lyt")) as template:
        text = template.read()
    text = re.sub(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs), text)
    text = re.sub(r"<map-file>.*?</map-file>", f"<map-file>{os.path.join(PLATFORM, 'sg13g2.map')}</map-file>", text)
    text = text.replace("<layer-properties_file>sg13g2.lyp", f"<layer-properties_file>{PLATFORM}/sg13g2.lyp")
    path = os.path.join(out_dir, "stream.lyt")
    with open(path, "w") as lyt:
        lyt.write(text)
    technology = kdb.Technology()
    technology.load(path)
    return technology


def used_vias(def_file):
    names = set()
    in_routing = False
    with open(def_file) as text:
        for line in text:
            if line.startswith(("NETS", "SPECIALNETS")):
                in_routing = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                in_routing = False
            elif in_routing and ")" in line:
                for name in re.findall(r"\)\s+([A-Za-z_][^\s()]*)", line):
                    if name not in DEF_KEYWORDS:
                        names.add(name)
    return names


def check_vias(layout, def_file, prefix):
    missing = []
    for name in sorted(used_vias(def_file)):
        cell = layout.cell(prefix + name)
        if cell is None or cell.is_empty():
            missing.append(name)
    for name in missing:
        log(f"ERROR: via {name} used in the DEF has no geometry")
    return len(missing)


# MACRO LAYOUTS
# Masters read from the DEF are emptied and marked as ghost cells. Each GDS then
# fills them; a cell that an earlier file already gave is skipped, so the kit's
# cells and the top's vias stay single where a macro's GDS holds them again.
# Such a cell must then be the same in both files.
def cell_layers(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = kdb.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


def differing_cells(layout, gds):
    other = kdb.Layout()
    other.read(gds)
    names = []
    for cell in other.each_cell():
        mine = layout.cell(cell.name)
        if mine is None or mine.is_ghost_cell() or mine.is_empty():
            continue
        a = cell_layers(layout, mine)
        b = cell_layers(other, cell)
        if a.keys() != b.keys() or any(not (a[key] ^ b[key]).is_empty() for key in a):
            names.append(cell.name)
    return names


def merge_gds(layout, top_name, gds_files):
    masters = [cell for cell in layout.each_cell()
               if cell.name != top_name and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL")]
    for cell in masters:
        cell.clear()
        cell.ghost_cell = True
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    errors = 0
    for gds in gds_files:
        log(f"reading {gds}")
        for name in differing_cells(layout, gds):
            log(f"ERROR: cell {name} in {gds} differs from the one of the same name already read")
            errors += 1
        layout.read(gds, options)
    for cell in masters:
        if cell.is_empty() or cell.is_ghost_cell():
            log(f"ERROR: cell {cell.name} has no layout in the GDS files")
            errors += 1
    return errors


def flatten_def_fill(layout, top):
    for instance in list(top.each_inst()):
        if instance.cell.name.endswith("_DEF_FILL"):
            instance.flatten()
    layout.cleanup()


def front_end_fill(layout, top):
    start = time.time()
    keep_out = kdb.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            keep_out.insert(instance.bbox())
    for layer, datatype in DEVICE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            keep_out.insert(top.shapes(index))
    keep_out.merge()
    keep_out.size(int(round(KEEP_OUT / layout.dbu)))
    die = kdb.Region(top.shapes(layout.layer(*DIE_AREA)))
    if die.is_empty():
        sys.exit("ERROR: no die area in the DEF")
    area = die - keep_out

    pattern = layout.create_cell("FRONT_END_FILL_TILE")
    dbu = layout.dbu
    pattern.shapes(layout.layer(*ACTIV_FILLER)).insert(kdb.DBox(*ACTIV_BOX).to_itype(dbu))
    pattern.shapes(layout.layer(*GATPOLY_FILLER)).insert(kdb.DBox(*GATPOLY_BOX).to_itype(dbu))
    tile = kdb.DBox(0, 0, TILE_WIDTH, TILE_HEIGHT).to_itype(dbu)
    origin = kdb.Point(die.bbox().left, die.bbox().bottom)
    top.fill_region(area, pattern.cell_index(), tile, origin)

    # The tiles come as instances: their shapes move into the top cell.
    for instance in list(top.each_inst()):
        if instance.cell_index == pattern.cell_index():
            instance.flatten()
    layout.delete_cell(pattern.cell_index())
    activ = top.shapes(layout.layer(*ACTIV_FILLER)).size()
    gatpoly = top.shapes(layout.layer(*GATPOLY_FILLER)).size()
    log(f"front-end fill: {activ} Activ and {gatpoly} GatPoly shapes in {time.time() - start:.0f} s")


def main():
    args = parse_args()
    start = time.time()
    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    sram_lefs = sorted(os.path.join(SRAM_LEF_DIR, name) for name in os.listdir(SRAM_LEF_DIR) if name.endswith(".lef"))
    lefs = [TECH_LEF, CELL_LEF] + sram_lefs + [os.path.abspath(lef) for lef in args.lef]
    technology = write_technology(out_dir, lefs)
    options = technology.load_layout_options

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")
    log(f"read {args.def_file} in {time.time() - start:.0f} s")
    errors = check_vias(layout, args.def_file, options.lefdef_config.via_cellname_prefix)

    srams = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_"))
    gds_files = [CELL_GDS] + [os.path.join(SRAM_GDS_DIR, f"{name}.gds") for name in srams] + args.gds
    errors += merge_gds(layout, args.top, gds_files)
    flatten_def_fill(layout, top)
    # The library GDS files bring cells that the design doesn't use.
    for cell in layout.top_cells():
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)
    if errors:
        sys.exit(f"ERROR: {errors} missing vias or cells, no GDS written")

    if not args.no_front_end_fill:
        front_end_fill(layout, top)
    # No timestamps, so that the same inputs give the same file.
    save_options = kdb.SaveLayoutOptions()
    save_options.write_timestamps = False
    layout.write(args.out, save_options)
    log(f"wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
