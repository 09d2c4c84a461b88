# Flat timing across the hierarchy, in OpenSTA: the top's final netlist with
# the four partitions' final netlists under it, each with the parasitics that
# sign-off extracted at this corner (the partitions' by read_spef -path), in
# one mode and one corner a session. Prints the worst setup and hold slack of
# the whole design, of the paths that cross a partition's edge and of the
# paths inside the partitions, and fails on a negative slack or on any net
# left without parasitics.
#
# Environment: FLAT_MODE (func, shift), FLAT_CORNER (slow, fast), TOP_OUT and
# CHAN_OUT (sign-off output folders of the two levels), FLAT_REPORTS.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(TOP_OUT)
set chan_out $::env(CHAN_OUT)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The SRAM views name the fast corner at -55 C, the cells at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

proc need {path} {
  if {![file exists $path]} { puts "FAIL flat_sta: missing $path"; exit 1 }
  return $path
}

# LIBRARIES AND NETLISTS
read_liberty [need $lib_dir/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [need $lib_dir/${macro}_$sram_corner.lib]
}
read_verilog [need $chan_out/layout/final.v]
read_verilog [need $top_out/layout/final.v]
link_design ptc_top

# PARASITICS
# Sign-off names its SPEF files by the full corner name.
read_spef [need $top_out/parasitics/$cell_corner.spef]
set partitions {}
foreach inst [get_cells u_chan*] {
  if {[get_property $inst ref_name] ne "ptc_chan"} continue
  set name [get_full_name $inst]
  lappend partitions $name
  read_spef -path $name [need $chan_out/parasitics/$cell_corner.spef]
}
if {[llength $partitions] != 4} { puts "FAIL flat_sta: [llength $partitions] partitions found, 4 expected"; exit 1 }
# Drivers without parasitics count only where their net has a load: dummy
# clock loads and unused SRAM outputs drive no net.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set annotation_file [open $reports/annotation.rpt]
set annotation [split [read $annotation_file] "\n"]
close $annotation_file
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  puts "FAIL flat_sta: unread annotation report: [lindex $annotation 0]"
  exit 1
}
set unannotated 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  # A driver is a pin or an input port.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL flat_sta: unannotated driver $name not found"
    exit 1
  }
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  incr unannotated
  if {$unannotated <= 10} { puts "unannotated: $name" }
}
puts "flat $mode $corner: $listed drivers without parasitics, $unannotated of them with loads"

# CONSTRAINTS
# The top's own SDC of this mode, as sign-off reads it.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need flow/ptc_top/$mode.sdc]

# PORT BUDGETS
# at_mean_arrival takes the register nearest the mean clock arrival as the
# port budgets' reference. Read flat, the mean takes in the partitions'
# registers: the reference moved from u_corr.store_p1_i[0] to a register
# inside u_chan3, 0.5 ns later at the slow corner, and the scan_out ports
# read -0.055 ns of hold that the hierarchical run passes by +0.119 ns
# (top-signoff-2). The port delays are set again from sign-off's resolved
# constraints of this mode and corner, so that both runs count from the same
# register. Only those lines are taken: write_sdc gives set_load without
# units, which would read back 1,000 times too large.
set effective_file [open [need $top_out/timing/$mode/$cell_corner/effective.sdc]]
set port_delays {}
foreach line [split [read $effective_file] "\n"] {
  if {[regexp {^set_(input|output)_delay } $line]} { lappend port_delays $line }
}
close $effective_file
if {![llength $port_delays]} { puts "FAIL flat_sta: no port delays in sign-off's effective.sdc"; exit 1 }
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk aclk}} { lappend data_inputs $port }
}
unset_input_delay $data_inputs
unset_output_delay [all_outputs]
foreach line $port_delays { eval $line }
puts "flat $mode $corner: [llength $port_delays] port delays from sign-off's effective.sdc"
set_propagated_clock [all_clocks]

# FIGURES
# The worst slack over all path groups (one path a group).
proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "none" }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  return [format "%.3f" $worst]
}
set boundary {}
foreach name $partitions { lappend boundary {*}[get_pins $name/*] }
set inside {}
foreach name $partitions { lappend inside {*}[get_cells $name/*] }

set failed 0
foreach {kind delay} {setup max hold min} {
  set all [slack_of -path_delay $delay]
  set across [slack_of -path_delay $delay -through $boundary]
  puts [format "flat %s %s %s: worst %s ns, across a partition edge %s ns" $mode $corner $kind $all $across]
  if {$all ne "none" && $all < 0} { incr failed }
  report_checks -path_delay $delay -group_path_count 10 -format end > $reports/${kind}_ends.rpt
  report_checks -path_delay $delay -through $boundary -group_path_count 5 -digits 3 > $reports/${kind}_across.rpt
}
if {$unannotated > 0} { incr failed }
if {$failed} {
  puts "FAIL flat_sta $mode $corner"
  exit 1
}
puts "PASS flat_sta $mode $corner"
