#!/bin/sh
# Usage: tests/flow/density_no_fill.sh [ROUTED_ODB] [WORK_FOLDER]
# The density deck must fail on the routed partition streamed without fill.
set -eu

odb=${1:-build/ptc_chan_route/5_2_detail_route.odb}
work=${2:-build/fill/density_no_fill}
mkdir -p "$work"

cat > "$work/write_def.tcl" <<TCL
read_db $odb
write_def $work/no_fill.def
TCL
openroad -no_init -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1
"$PYTHON_EXE" flow/common/6_2_stream.py --def "$work/no_fill.def" --top ptc_chan --out "$work/no_fill.gds" \
  --no-front-end-fill > "$work/stream.log" 2>&1

status=0
flow/common/6_3_density.sh "$work/no_fill.gds" ptc_chan "$work/density" > "$work/density.log" || status=$?
cat "$work/density.log"
if [ "$status" -ne 0 ] && grep -q "density markers" "$work/density.log"; then
  echo "PASS: the density deck fails without fill"
else
  echo "FAIL: the density deck found no markers without fill (status $status)"
  exit 1
fi
