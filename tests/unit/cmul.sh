#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source=${1:-$root/rtl/ptc_cmul.sv}
work=${CMUL_BUILD:-$root/build/unit/cmul}
seed=${CMUL_SEED:-1}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL cmul: no $tool"; exit 1; }
done
# Icarus 12 leaves the delayed clock of the kit's clock gate undriven, so
# every gated flop of the multiplier stays unknown there.
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL cmul: needs Icarus Verilog 13 or later, found $(iverilog -V 2>&1 | head -1)"
  exit 1
fi
for file in "$source" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  test -f "$file" || { echo "FAIL cmul: no $file"; exit 1; }
done
mkdir -p "$work"
rm -f "$work/sim.vvp" "$work/build.log" "$work/sim.log"

# BUILD
# The clock gates are the kit's cell model, so the bench sees the latch that
# the netlist has.
if ! iverilog -g2012 -s cmul_tb -o "$work/sim.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$root/rtl/ptc_clock_gate.sv" "$source" "$root/tests/unit/cmul_tb.sv" > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/build.log" | tail -20
  echo "FAIL cmul: the bench did not compile"
  exit 1
fi

# RUN
timeout 300 vvp -n "$work/sim.vvp" +seed="$seed" > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log"
if [ $status -ne 0 ] || grep -q "^FAIL cmul" "$work/sim.log" || ! grep -q "^PASS cmul: " "$work/sim.log"; then
  grep -q "^FAIL cmul" "$work/sim.log" || echo "FAIL cmul: the simulation ended without a result (exit $status)"
  exit 1
fi
