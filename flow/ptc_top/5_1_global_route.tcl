source $::env(PROJECT_DIR)/flow/common/stage.tcl
source $::env(PROJECT_DIR)/flow/ptc_top/route_common.tcl
set out $::env(TOP_ROUTE)
set reports $out/reports
set ::clock_tree_built 1
load_corners $out/4_1_cts.odb $::env(PROJECT_DIR)/flow/ptc_top/func.sdc
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
file mkdir $reports
set start [clock seconds]

# TRACKS
# The floorplan puts Metal1 to Metal5 on the cells' grid of 0.48 um by 0.42 um.
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {![regexp {^Metal[1-5]$} $layer]} continue
  set pitches [list [um [lindex [$grid getGridPatternX 0] 2]] [um [lindex [$grid getGridPatternY 0] 2]]]
  if {$pitches ne {0.48 0.42}} { error "$layer tracks at $pitches um, not 0.48 0.42" }
}

# PARTITION ANTENNAS
# The partition's abstract has no antenna values, so check_antennas can't see
# the gates behind its inputs or judge the wires into the gates that its
# outputs drive. A diode goes beside each partition input pin, on the top's
# side of the edge, and beside each top gate that a partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master [format "partition_diode_%d" $::diodes]]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}
foreach name $chan_insts {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      # Just outside the edge that the pin lies on.
      lassign [$iterm getAvgXY] - x y
      set x [um $x]
      set y [um $y]
      if {$y <= [um [$box yMin]] + 1.0} { set y [expr {$y - 4.0}] }
      if {$y >= [um [$box yMax]] - 1.0} { set y [expr {$y + 2.0}] }
      if {$x <= [um [$box xMin]] + 1.0} { set x [expr {$x - 3.0}] }
      if {$x >= [um [$box xMax]] - 1.0} { set x [expr {$x + 2.0}] }
      add_diode $net $x $y
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net [um $x] [um $y]
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "partition antennas: $diodes diodes"

# GLOBAL ROUTE
# Metal2 light (0.65) and Metal3 0.5, so that detailed routing stays short;
# Metal4 free, TopMetal1 at its usable tracks, and nothing north-south over
# the logs (route_common.tcl).
set_top_route_adjustments
pin_access
# Run top-route-11 left 71 overflows over u_log1 (66 on Metal4), on nets of
# the beam stream's port buffers placed in the two rows north of u_log1; they
# go on to detailed routing, which judges them (the report lists them).
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose -allow_congestion
puts "global route in [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_tree
report_slack "global route, before repair"
write_paths $reports 5_1_before_repair

# TIMING REPAIR
# Slew and capacitance with 20% margin and the test controls free, then setup
# at the slow corner on the functional paths, with 0.3 ns of margin for
# sign-off's corner scaling of the extracted capacitance (1.12 at the slow
# corner). Hold repair and the last global route follow in
# 5_1b_repair.tcl, after the rebuffer chains are taken out.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
detailed_placement
check_placement -verbose
report_slack "global route, after setup repair"
puts "global route and setup repair in [expr {[clock seconds] - $start}] s"
write_stage $out/5_1_global_route.odb
