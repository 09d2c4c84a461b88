#!/bin/sh
# Why sign-off's DRC and the merged DRC judge the NWell beside a kit SRAM
# differently. The kit's nwell table, run as sign-off runs it, judges a
# partition GDS as built, then a copy whose kit SRAM cells lack their Contact
# shapes, as in sign-off's copy of the layout. Without Contact an SRAM's NWell
# reaches no supply, so it is a net apart from the rows' NWell and NW.b1
# (1.8 um) holds between them; as built both lie on one net and NW.b (0.62 um)
# holds. NW.b1 markers are counted apart in the partition's own cell (between
# an SRAM and the rows) and inside the kit's cells (between the SRAM's own
# NWell stripes, which the copy leaves floating too).
# EXPECT is "edge" (no marker as built, and markers in the partition's cell
# in the copy: the space is under NW.b1 and over NW.b) or "clear" (no marker
# in the partition's cell in either: the space keeps NW.b1).
# Usage: tests/flow/sram_nwell_taps.sh GDS EXPECT [WORK], from the repository
# root.
set -u
usage="usage: tests/flow/sram_nwell_taps.sh GDS edge|clear [WORK]"
gds=${1:?$usage}
expect=${2:?$usage}
work=${3:-build/checks/sram_nwell_taps}
case $expect in edge|clear) ;; *) echo "$usage"; exit 1 ;; esac
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
test -f "$gds" || { echo "sram_nwell_taps: FAIL (no $gds)"; exit 1; }
test -f "$deck" || { echo "sram_nwell_taps: FAIL (no $deck)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# COPY WITHOUT THE SRAMS' CONTACTS
"$PYTHON_EXE" - "$gds" "$work/no_sram_cont.gds" <<'PY' || { echo "sram_nwell_taps: FAIL (no copy)"; exit 1; }
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cont = layout.find_layer(6, 0)
removed = 0
for cell in layout.each_cell():
    if cell.name.startswith("RM_IHPSG13"):
        removed += cell.shapes(cont).size()
        cell.shapes(cont).clear()
if removed == 0:
    sys.exit("no Contact shapes in kit SRAM cells")
print(f"removed {removed} Contact shapes from the kit SRAM cells")
layout.write(sys.argv[2])
PY

# NWELL TABLE
# Each layout through the kit's nwell and nbulay tables in deep mode.
count() {
  klayout -b -r "$deck" -rd input="$1" -rd report="$2" -rd topcell=ptc_chan -rd thr=1 -rd threads=1 \
    -rd run_mode=deep -rd log=/dev/null -rd no_recommended=false -rd no_feol=true -rd no_beol=true \
    -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true -rd 'tables=nwell nbulay' \
    > "${2%.lyrdb}.log" 2>&1 || return 1
  "$PYTHON_EXE" - "$2" <<'PY'
import sys
import klayout.rdb as rdb

report = rdb.ReportDatabase("")
report.load(sys.argv[1])
categories = [category for category in report.each_category() if category.name() == "NW.b1"]
if not categories:
    sys.exit("no NW.b1 category in the report")
counts = {"top": 0, "kit": 0}
for item in report.each_item_per_category(categories[0].rdb_id()):
    cell = report.cell_by_id(item.cell_id()).name()
    if cell == "ptc_chan":
        counts["top"] += 1
    elif cell.startswith("RM_IHPSG13"):
        counts["kit"] += 1
    else:
        sys.exit(f"NW.b1 marker in cell {cell}")
print(counts["top"], counts["kit"])
PY
}
built=$(count "$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" "$work/built.lyrdb") \
  || { echo "sram_nwell_taps: FAIL (the deck did not run on $gds)"; exit 1; }
bare=$(count "$work/no_sram_cont.gds" "$work/no_sram_cont.lyrdb") \
  || { echo "sram_nwell_taps: FAIL (the deck did not run on the copy)"; exit 1; }
set -- $built $bare
echo "NW.b1 markers in ptc_chan: $1 as built, $3 without the SRAMs' Contact"
echo "NW.b1 markers inside the kit's cells: $2 as built, $4 without the SRAMs' Contact"
if [ "$expect" = edge ]; then
  [ "$1" -eq 0 ] && [ "$3" -gt 0 ] \
    || { echo "sram_nwell_taps: FAIL (expected no marker as built and markers in ptc_chan without Contact)"; exit 1; }
else
  [ "$1" -eq 0 ] && [ "$3" -eq 0 ] \
    || { echo "sram_nwell_taps: FAIL (expected no marker in ptc_chan in either layout)"; exit 1; }
fi
echo "sram_nwell_taps: PASS ($expect)"
