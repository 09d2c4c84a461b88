#!/bin/sh
# Both levels from synthesis to the final GDS, ECO stages included, their
# sign-off runs, then the project's own scripts. Every step is timed into
# build/signoff_run/times.txt; the run fails if any step fails, and the
# scripts all run even after one of them fails.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_run
mkdir -p "$out"
: > "$out/times.txt"

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then result=PASS; else result=FAIL; fi
  printf '%-24s %6d s  %s\n' "$name" $(($(date +%s) - start)) "$result" | tee -a "$out/times.txt"
  [ "$result" = PASS ]
}

# SIGNOFF OPEN exits 0, so a level's verdict is read from its log.
signed_off() {
  grep -q "^SIGNOFF PASS" "$out/$1-signoff.log" || { echo "$1 is not signed off" | tee -a "$out/times.txt"; return 1; }
}

# PARTITION
step chan-flow make chan-views ptc_chan-final ptc_chan-density || {
  echo "the partition did not build; nothing after it can run"
  exit 1
}

# PARTITION SIGN-OFF BESIDE THE TOP'S FLOW
(
  step chan-signoff taskset -c 0-5 signoff run signoff/ptc_chan.toml -j 6
  signed_off chan
) &
chan_signoff=$!
step top-flow make top-eco ptc_top-final ptc_top-density
top_flow=$?
wait $chan_signoff

# PARTITION SCRIPTS BESIDE THE TOP'S SIGN-OFF
(
  step chan-scan-flush tests/scan/flush.sh ptc_chan build/ptc_chan/final.odb
  step chan-xprop make check-chan-xprop
  step chan-physical make check-chan-physical
  step chan-tm2 make check-chan-tm2
  step chan-antenna-deck make check-chan-antenna
) &
if [ "$top_flow" = 0 ]; then
  step top-signoff signoff run signoff/ptc_top.toml -j 12
  signed_off top
fi

# TOP SCRIPTS
# The kit's antenna deck and its DRC of the merged GDS take longest, so they
# run on cores of their own beside the rest. Flat timing keeps core 14 and the
# other scripts 0 and 1.
(step top-antenna-deck make check-top-antenna CHECKS_CPUS=2-3) &
(step top-drc-merged make check-top-drc-merged CHECKS_CPUS=4-13) &
step top-scan-flush tests/scan/flush.sh ptc_top build/ptc_top/final.odb build/ptc_chan/final.odb
step top-xprop make check-top-xprop
step flat-sta make flat-sta
step top-physical make check-top-physical
step top-tm2 make check-top-tm2
wait

if grep -q "FAIL\|not signed off" "$out/times.txt"; then verdict=FAIL; else verdict=PASS; fi
echo "make signoff: $verdict"
cat "$out/times.txt"
[ "$verdict" = PASS ]
