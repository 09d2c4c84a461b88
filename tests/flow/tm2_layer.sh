#!/bin/sh
# Writes the merged top's TopMetal2 layer alone as a GDS: the top's drawing
# and fill in ptc_top, and the partition's fill in a ptc_chan cell placed at
# each partition instance. Neither level routes signals on TopMetal2, so the
# floorplan, the supply grid and the fill stage fix this layer, and a layout
# that is no longer built can be judged by the filler rules from those
# stages alone.
# Usage: tests/flow/tm2_layer.sh TOP_DB CHAN_DB OUT_GDS, from the repository root.
set -u
top_db=$1
chan_db=$2
out=$3
work=$(dirname "$out")/tm2_layer
mkdir -p "$work"
for input in "$top_db" "$chan_db"; do
  test -f "$input" || { echo "tm2_layer: FAIL (no $input)"; exit 1; }
done

# SHAPES
cat > "$work/shapes.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ne "TopMetal2"} continue
  set rect [$fill getRect]
  puts $out "fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] ne "TopMetal2"} continue
          puts $out "drawing [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}]\
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]"
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      puts $out "drawing [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ptc_chan"} continue
  lassign [$inst getLocation] x y
  puts $out "partition [$inst getName] $x $y [$inst getOrient]"
}
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $out
TCL
for level in top chan; do
  eval db=\$${level}_db
  if ! SOURCE_DB=$db SHAPES=$work/$level.txt openroad -no_init -exit "$work/shapes.tcl" > "$work/$level.log" 2>&1; then
    tail -5 "$work/$level.log"
    echo "tm2_layer: FAIL (could not read $db)"
    exit 1
  fi
done

# GDS
"$PYTHON_EXE" - "$work/top.txt" "$work/chan.txt" "$out" <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ptc_top")
chan = layout.create_cell("ptc_chan")
layers = {"drawing": layout.layer(134, 0), "fill": layout.layer(134, 22)}
counts = {}
for cell, path in ((top, sys.argv[1]), (chan, sys.argv[2])):
    for line in open(path):
        fields = line.split()
        if fields[0] in layers:
            x0, y0, x1, y1 = map(int, fields[1:5])
            cell.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))
            key = (cell.name, fields[0])
            counts[key] = counts.get(key, 0) + 1
        elif fields[0] == "partition" and cell is top:
            if fields[4] != "R0":
                sys.exit(f"tm2_layer: FAIL (partition {fields[1]} in {fields[4]}, only R0 is handled)")
            top.insert(db.CellInstArray(chan.cell_index(), db.Trans(int(fields[2]), int(fields[3]))))
            counts[("ptc_top", "partitions")] = counts.get(("ptc_top", "partitions"), 0) + 1
        elif fields[0] != "die":
            sys.exit(f"tm2_layer: FAIL (unread line: {line.strip()})")
for (cell, kind), count in sorted(counts.items()):
    print(f"{cell} {kind}: {count}")
if counts.get(("ptc_top", "partitions"), 0) != 4:
    sys.exit("tm2_layer: FAIL (expected four partitions)")
layout.write(sys.argv[3])
print(f"wrote {sys.argv[3]}")
PY
