#!/bin/sh
# Lists the partition's nets whose routed slew at the slow corner passes the
# Liberty limit less 10%, as the ECO rounds' repair finds them, and fails if
# there is one. On the database that the last ECO round wrote, with that
# round's SPEF, it shows what no later stage repairs.
# Usage: tests/flow/routed_slew.sh DB SLOW_SPEF FAST_SPEF, from the repository root.
set -u
if [ $# -ne 3 ]; then
  echo "usage: tests/flow/routed_slew.sh DB SLOW_SPEF FAST_SPEF"
  echo "routed_slew: FAIL (wrong arguments)"
  exit 1
fi
for input in "$@"; do
  test -f "$input" || { echo "routed_slew: FAIL (no $input)"; exit 1; }
done
work=$(mktemp -d)
cat > "$work/slew.tcl" <<'TCL'
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/ptc_chan/route_common.tcl
set ::clock_tree_built 1
load_corners $::env(SLEW_DB) flow/ptc_chan/func.sdc
read_spef -corner slow $::env(SLEW_SPEF_SLOW)
read_spef -corner fast $::env(SLEW_SPEF_FAST)
set limit [eco_liberty_slew_limit $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
puts "Liberty slew limit $limit ns"
puts "nets over: [eco_repair_routed_slew $limit 10 1]"
TCL
SLEW_DB=$1 SLEW_SPEF_SLOW=$2 SLEW_SPEF_FAST=$3 openroad -no_init -threads 4 -exit "$work/slew.tcl" > "$work/slew.log" 2>&1
status=$?
grep "^ECO: \|^Liberty\|^nets over" "$work/slew.log"
count=$(sed -n 's/^nets over: \([0-9][0-9]*\)$/\1/p' "$work/slew.log")
rm -rf "$work"
if [ $status -ne 0 ] || [ -z "$count" ]; then
  echo "routed_slew: FAIL (the session did not finish)"
  exit 1
fi
if [ "$count" -gt 0 ]; then
  echo "routed_slew: FAIL ($count nets over the threshold)"
  exit 1
fi
echo "routed_slew: PASS"
