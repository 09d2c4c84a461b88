source $::env(PROJECT_DIR)/flow/common/stage.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl
source $::env(PROJECT_DIR)/flow/ptc_top/route_common.tcl
set out $::env(TOP_ROUTE)
set reports $out/reports
# One round reads ECO_IN and writes ECO_OUT (both stage names); a second
# round takes the nets that the first round's routing made slow.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1
load_corners $out/$eco_in.odb $::env(PROJECT_DIR)/flow/ptc_top/func.sdc
set_layers
file mkdir $reports
set start [clock seconds]

# PARASITICS AT EACH CORNER
# Extracted with the kit's rules and cut resistances, then scaled as sign-off
# scales them; extraction runs afresh for each corner, as adjust_rc is cumulative.
# Extraction drops the router's patches, after which the router stops on the
# changed wires (DRT-1010), so the routed database is extracted in a session
# of its own (ECO_PARASITICS=1) and the ECO reads the SPEF.
proc write_corner_parasitics {tag} {
  dict for {via ohms} $::kit_via_ohms { [[ord::get_db_tech] findLayer $via] setResistance $ohms }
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
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_paths $reports ${eco_out}_before

# CHANGES
# Scan-out gating, then setup to 0.1 ns and hold to 0.05 ns at sign-off's
# corner parasitics, the margins that fill's coupling and the last antenna
# diodes are left.
set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental
eco_gate_scan_outputs

# CLOCK GROUP BALANCE
# The tree stage balances the six clock groups on estimated clock wires, and
# the routed wires move them apart (0.31 ns at global route, run
# top-route-19). Each group has a chain of sg13g2_buf_4 at its root, 0.17 ns
# a buffer at the slow corner: the latest group's chain gives up a buffer, or
# the earliest group's gains one, whichever narrows the spread more, while the
# spread is over 0.12 ns. New nets have no parasitics until the round's own
# extraction, so the moves are counted from the step and applied together.
proc group_means {} {
  set latency [chan_latency slow]
  set means [list clk [mean [lmap pin [own_clock_pins clk] { get_property $pin arrival_max_rise }]] \
    aclk [mean [lmap pin [own_clock_pins aclk] { get_property $pin arrival_max_rise }]]]
  foreach name $::chan_insts {
    lappend means $name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $latency}]
  }
  return $means
}

proc chain_prefix {group} {
  if {[string match u_chan* $group]} { return clk_delay_$group }
  return [dict get {clk clk_delay_top aclk aclk_delay} $group]
}

proc chain_cells {group} {
  return [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] [chain_prefix $group]_*]
}

proc spread {means} {
  return [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
}

set balance_step 0.17

# Flops of each clock gate, before any move
proc gate_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

proc gate_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_delay_gate_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

set gate_arrivals {}
foreach pin [own_clock_pins clk] {
  set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$gate ne ""} { dict lappend gate_arrivals [$gate getName] [get_property $pin arrival_max_rise] }
}
set means [group_means]
set clock_means $means
puts "ECO: clock groups [join [lmap {group value} $means {format "%s %.3f" $group $value}] ", "] ns, spread [format %.3f [spread $means]] ns"
set moves {}
set removable {}
foreach {group value} $means { dict set removable $group [llength [chain_cells $group]] }
while {[spread $means] > 0.12 && [llength $moves] < 6} {
  set sorted [lsort -real -stride 2 -index 1 $means]
  lassign [lrange $sorted 0 1] early_group early_value
  lassign [lrange $sorted end-1 end] late_group late_value
  set best ""
  set best_spread [expr {[spread $means] - 0.01}]
  if {[dict get $removable $late_group] > 0} {
    set trial [dict replace $means $late_group [expr {$late_value - $balance_step}]]
    if {[spread $trial] < $best_spread} {
      set best [list $late_group -1]
      set best_spread [spread $trial]
    }
  }
  set trial [dict replace $means $early_group [expr {$early_value + $balance_step}]]
  if {[spread $trial] < $best_spread} { set best [list $early_group 1] }
  if {$best eq ""} break
  lassign $best group change
  dict set means $group [expr {[dict get $means $group] + $change * $balance_step}]
  if {$change < 0} { dict incr removable $group -1 }
  lappend moves $best
}
puts "ECO: clock group moves [expr {[llength $moves] ? $moves : "none"}], spread [format %.3f [spread $means]] ns expected"

set block [ord::get_db_block]
set added 0
foreach move $moves {
  lassign $move group change
  set cells [lsort -dictionary [chain_cells $group]]
  if {$change < 0} {
    # Its loads go to its input net.
    set inst [$block findInst [lindex $cells end]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  } else {
    # Behind the chain's first cell, taking its loads.
    set first [$block findInst [lindex $cells 0]]
    set output [[$first findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $first} { lappend loads $iterm }
    }
    lassign [$first getLocation] x y
    set name [chain_prefix $group]_${eco_out}_$added
    lassign [eco_clock_cell sg13g2_buf_4 $name [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y] inst net
    [$inst findITerm A] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr added
  }
}

# CLOCK GATE BALANCE
# Each gate of the top's clk tree also has a chain of sg13g2_buf_4 at its
# clock pin, set at the tree stage on placement estimates. Routed, the flops
# of u_beam's slot 2 came 0.36 ns after the mean of the clk flops, for a skew
# of 0.545 ns against the clock check's 0.5 ns (run signoff-clean-1). Each
# gate's chain gives up or gains the whole buffers that bring its flops
# nearest the mean, counted from the arrivals before the group moves above.
set gate_moves 0
dict for {name values} $gate_arrivals {
  set offset [expr {[mean $values] - [dict get $clock_means clk]}]
  set gate [$block findInst $name]
  set chain [gate_chain $gate]
  set count [expr {round($offset / $balance_step)}]
  if {$count > [llength $chain]} { set count [llength $chain] }
  if {$count == 0} continue
  puts [format "ECO: gate %s, %d flops %+.3f ns from the clk mean, %+d chain buffers" $name [llength $values] $offset \
    [expr {-$count}]]
  set clock_pin [$gate findITerm CLK]
  for {set index 0} {$index < abs($count)} {incr index} {
    if {$count > 0} {
      # The chain's last buffer goes; the gate takes its input net.
      set buffer [lindex $chain $index]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      $clock_pin disconnect
      $clock_pin connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    } else {
      set net [$clock_pin getNet]
      lassign [$gate getLocation] x y
      lassign [eco_clock_cell sg13g2_buf_4 clk_delay_gate_${eco_out}_$added $x $y] buffer buffer_net
      [$buffer findITerm A] connect $net
      $clock_pin disconnect
      $clock_pin connect $buffer_net
      incr added
    }
    incr gate_moves
  }
}
puts "ECO: $gate_moves chain buffers moved at clock gates"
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
unset_case_analysis [get_ports {scan_en test_mode}]
if {[catch {repair_timing -hold -hold_margin 0.05 -setup_margin 0.1} message]} {
  puts "ECO: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_legalise $snapshot
eco_summary $snapshot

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
  if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30} message]} {
    puts "ECO: antenna repair stopped: $message"
    detailed_placement -max_displacement {700 700}
  }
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
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_paths $reports ${eco_out}_after
