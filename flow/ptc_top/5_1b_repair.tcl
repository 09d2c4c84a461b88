source $::env(PROJECT_DIR)/flow/common/stage.tcl
source $::env(PROJECT_DIR)/flow/ptc_top/route_common.tcl
set out $::env(TOP_ROUTE)
set reports $out/reports
set ::clock_tree_built 1
load_corners $out/5_1_global_route.odb $::env(PROJECT_DIR)/flow/ptc_top/func.sdc
set_layers
set block [ord::get_db_block]
file mkdir $reports
set start [clock seconds]

# REBUFFER CHAINS
# Setup repair strung 42 sg13g2_buf_1 (rebuffer*) in series behind
# u_corr.g_pair[1].u_div_i.remainder[0], 6 ns of delay, and then missed that
# path by 0.462 ns (run top-route-16). Every rebuffer cell in a run of three
# or more goes, in this session: with the global route of the setup repair
# in memory, remove_buffers crashed (signal 11 in GlobalRouter::removeNet).
proc rebuffer_chain_cells {} {
  set chained {}
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads [[$iterm getInst] getName] }
    }
    set driven_by_rebuffer [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    set drives_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]}]
    if {$driven_by_rebuffer && $drives_rebuffer} {
      lappend chained [$inst getName] [[$driver getInst] getName] [lindex $loads 0]
    }
  }
  return [lsort -unique $chained]
}
set chain_cells [rebuffer_chain_cells]
puts "rebuffer chains: [llength $chain_cells] cells in runs of three or more"
# remove_buffers with no argument strips every buffer, the clock tree too.
if {[llength $chain_cells] > 0} { remove_buffers {*}$chain_cells }
detailed_placement

# GLOBAL ROUTE AND REPAIR
# The routes follow the repair incrementally. Setup repair resumes without
# new buffers, then hold with the test controls free. The incremental route
# starts on a route that may overflow, so that a few gcells at the west pins
# (8 overflowing by one on the die of signoff-clean-7) are left to detailed
# routing and reported below; more capacity there gave 81.
set_top_route_adjustments
pin_access
global_route -congestion_report_file $reports/5_1b_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_slack "global route, rebuffer chains removed"
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_buffering
hold_repair
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1b_congestion_repair.rpt -allow_congestion
check_placement -verbose
puts "global route and repair in [expr {[clock seconds] - $start}] s"

# ANTENNAS
# Diodes on the global routes, with the ratio margin of the rounds after
# detailed routing, which take whatever is left. Repair is over, so the spare
# groups' tie nets may take diodes too: a diode on a dont_touch net stops the
# repair (ODB-0373, run top-route-14).
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
check_antennas -report_file $reports/5_1b_antennas_before.rpt
# Jumpers first, then diodes, and the incremental route may keep an
# overflow, which the last global route below judges: without it, the route
# for the diodes stopped on an overflow (GRT-0232, run top-fp3). Diodes alone
# crowded the beam pocket, which the port buffers fill, and legalisation then
# failed (DPL-0036, runs top-route-18 and top-fp3, 105 nets left); the
# legaliser then runs again with the reach of the placement stage.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion} message]} {
  puts "antenna repair at global route stopped: $message"
  detailed_placement -max_displacement {700 700}
}
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/5_1b_antennas.rpt]
puts "antenna nets after repair at global route: $antenna_nets"

# OVERFLOW
# An empty incremental round reports the routes as they stand; a fresh route
# would drop the repair's jumpers. Global route writes its congestion report
# only when it finds congestion.
file delete -force $reports/5_1b_congestion_final.rpt
global_route -start_incremental -allow_congestion
global_route -end_incremental -congestion_report_file $reports/5_1b_congestion_final.rpt -allow_congestion
set overflows 0
if {[file exists $reports/5_1b_congestion_final.rpt]} {
  set report [open $reports/5_1b_congestion_final.rpt]
  set overflows [regexp -all {violation type} [read $report]]
  close $report
}
puts "overflowing gcells after global route: $overflows"
if {$overflows > 0} { puts "ERROR: $overflows overflowing gcells after global route" }

# FIGURES
estimate_parasitics -global_routing
report_tree
report_slack "global route, after repair, functional mode"
unset_case_analysis [get_ports {scan_en test_mode}]
puts "hold with the test controls free:"
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_paths $reports 5_1_global_route

write_guides $out/5_1b_repair.guide
write_stage $out/5_1b_repair.odb
