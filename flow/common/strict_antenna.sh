#!/bin/sh
# The kit's antenna deck with diodes counted strictly, on a level's GDS:
#   flow/common/strict_antenna.sh GDS TOPCELL OUT_DIR [THREADS]
# sign-off's antenna check reads no antenna values in a partition's abstract,
# and the kit's deck counts a diode that only a higher metal joins. This run
# edits a copy of the deck in OUT_DIR (never in the repository) so that a
# net counts as protected only by diode area over 0.16 um2 at each metal
# step, runs it with klayout, and lists each marked gate with its largest
# cumulative ratio (limit 200). Exits 1 if the run fails or its report is
# missing; the markers themselves are listed, not judged.
set -eu
# klayout reads a relative report path from the GDS's folder: paths are made absolute.
test -f "$1" || { echo "strict_antenna: no $1"; exit 1; }
gds=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
top=$2
mkdir -p "$3"
out=$(cd "$3" && pwd)
threads=${4:-3}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
grep -q '"d" => diode' "$out/strict.drc" || { echo "strict_antenna: the deck was not edited"; exit 1; }
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/strict.log" 2>&1
if grep -q "^ERROR" "$out/strict.log" || ! test -s "$out/antenna.lyrdb"; then
  grep "^ERROR" "$out/strict.log"
  echo "strict_antenna: the run failed or wrote no report"
  exit 1
fi
$PYTHON_EXE - "$out/antenna.lyrdb" <<'PY'
import sys
import klayout.rdb as rdb
db = rdb.ReportDatabase("")
db.load(sys.argv[1])
gates = {}
for category in db.each_category():
    for item in db.each_item_per_category(category.rdb_id()):
        values = [value.string() for value in item.each_value()]
        corner = values[0].split(";")[0].replace("polygon: (", "")
        ratio = max(float(value) for value in values[1:])
        gates.setdefault(corner, set()).add((category.name(), ratio))
print(f"strict antenna: {len(gates)} marked gate polygons")
for corner, marks in sorted(gates.items()):
    print(f"gate at ({corner}) um: ratio {max(r for _, r in marks):.1f}, rules {', '.join(sorted({c for c, _ in marks}))}")
PY
