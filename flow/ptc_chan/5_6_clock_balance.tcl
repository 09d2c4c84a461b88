source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/ptc_chan/route_common.tcl
source flow/ptc_chan/clock_trunk.tcl
source flow/ptc_chan/trunk_balance.tcl
set out $::env(CHAN_ROUTE_BUILD)
set eco_in 5_5_eco
set eco_out 5_6_clock_balance
set ::clock_tree_built 1
load_corners $out/$eco_in.odb flow/ptc_chan/func.sdc
set_layers
set reports $out/reports
file mkdir $reports
set start [clock seconds]

# PARASITICS AT EACH CORNER
# As in the ECO rounds: extracted in a session of its own (ECO_PARASITICS=1),
# since extraction drops the router's patches and the router then stops on
# the changed wires (DRT-1010), and scaled as sign-off scales them, afresh
# for each corner.
proc write_corner_parasitics {tag} {
  set_kit_via_resistance
  define_process_corner -ext_model_index 0 X
  foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::out/${::eco_out}_${tag}_$corner.spef
  }
}
proc read_corner_parasitics {tag} {
  foreach corner {slow fast} { read_spef -corner $corner $::out/${::eco_out}_${tag}_$corner.spef }
}
if {[info exists ::env(ECO_PARASITICS)]} {
  write_corner_parasitics before
  exit
}
read_corner_parasitics before
report_tree
report_tree_groups
report_slack "routed, before the clock balance"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TREE SIZES
# The tree's buffers change size only. The window of 1.56 to 1.78 ns at the
# slow corner is the clock check's bounds (latest pin 1.8 ns, skew 0.25 ns)
# less 0.02 and 0.03 ns for the moved cells and rerouted nets. The sizes are
# chosen before the incremental global route starts, then taken back and
# applied again after it, so that none of the trial sizes marks a net for
# routing.
set snapshot [eco_snapshot]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized [trunk_route_balance $sizes [lrange $sizes 0 end-1] 1.56 1.78 1.8 0.30 0.20 40]
set block [ord::get_db_block]
dict for {name master} $resized {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster [lindex [dict get [lindex $snapshot 0] $name] 0]]
}
remove_fillers
global_route -start_incremental
dict for {name master} $resized { [$block findInst $name] swapMaster [[ord::get_db] findMaster $master] }
report_tree
report_tree_groups

# REPAIRS
# As in an ECO round: setup without new buffers, then hold. A resized buffer
# moves every register below it, so hold is repaired again.
if {[catch {repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffering -skip_buffer_removal} message]} {
  puts "ECO: setup repair stopped: $message"
}
free_test_controls
if {[catch {repair_timing -hold -hold_margin 0.05 -setup_margin 0.1} message]} {
  puts "ECO: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_legalise $snapshot
eco_summary $snapshot
if {[check_input_pins] > 0} { error "an input pin's first cell is not its buffer" }

# ROUTE THE CHANGED NETS
set rerouted [eco_stale_wires $snapshot]
global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt
filler_placement $::gap_cells
global_connect
if {$rerouted > 0} { detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1 }
set round 0
while {[check_antennas -report_file $reports/${eco_out}_antennas_$round.rpt] > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  filler_placement $::gap_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/${eco_out}_drc_antenna_$round.rpt -verbose 1
}
set violations [check_antennas -report_file $reports/${eco_out}_antennas.rpt]
puts "ECO: $rerouted nets routed again, antenna violations after $round rounds: $violations"
if {$violations > 0} { error "$violations antenna violations left after the clock balance" }
puts "clock balance routed in [expr {[clock seconds] - $start}] s"
write_stage $out/$eco_out.odb

# FIGURES
write_corner_parasitics after
read_corner_parasitics after
report_tree
report_tree_groups
report_tree_cells
report_slack "after the clock balance, functional mode"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $reports/${eco_out}_setup_after.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${eco_out}_hold_after.rpt
