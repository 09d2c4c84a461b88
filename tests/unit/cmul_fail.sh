#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/unit
work=$root/build/unit/cmul_fail
mkdir -p "$work"
rm -f "$work/ptc_cmul.sv" "$work/good.log" "$work/bad.log"

# COPY WITHOUT THE OPERAND REGISTER
# c_i and c_q become combinational, so the products of the 2nd to 4th cycle
# read corr_i, corr_q and bypass as they are then.
bad=$work/ptc_cmul.sv
sed -e 's/always_ff @(posedge corr_clk) begin/always_comb begin/' \
  -e 's/c_i <= bypass ?/c_i = bypass ?/' \
  -e 's/c_q <= bypass ?/c_q = bypass ?/' \
  "$root/rtl/ptc_cmul.sv" > "$bad"
edits=$(diff "$root/rtl/ptc_cmul.sv" "$bad" | grep -c '^>')
if [ "$edits" -ne 3 ]; then
  echo "cmul_fail: FAIL (the edit changed $edits lines of rtl/ptc_cmul.sv, not 3)"
  exit 1
fi
diff "$root/rtl/ptc_cmul.sv" "$bad"

# BOTH RUNS
# The bench must pass on the source, so that the copy's failure comes from
# the edit.
CMUL_BUILD=$work/good "$here/cmul.sh" > "$work/good.log" 2>&1
good_status=$?
CMUL_BUILD=$work/bad "$here/cmul.sh" "$bad" > "$work/bad.log" 2>&1
bad_status=$?
tail -1 "$work/good.log"
grep "^FAIL cmul: frame" "$work/bad.log" | head -5
tail -1 "$work/bad.log"
if [ $good_status -ne 0 ] || ! grep -q "^PASS cmul: " "$work/good.log"; then
  echo "cmul_fail: FAIL (the bench does not pass on rtl/ptc_cmul.sv)"
  exit 1
fi
if [ $bad_status -eq 0 ] || ! grep -q "^FAIL cmul: frame" "$work/bad.log"; then
  echo "cmul_fail: FAIL (the bench found no wrong z without the operand register)"
  exit 1
fi
echo "cmul_fail: PASS (the bench fails without the operand register)"
