# ECO on the routed partition: the extracted parasitics at sign-off's
# corner scaling, then clock-pin slew, setup and hold repair, and the
# design routed again with the repaired cells. Written as 5_3_eco.odb.
source flow/common/stage.tcl
source flow/ptc_chan/route_common.tcl
set out $::env(CHAN_ROUTE_BUILD)
set ::clock_tree_built 1
load_corners $out/5_2_detail_route.odb flow/ptc_chan/func.sdc
set_layers
set block [ord::get_db_block]
set reports $out/reports
set start [clock seconds]

# PARASITICS AT EACH CORNER
# Extracted with the kit's rules and cut resistances, then scaled as sign-off
# scales them; extraction runs afresh for each corner, as adjust_rc is cumulative.
proc read_corner_parasitics {} {
  set_kit_via_resistance
  define_process_corner -ext_model_index 0 X
  foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::out/5_3_eco_$corner.spef
  }
  foreach corner {slow fast} { read_spef -corner $corner $::out/5_3_eco_$corner.spef }
}
read_corner_parasitics
report_slack "routed, before the ECO"

# CLOCK-PIN SLEW
# Sign-off holds register clock pins to 150 ps at the typical corner. Run
# chan-route-3 had one pin at 150.65 ps there and under 0.20 ns at the slow
# corner; a pin over 0.15 ns at the slow corner gets a buffer of its own.
set slow_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 0.15} { lappend slow_pins $pin $slew }
}
puts "clock pins over 0.15 ns at the slow corner: [expr {[llength $slow_pins] / 2}]"

remove_fillers
set count 0
foreach {pin slew} $slow_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
  puts [format "%s: %.3f ns, buffered by eco_clkbuf_%d" [get_full_name $pin] $slew $count]
  incr count
}

# TIMING REPAIR
# Setup first, then hold with the test controls free; small margins, since
# these parasitics are the routed ones.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
free_test_controls
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# REROUTE
# The router stops on the wires of moved and resized cells (DRT-1010, a
# non-orthogonal segment), including on nets whose pins did not change, so
# every signal wire is taken out and the design is routed again.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets taken out"
set_route_adjustments
pin_access
global_route -congestion_report_file $reports/5_3_congestion.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
filler_placement $::gap_cells
global_connect
puts "ECO placed in [expr {[clock seconds] - $start}] s"

# ROUTE
detailed_route -output_drc $reports/5_3_drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$violations > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement $::gap_cells
  global_connect
  detailed_route -output_drc $reports/5_3_drc_antenna.rpt -verbose 1
  set violations [check_antennas -report_file $reports/5_3_antennas.rpt]
}
puts "antenna violations after the ECO: $violations"
puts "ECO routed in [expr {[clock seconds] - $start}] s"
write_stage $out/5_3_eco.odb

# FIGURES
read_corner_parasitics
report_tree
report_slack "after the ECO, functional mode"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_3_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/5_3_hold_ends.rpt
