#!/bin/sh
# flow/checks/tap_currents.py must pass a sign-off IR folder and fail a copy
# in which every resistor that leaves the first tap is taken out, as if the
# tap were not joined to the grid.
# Usage: tests/flow/tap_currents_fail.sh [IR_FOLDER], from the repository
# root; the work goes to build/checks/tap_currents_fail/.
set -u
folder=${1:-build/signoff/ptc_top/ir}
work=build/checks/tap_currents_fail
test -f "$folder/VDD.tcl" || { echo "tap_currents_fail: FAIL (no $folder/VDD.tcl)"; exit 1; }
rm -rf "$work"
mkdir -p "$work/cut"

# GOOD
"$PYTHON_EXE" flow/checks/tap_currents.py "$folder" 5 VDD > "$work/good.log" 2>&1
status=$?
tail -2 "$work/good.log"
if [ $status -ne 0 ]; then
  echo "tap_currents_fail: FAIL (the check fails $folder itself, so the copy shows nothing)"
  exit 1
fi

# FIRST TAP CUT
cp "$folder/VDD.tcl" "$work/cut/VDD.tcl"
"$PYTHON_EXE" - "$folder/VDD.tcl" "$folder/VDD.current.csv" "$work/cut/VDD.current.csv" > "$work/cut.log" 2>&1 <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
box = re.search(r'::so::sources \[list \[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
layer = box.group(1)
x0, y0, x1, y1 = (int(value) / 1000.0 for value in box.groups()[1:])


def inside(row_layer, x, y):
    return row_layer == layer and x0 <= float(x) <= x1 and y0 <= float(y) <= y1


removed = 0
with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
    for number, line in enumerate(source):
        fields = line.rstrip("\n").split(",")
        if number and inside(*fields[0:3]) != inside(*fields[3:6]):
            removed += 1
            continue
        target.write(line)
print(f"removed {removed} resistors leaving the first tap")
PY
cat "$work/cut.log"
"$PYTHON_EXE" flow/checks/tap_currents.py "$work/cut" 5 VDD > "$work/cut_check.log" 2>&1
status=$?
tail -2 "$work/cut_check.log"
if [ $status -eq 0 ]; then
  echo "tap_currents_fail: FAIL (the check passed a tap joined to nothing)"
  exit 1
fi
echo "tap_currents_fail: PASS (the check fails the cut tap)"
