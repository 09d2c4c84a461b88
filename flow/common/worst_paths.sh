#!/bin/sh
# Worst paths of one level in both modes at the slow and fast corners, from
# its whole sign-off run: flow/common/worst_paths.sh LEVEL SIGNOFF_OUT REPORT_DIR
set -eu
level=$1
out=$2
reports=$3
mkdir -p "$reports"
for mode in func shift; do
  for corner in slow fast; do
    LEVEL=$level SIGNOFF_OUT=$out MODE=$mode CORNER=$corner CHAN_VIEWS=build/ptc_chan/views \
      REPORT="$reports/${level}_${mode}_${corner}.txt" sta -no_init -exit flow/common/worst_paths.tcl \
      > "$reports/${level}_${mode}_${corner}.log" 2>&1 || { tail -5 "$reports/${level}_${mode}_${corner}.log"; exit 1; }
  done
done
