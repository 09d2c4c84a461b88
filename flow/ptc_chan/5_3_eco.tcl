source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/ptc_chan/route_common.tcl
set out $::env(CHAN_ROUTE_BUILD)
# One round reads ECO_IN and writes ECO_OUT (both stage names); a second
# round takes the nets that the first round's routing made slow.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1
load_corners $out/$eco_in.odb flow/ptc_chan/func.sdc
set_layers
set block [ord::get_db_block]
set reports $out/reports
set start [clock seconds]

# PARASITICS AT EACH CORNER
# Extracted with the kit's rules and cut resistances, then scaled as sign-off
# scales them; extraction runs afresh for each corner, as adjust_rc is cumulative.
# Extraction drops the router's patches, after which the router stops on the
# changed wires (DRT-1010), so the routed database is extracted in a session
# of its own (ECO_PARASITICS=1) and the ECO reads the SPEF.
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
report_slack "routed, before the ECO"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -format end > $reports/${eco_out}_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${eco_out}_hold_before.rpt

# CHANGES
# Scan-out gating and the clock tree's repairs, then setup to 0.1 ns and hold
# to 0.05 ns at sign-off's corner parasitics, the margins that fill's coupling
# and the last antenna diodes are left.
set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental
eco_gate_scan_outputs
eco_repair_clock_tree
repair_design -slew_margin 10 -cap_margin 10
eco_repair_routed_slew [eco_liberty_slew_limit $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] 10

# Setup repair without new buffers and without taking any out: both build a
# buffered net from the incremental global route, which stopped the second
# round on a net of the reset tree (RSZ-0074). A repair that stops still
# leaves the round its other changes.
if {[catch {repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffering -skip_buffer_removal} message]} {
  puts "ECO: setup repair stopped: $message"
}
eco_buffer_weak_drivers slow 50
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
if {$violations > 0} { error "$violations antenna violations left after the ECO" }
puts "ECO routed in [expr {[clock seconds] - $start}] s"
write_stage $out/$eco_out.odb

# FIGURES
write_corner_parasitics after
read_corner_parasitics after
report_tree
report_slack "after the ECO, functional mode"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -format end > $reports/${eco_out}_setup_after.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${eco_out}_hold_after.rpt
