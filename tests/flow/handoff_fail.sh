#!/bin/sh
# flow/handoff/collect.py must refuse a partition view that the top's
# sign-off did not read and a sign-off run that does not say PASS, and
# flow/handoff/read_back.sh must fail on a copy of build/handoff/ spoilt in
# four ways: a truncated Liberty view, a netlist short of one fill cell, a
# partition GDS under another top cell and an abstract without antenna data.
# The untouched views must still pass. Run from the repository root after
# make handoff; the work goes to build/handoff_bad/. HANDOFF_SIGNOFF names
# the folder of the sign-off runs that make handoff followed.
set -u
good=build/handoff
signoff=${HANDOFF_SIGNOFF:-build/signoff}
bad=build/handoff_bad
test -f "$good/ptc_top/ptc_top.v" || { echo "handoff_fail: no $good, run make handoff first"; exit 1; }
rm -rf "$bad"
cp -r "$good" "$bad"
rm -rf "$bad/logs"
misses=0

# VIEW NOT SIGNED OFF
sed 's|^lef = "build/ptc_chan/views/ptc_chan.lef"|lef = "build/lef_antenna/ptc_chan.lef"|' signoff/ptc_top.toml > "$bad/ptc_top.toml"
mkdir -p "$bad/collect"
if python3 flow/handoff/collect.py --out "$bad/collect" --top-config "$bad/ptc_top.toml" --signoff "$signoff" \
    > "$bad/collect.out" 2>&1; then
  echo "NOT AS EXPECTED: collect.py took a LEF that sign-off did not read"
  misses=$((misses + 1))
elif grep -q "build/lef_antenna/ptc_chan.lef is not among the inputs" "$bad/collect.out"; then
  echo "as expected: $(cat "$bad/collect.out")"
else
  echo "NOT AS EXPECTED: $(cat "$bad/collect.out")"
  misses=$((misses + 1))
fi

# RUN NOT SIGNED OFF
mkdir -p "$bad/signoff/ptc_chan" "$bad/signoff/ptc_top" "$bad/collect_verdict"
cp "$signoff/ptc_chan/report.json" "$bad/signoff/ptc_chan/report.json"
sed 's|"verdict": "PASS"|"verdict": "FAIL"|' "$signoff/ptc_top/report.json" > "$bad/signoff/ptc_top/report.json"
if python3 flow/handoff/collect.py --out "$bad/collect_verdict" --signoff "$bad/signoff" > "$bad/collect_verdict.out" 2>&1; then
  echo "NOT AS EXPECTED: collect.py took a sign-off run that says FAIL"
  misses=$((misses + 1))
elif grep -q "ptc_top/report.json says FAIL, not PASS" "$bad/collect_verdict.out"; then
  echo "as expected: $(cat "$bad/collect_verdict.out")"
else
  echo "NOT AS EXPECTED: $(cat "$bad/collect_verdict.out")"
  misses=$((misses + 1))
fi

# SPOILT COPIES
head -c 20000 "$good/ptc_chan/ptc_chan_typ.lib" > "$bad/ptc_chan/ptc_chan_typ.lib"
"$PYTHON_EXE" - "$good" "$bad" <<'PY'
import re
import sys
import klayout.db as kdb

good, bad = sys.argv[1:]
text = open(f"{good}/ptc_top/ptc_top.v").read()
text = re.sub(r"\n\s*sg13g2_fill_1 \S+ \([^;]*\);", "", text, count=1)
open(f"{bad}/ptc_top/ptc_top.v", "w").write(text)

layout = kdb.Layout()
layout.read(f"{good}/ptc_chan/ptc_chan.gds")
layout.rename_cell(layout.cell("ptc_chan").cell_index(), "ptc_chan_old")
layout.write(f"{bad}/ptc_chan/ptc_chan.gds")
PY
sed -i '/^    ANTENNA/d; /^      ANTENNA/d' "$bad/ptc_chan/ptc_chan.lef"

# READ BACK
flow/handoff/read_back.sh "$bad" > "$bad/read_back.out" 2>&1
status=$?
cat "$bad/read_back.out"
for expected in "FAIL sta ptc_top slow: ptc_top.v has" \
    "FAIL sta ptc_chan typ" "FAIL sta ptc_top typ" "FAIL lef: ptc_chan.lef" "FAIL gds: ptc_chan.gds has top cells" \
    "PASS sta ptc_chan slow" "PASS sta ptc_chan fast"; do
  if ! grep -q "^$expected" "$bad/read_back.out"; then
    echo "NOT AS EXPECTED: no line '$expected'"
    misses=$((misses + 1))
  fi
done
if [ $status -eq 0 ]; then
  echo "NOT AS EXPECTED: read_back.sh passed"
  misses=$((misses + 1))
fi
if [ $misses -ne 0 ]; then
  echo "handoff_fail: FAIL ($misses not as expected)"
  exit 1
fi
echo "handoff_fail: PASS (every spoilt view failed, the others passed)"
