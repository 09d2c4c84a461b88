#!/bin/sh
# Usage: 6_3_density.sh GDS TOP_CELL OUTPUT_FOLDER [THREADS]
set -eu

gds=$1
top=$2
out=$3
threads=${4:-1}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# The kit's runner exits 1 on markers and on its own faults alike, so the
# verdict comes from the report.
status=0
"$PYTHON_EXE" "$deck/run_drc.py" --path "$gds" --topcell "$top" --run_dir "$out" --density_only \
  --density_thr "$threads" > "$out/run_drc.out" 2>&1 || status=$?

log=$(ls "$out"/*_density.log 2>/dev/null | head -1)
report=$(ls "$out"/*_density.lyrdb 2>/dev/null | head -1)
if [ -z "$log" ] || [ -z "$report" ] || ! grep -q "Density Report" "$log"; then
  tail -20 "$out/run_drc.out"
  echo "ERROR: the density deck did not finish (runner status $status)"
  exit 1
fi

# DENSITY PER LAYER
sed -n 's/.*: \([A-Za-z0-9]* *Density %.*\)/\1/p' "$log"

# MARKERS
markers=$(grep -c "<item>" "$report" || true)
echo "density deck: $markers markers in $(( $(date +%s) - start )) s, report $report"
if [ "$markers" -gt 0 ]; then
  grep -o "<category>'[^<]*'</category>" "$report" | sort | uniq -c
  echo "ERROR: $markers density markers"
  exit 1
fi
