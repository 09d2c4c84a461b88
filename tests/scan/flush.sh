#!/bin/sh
# Scan flush of one level's netlist in Verilator.
#   tests/scan/flush.sh ptc_chan NETLIST
#   tests/scan/flush.sh ptc_top NETLIST PARTITION_NETLIST
# A netlist given as an .odb is first written out with write_verilog.
# Cells come from the kit's typical Liberty through yosys read_liberty, the
# clock gate from tests/scan, the SRAMs from the kit's models. Prints one line
# a chain and PASS or FAIL; exits 1 unless PASS.
set -eu

level=$1
netlist=$2
partition=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
build=${SCAN_BUILD:-$here/../../build/scan}
threads=${SCAN_THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/models"

# NETLISTS FROM DATABASES
netlist_of() {
  case $1 in
    *.odb)
      out=$build/netlists/$(basename "$(dirname "$1")")_$(basename "$1" .odb).v
      mkdir -p "$build/netlists"
      SCAN_DB=$1 SCAN_NETLIST=$out openroad -no_init -exit "$here/netlist.tcl" > "$out.log" 2>&1 \
        || { tail -5 "$out.log" >&2; return 1; }
      echo "$out"
      ;;
    *) echo "$1" ;;
  esac
}
netlist=$(netlist_of "$netlist") || { echo FAIL; exit 1; }
if [ -n "$partition" ]; then partition=$(netlist_of "$partition") || { echo FAIL; exit 1; }; fi
work=$build/flush_${level}_$(basename "$netlist" .v)
mkdir -p "$work"

# CELL MODELS
# read_liberty leaves out the clock gate, whose function is a statetable.
cells=$build/models/sg13g2_cells.v
if [ ! -s "$cells" ]; then
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $cells.tmp"
  mv "$cells.tmp" "$cells"
fi

# SCAN FLOPS
# Spare flops (instances spare_*) have their inputs tied and are on no chain.
count_flops() { grep '^ *sg13g2_sdfrbp' "$1" | grep -c -v '^ *sg13g2_sdfrbp[a-z_0-9]* *\\\?spare_' || true; }
case $level in
  ptc_chan)
    bench=flush_chan_tb
    flops=$(count_flops "$netlist")
    srams="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    sources="$netlist"
    ;;
  ptc_top)
    if [ -z "$partition" ]; then echo "flush: ptc_top needs the partition's netlist"; echo FAIL; exit 1; fi
    bench=flush_top_tb
    flops=$(( $(count_flops "$netlist") + 4 * $(count_flops "$partition") ))
    srams="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    sources="$netlist $partition"
    ;;
  *)
    echo "flush: unknown level $level"; echo FAIL; exit 1
    ;;
esac

# OPEN CLOCK PINS
# Verilator reads an open latch gate as 0, which keeps an active-low lockup
# transparent, so the shift passes with the gate open. Every scan flop needs
# its CLK and every lockup latch its GATE_N connected.
open_clocks() {
  awk '/^ *sg13g2_(sdfrbp|dllrq)/ { cell = $1; name = $2; text = "" }
       cell != "" { text = text $0 }
       cell != "" && /\);/ {
         pin = (cell ~ /dllrq/) ? ".GATE_N(" : ".CLK("
         if (index(text, pin) == 0 && name !~ /^\\?spare_/) print name
         cell = "" }' "$@"
}
open=$(open_clocks $sources)
if [ -n "$open" ]; then
  echo "flush: clock pins open on $(echo "$open" | wc -l) scan flops or lockup latches: $(echo $open | cut -c1-200)"
  echo FAIL
  exit 1
fi

# BUILD AND RUN
verilator --binary --timing -O1 -j "$threads" --top-module $bench -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-COMBDLY -Wno-LATCH \
  "$cells" "$here/sg13g2_slgcp_1.v" $srams "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $sources "$here/flush_check.sv" "$here/$bench.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo FAIL; exit 1; }
"$work/obj/V$bench" +flops="$flops" | tee "$work/flush.log"
grep -qx PASS "$work/flush.log"
