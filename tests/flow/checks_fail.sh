#!/bin/sh
# Each script in flow/checks/ must pass on a good database and fail on a copy
# made bad in one respect. Run from the repository root; the work goes to
# build/checks/fail/. Inputs: CHAN_ROUTED (routed partition, its SPEF beside
# it), CHAN_PLACED (placed partition), TOP_PLACED (placed top) and CHAN_LEF.
set -u
chan_routed=${CHAN_ROUTED:-build/ptc_chan_route/5_2_detail_route.odb}
chan_spef=${CHAN_SPEF:-${chan_routed%.odb}.spef}
chan_placed=${CHAN_PLACED:-build/ptc_chan/3_3_detail_place.odb}
top_placed=${TOP_PLACED:-build/ptc_top/results/3_3_detail_place.odb}
chan_lef=${CHAN_LEF:-build/ptc_top/views/ptc_chan.lef}
cpus=${CHECKS_CPUS:-0-1}
for input in "$chan_routed" "$chan_spef" "$chan_placed" "$top_placed" "$chan_lef"; do
  test -f "$input" || { echo "checks_fail: no $input"; exit 1; }
done
unset CHECK_DB CHECK_SPEF CHECK_PARASITICS CHECK_CORNER CHECK_MODE CHECK_SDC CHECK_LIMITS SKEW_LIMIT_NS SLOW_INSERTION_LIMIT_NS BALANCE_LIMIT_NS ASPECT_TOL CHAN_LEF
work=build/checks/fail
rm -rf "$work"
mkdir -p "$work"
misses=0

# Makes $2 from $1 with the Tcl on standard input.
make_db() {
  stem=$work/make_$(basename "$2" .odb)
  cat > "$stem.tcl"
  if ! SOURCE_DB=$1 BAD_DB=$2 taskset -c "$cpus" openroad -no_init -threads 2 -exit "$stem.tcl" > "$stem.log" 2>&1 \
      || ! test -f "$2"; then
    tail -20 "$stem.log"
    echo "checks_fail: could not make $2"
    exit 1
  fi
}

# CHECK: pass or fail, check, log name, pattern of the FAIL line, then the
# check's environment.
expect() {
  result=$1
  check=$2
  log=$work/$3.log
  name=$3
  pattern=$4
  shift 4
  env "$@" CHECK_THREADS=2 taskset -c "$cpus" openroad -no_init -threads 2 -exit "flow/checks/$check.tcl" > "$log" 2>&1
  status=$?
  last=$(tail -1 "$log")
  if [ "$result" = pass ] && [ $status -eq 0 ] && [ "$last" = "PASS $check" ]; then
    echo "as expected, $name: $last"
  elif [ "$result" = fail ] && [ $status -ne 0 ] && echo "$last" | grep -q "^FAIL $check: .*$pattern"; then
    echo "as expected, $name: $last"
  else
    echo "NOT AS EXPECTED, $name should $result (exit $status): $last"
    misses=$((misses + 1))
  fi
}

# NO SPARES
# The routed partition without its spare groups (spare_<k>_<cell> and their
# tie nets), so that the groups below are the only ones.
make_db "$chan_routed" "$work/chan_no_spares.odb" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed spare cells"
write_db $::env(BAD_DB)
TCL
no_spares=$work/chan_no_spares.odb

# GOOD PARTITION
# The partition without its own spares, with 81 spare groups on a 9 x 9
# grid, legalised, and fill that puts decap first into every gap.
make_db "$no_spares" "$work/chan_good.odb" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set core [$block getCoreArea]
set kinds {tielo sdfrbpq_1 sdfrbpq_1 nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 mux2_1 a21oi_1 buf_1}
set group 0
for {set i 0} {$i < 9} {incr i} {
  for {set j 0} {$j < 9} {incr j} {
    set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / 9.0)}]
    set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / 9.0)}]
    set tie [odb::dbNet_create $block spare_${group}_tie]
    set index 0
    foreach kind $kinds {
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_$kind] spare_${group}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] || $kind eq "tielo"} { $iterm connect $tie }
      }
      incr index
    }
    incr group
  }
}
detailed_placement
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $::env(BAD_DB)
TCL
good=$work/chan_good.odb

# UTILISATION
# A die area outside the locked window fails. The partition's die 200 um
# wider and the top's 100 um taller are both over their goals, and the
# partition fails a window that starts 1,000 um2 above its die. A window
# around its die passes.
make_db "$chan_placed" "$work/chan_die_wide.odb" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 200 * [$block getDbUnitsPerMicron]}] [$die yMax]]
write_db $::env(BAD_DB)
TCL
make_db "$top_placed" "$work/top_die_tall.odb" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 100 * [$block getDbUnitsPerMicron]}]]
write_db $::env(BAD_DB)
TCL
cat > "$work/die_area.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set die [[ord::get_db_block] getDieArea]
puts "die area [expr {round(double([$die dx]) * [$die dy] / 1e6)}]"
TCL
chan_die=$(SOURCE_DB=$chan_placed taskset -c "$cpus" openroad -no_init -exit -no_splash "$work/die_area.tcl" 2>/dev/null \
  | sed -n 's/^die area //p')
test -n "$chan_die" || { echo "checks_fail: FAIL (no die area read from $chan_placed)"; exit 1; }
for window in around above; do
  case $window in
    around) low=$((chan_die - 1000)) high=$((chan_die + 1000)) ;;
    above) low=$((chan_die + 1000)) high=$((chan_die + 2000)) ;;
  esac
  printf '[[goal]]\nfigure = "die_area_um2"\nmin = %d\nmax = %d\n' $low $high > "$work/window_$window.toml"
done
expect pass utilisation utilisation_chan_placed "" \
  CHECK_DB=$chan_placed CHECK_LIMITS=$work/window_around.toml
expect fail utilisation utilisation_chan_under "die area .* is under the goal" \
  CHECK_DB=$chan_placed CHECK_LIMITS=$work/window_above.toml
expect fail utilisation utilisation_chan_die_wide "die area .* is over the goal" \
  CHECK_DB=$work/chan_die_wide.odb
expect fail utilisation utilisation_top_die_tall "die area .* is over the goal" \
  CHECK_DB=$work/top_die_tall.odb CHAN_LEF=$chan_lef

# SPARE COVERAGE
# Group 0 sits at the south-west corner; without it that corner is out of reach.
make_db "$good" "$work/spare_group_deleted.odb" <<'TCL'
read_db $::env(SOURCE_DB)
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_0_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_0_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_DB)
TCL
make_db "$good" "$work/spare_input_open.odb" <<'TCL'
read_db $::env(SOURCE_DB)
[[[ord::get_db_block] findInst spare_40_nand2_1_3] findITerm B] disconnect
write_db $::env(BAD_DB)
TCL
expect pass spare_coverage spare_good "" \
  CHECK_DB=$good
expect fail spare_coverage spare_group_deleted "from the nearest spare cell" \
  CHECK_DB=$work/spare_group_deleted.odb
expect fail spare_coverage spare_input_open "spare inputs not tied: 1" \
  CHECK_DB=$work/spare_input_open.odb
expect fail spare_coverage spare_none "no spare cells" \
  CHECK_DB=$no_spares

# DECAP GAPS
# Every decap cell in the row of the first one becomes fill of the same width.
make_db "$good" "$work/decap_swapped.odb" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set row_y {}
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {$row_y eq ""} { set row_y [$box yMin] }
  if {[$box yMin] != $row_y} continue
  set x [$box xMin]
  set orient [$inst getOrient]
  set width [$box getDX]
  odb::dbInst_destroy $inst
  set offset 0
  while {$offset < $width} {
    set master [[ord::get_db] findMaster [expr {$width - $offset >= 960 ? "sg13g2_fill_2" : "sg13g2_fill_1"}]]
    set fill [odb::dbInst_create $block $master swapped_${swapped}_$offset]
    $fill setOrient $orient
    $fill setLocation [expr {$x + $offset}] $row_y
    $fill setPlacementStatus PLACED
    incr offset [$master getWidth]
  }
  incr swapped
}
puts "swapped $swapped decap cells for fill"
write_db $::env(BAD_DB)
TCL
expect pass decap_gaps decap_good "" \
  CHECK_DB=$good
expect fail decap_gaps decap_swapped "hold fill only" \
  CHECK_DB=$work/decap_swapped.odb

# FLOORPLAN WIDTHS
# u_chan1 10 um east widens its west channel to 29.68 um; u_lo_cos 180 um
# above the partition's south edge puts its halo into u_lo_sin's.
make_db "$top_placed" "$work/top_channel_wide.odb" <<'TCL'
read_db $::env(SOURCE_DB)
set inst [[ord::get_db_block] findInst u_chan1]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[[$inst getBBox] xMin] + 10000}] [[$inst getBBox] yMin]
$inst setPlacementStatus FIRM
write_db $::env(BAD_DB)
TCL
make_db "$good" "$work/chan_sram_moved.odb" <<'TCL'
read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *u_lo_cos* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus PLACED
  $inst setLocation [[$inst getBBox] xMin] 180000
  $inst setPlacementStatus FIRM
}
write_db $::env(BAD_DB)
TCL
# u_lo_cos 1 um south of where the floorplan put it for NW.b1 brings rows
# within the rule of its NWell (0.86 um and 0.32 um on signoff-clean-7).
make_db "$good" "$work/chan_well_space.odb" <<'TCL'
read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *u_lo_cos* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus PLACED
  $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] - 1000}]
  $inst setPlacementStatus FIRM
}
write_db $::env(BAD_DB)
TCL
expect pass floorplan_widths floorplan_top_good "" \
  CHECK_DB=$top_placed CHAN_LEF=$chan_lef
expect pass floorplan_widths floorplan_chan_good "" \
  CHECK_DB=$good
expect fail floorplan_widths floorplan_top_channel_wide "channel u_chan0 to u_chan1 is 29.68 um" \
  CHECK_DB=$work/top_channel_wide.odb CHAN_LEF=$chan_lef
expect fail floorplan_widths floorplan_chan_sram_moved "overlap with their halos" \
  CHECK_DB=$work/chan_sram_moved.odb
expect fail floorplan_widths floorplan_chan_well_space "u_lo_cos.*leaves .* um of PWell to its NWell" \
  CHECK_DB=$work/chan_well_space.odb

# CLOCK TREE
# The routed partition at the slow corner, where its skew is 0.289 ns
# (signoff-clean-7, before the ECO rounds and the clock balance round): a limit
# of 0.6 ns passes, 0.1 ns fails, and so does an insertion bound of 1.0 ns.
# One flop without its clock fails as well.
make_db "$chan_routed" "$work/clock_pin_open.odb" <<'TCL'
read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    puts "opened [$inst getName]/CLK"
    break
  }
}
write_db $::env(BAD_DB)
TCL
expect pass clock_tree clock_good "" \
  CHECK_DB=$chan_routed CHECK_SPEF=$chan_spef CHECK_CORNER=slow SKEW_LIMIT_NS=0.6
expect fail clock_tree clock_limit_low "skew .* over 0.100 ns" \
  CHECK_DB=$chan_routed CHECK_SPEF=$chan_spef CHECK_CORNER=slow SKEW_LIMIT_NS=0.1
expect fail clock_tree clock_insertion_low "insertion .* over 1.000 ns at the slow corner" \
  CHECK_DB=$chan_routed CHECK_SPEF=$chan_spef CHECK_CORNER=slow SKEW_LIMIT_NS=0.6 SLOW_INSERTION_LIMIT_NS=1.0
expect fail clock_tree clock_pin_open "clock pins without a clock: 1" \
  CHECK_DB=$work/clock_pin_open.odb CHECK_SPEF=$chan_spef CHECK_CORNER=slow SKEW_LIMIT_NS=0.6
expect fail clock_tree clock_no_parasitics "no parasitics" \
  CHECK_DB=$chan_routed CHECK_CORNER=slow SKEW_LIMIT_NS=0.6

# The partition's SPEF without the parasitics of the tree's nets (clknet_*).
awk 'FNR == NR { if ($2 ~ /^clknet_/) bare[$1] = 1; next }
     $1 == "*D_NET" && ($2 in bare) { skip = 1 }
     !skip { print }
     skip && $1 == "*END" { skip = 0 }' "$chan_spef" "$chan_spef" > "$work/clock_nets_bare.spef"
expect fail clock_tree clock_nets_bare "clock network pins without parasitics" \
  CHECK_DB=$chan_routed CHECK_SPEF=$work/clock_nets_bare.spef CHECK_CORNER=slow SKEW_LIMIT_NS=0.6

# CLOCK SLEW
# Copies of the partition's SDC with a clock-path slew limit above and below
# the routed partition's largest clock slew (0.252 ns at the slow corner in
# signoff-clean-3).
for limit in 1.0 0.1; do
  { cat flow/ptc_chan/func.sdc; echo "set_max_transition $limit -clock_path [get_clocks clk]"; } > "$work/func_clock_slew_$limit.sdc"
done
expect pass clock_tree clock_slew_limit_high "" \
  CHECK_DB=$chan_routed CHECK_SPEF=$chan_spef CHECK_CORNER=slow SKEW_LIMIT_NS=0.6 CHECK_SDC=$work/func_clock_slew_1.0.sdc
expect fail clock_tree clock_slew_limit_low "clock tree pins over the clock-path slew limit" \
  CHECK_DB=$chan_routed CHECK_SPEF=$chan_spef CHECK_CORNER=slow SKEW_LIMIT_NS=0.6 CHECK_SDC=$work/func_clock_slew_0.1.sdc

if [ $misses -ne 0 ]; then
  echo "checks_fail: $misses results not as expected"
  exit 1
fi
echo "checks_fail: every check passes its good database and fails each bad one"
