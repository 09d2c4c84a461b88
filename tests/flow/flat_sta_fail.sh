#!/bin/sh
# The flat timing script fails on a bad input: the partition's sign-off
# folder without its parasitics. Exits 0 when the script fails as it should.
set -u
work=${FLAT_TEST_DIR:-build/flat_test}
rm -rf "$work"
mkdir -p "$work/chan/layout"
cp build/signoff/ptc_chan/layout/final.v "$work/chan/layout/" || { echo "FAIL: no partition sign-off run"; exit 1; }
FLAT_MODE=func FLAT_CORNER=slow TOP_OUT=build/signoff/ptc_top CHAN_OUT=$work/chan FLAT_REPORTS=$work/reports \
  sta -no_init -exit flow/flat/flat_sta.tcl > "$work/flat.log" 2>&1
status=$?
grep -E '^(FAIL|PASS) flat_sta' "$work/flat.log"
if [ $status -ne 0 ] && grep -q '^FAIL flat_sta: missing' "$work/flat.log"; then
  echo "PASS: flat_sta fails without the partition's parasitics"
  exit 0
fi
echo "FAIL: flat_sta did not fail on a missing SPEF"
exit 1
