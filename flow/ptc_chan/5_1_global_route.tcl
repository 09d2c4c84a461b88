source flow/common/stage.tcl
source flow/ptc_chan/route_common.tcl
set out $::env(CHAN_ROUTE_BUILD)
set ::clock_tree_built 1
load_corners $out/4_1_cts.odb flow/ptc_chan/func.sdc
set_layers
set reports $out/reports
file mkdir $reports
set start [clock seconds]

# TRACKS
# The floorplan puts Metal1 to Metal5 on the cells' grid of 0.48 um by 0.42 um.
foreach grid [[ord::get_db_block] getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {![regexp {^Metal[1-5]$} $layer]} continue
  set pitches [list [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]] \
    [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]]
  if {$pitches ne {0.48 0.42}} { error "$layer tracks at $pitches um, not 0.48 0.42" }
}

# GLOBAL ROUTE
# Metal2 light (0.65), Metal3 0.5, 0.15 above, so that detailed routing stays short.
set_route_adjustments
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
puts "global route in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_tree
report_slack "global route, before repair"

# TIMING REPAIR
# Setup at the slow corner on the functional paths, then hold with the test
# controls free; the routes follow the moved and added cells.
# Slew and capacitance first, with 20% margin: the first run left
# u_lo_cos A_WEN at its 0.60 ns limit.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
free_test_controls
sram_hold_repair
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
puts "global route and repair in [expr {[clock seconds] - $start}] s"

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt
puts "global route, repair and antennas in [expr {[clock seconds] - $start}] s"

# FIGURES
estimate_parasitics -global_routing
report_tree
report_slack "global route, after repair, functional mode"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_1_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $reports/5_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/5_1_hold_ends.rpt

write_guides $out/5_1_global_route.guide
write_stage $out/5_1_global_route.odb
