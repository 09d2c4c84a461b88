#!/bin/sh
# flow/checks/merged_drc.sh must fail a small top with a placed ptc_chan whose
# TopMetal2 fill lies 1.06 um from the top's TopMetal2 line (TM2Fil.c) and
# 2.6 um from the top's fill across the outline (TM2Fil.b), and pass the same
# top with both spaces at 3.0 um. Run from the repository root; the work goes
# to build/checks/merged_drc_fail/.
set -u
work=build/checks/merged_drc_fail
rm -rf "$work"
mkdir -p "$work"

# LAYOUTS
# ptc_chan is 40 um square with two 5 um fill squares, one inside and one on
# its east edge, and is placed at (20, 20). The top draws a 2 um TopMetal2
# line south of the inner square and a fill square east of the outline.
"$PYTHON_EXE" - "$work" <<'PY'
import sys
import klayout.db as db

for name, line_space, fill_space in (("bad", 1.06, 2.6), ("good", 3.0, 3.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ptc_top")
    chan = layout.create_cell("ptc_chan")
    metal = layout.layer(134, 0)
    fill = layout.layer(134, 22)
    chan.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, 40, 40))
    chan.shapes(fill).insert(db.DBox(10, 10, 15, 15))
    chan.shapes(fill).insert(db.DBox(35, 20, 40, 25))
    top.insert(db.DCellInstArray(chan.cell_index(), db.DTrans(db.DVector(20, 20))))
    top.shapes(metal).insert(db.DBox(20, 28 - line_space, 60, 30 - line_space))
    top.shapes(fill).insert(db.DBox(60 + fill_space, 40, 65 + fill_space, 45))
    layout.write(f"{sys.argv[1]}/{name}.gds")
    print(f"{name}: fill {line_space} um from the top's line, {fill_space} um from the top's fill")
PY
test -s "$work/bad.gds" && test -s "$work/good.gds" || { echo "merged_drc_fail: FAIL (no test GDS)"; exit 1; }

# GOOD
flow/checks/merged_drc.sh "$work/good.gds" ptc_top "$work/good" > "$work/good.log" 2>&1
status=$?
tail -1 "$work/good.log"
if [ $status -ne 0 ]; then
  cat "$work/good.log"
  echo "merged_drc_fail: FAIL (the check fails the layout with the kit's spaces)"
  exit 1
fi

# BAD
if flow/checks/merged_drc.sh "$work/bad.gds" ptc_top "$work/bad" > "$work/bad.log" 2>&1; then
  cat "$work/bad.log"
  echo "merged_drc_fail: FAIL (the check passed fill 1.06 um from TopMetal2 and 2.6 um from fill)"
  exit 1
fi
sed -n '/^rule  /,$p' "$work/bad.log"
if ! grep -q "^TM2Fil.c  *main  *1 " "$work/bad.log" || ! grep -q "^TM2Fil.b  *filler  *1 " "$work/bad.log" \
    || ! grep -q "^FAIL merged_drc: 2 markers of 2 rules$" "$work/bad.log"; then
  echo "merged_drc_fail: FAIL (the check failed, but not on TM2Fil.c and TM2Fil.b alone)"
  exit 1
fi
echo "merged_drc_fail: PASS (the check fails TM2Fil.c and TM2Fil.b across the levels)"
