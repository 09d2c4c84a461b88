# CLOCK TREE BALANCE
# The tree builder leaves some clock gates and leaves a level early or late,
# and the leaf buffers given to the FIR lane gates add 0.15 to 0.22 ns to
# their flops only. On the routed parasitics, the unit that holds the earliest
# or the latest register is moved to another net of the ungated tree, one
# with fewer than 8 loads and a pin within reach, whose arrival brings the
# unit's registers nearest the target. A unit is a clock gate, a leaf buffer
# of the ungated tree or an SRAM clock pin. Only pins change, so no cell
# moves and only the two nets of each move are routed again. The arrivals
# are predicted from the driver's output, without the new load.
proc eco_tree_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc eco_ungated {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return 1 }
    set inst [eco_tree_driver $net]
    if {$inst eq ""} { return 0 }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return 0 }
    if {![tree_buffer $inst]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm } }
  return $loads
}

proc eco_balance_clock_tree {target reach max_moves stop_skew} {
  set block [ord::get_db_block]

  # Units and their registers
  set arrivals [dict create]
  set unit_of [dict create]
  set members [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match spare_* $name]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set unit ""
    if {[[[$iterm getInst] getMaster] isBlock]} { set unit $iterm }
    set net [$iterm getNet]
    set leaf [eco_tree_driver $net]
    while {$unit eq ""} {
      set inst [eco_tree_driver $net]
      if {$inst eq ""} break
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set unit [$inst findITerm CLK]
        break
      }
      if {![tree_buffer $inst] && ![string match eco_clk_* [$inst getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    if {$unit eq "" && $leaf ne "" && [tree_buffer $leaf]} {
      set inner 0
      foreach load [eco_loads [[$leaf findITerm X] getNet]] { if {[tree_buffer [$load getInst]]} { incr inner } }
      if {$inner == 0} { set unit [$leaf findITerm A] }
    }
    if {$unit eq ""} continue
    dict set arrivals $name [get_property $pin arrival_max_rise]
    dict set unit_of $name $unit
    dict lappend members $unit $name
  }

  # Taps: inner nets of the ungated tree
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst] || [$inst getName] eq "pin_buffer_clk"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || ![eco_ungated $net]} continue
    set inner 0
    foreach load [eco_loads $net] { if {[tree_buffer [$load getInst]]} { incr inner } }
    if {$inner == 0} continue
    dict set taps $net [get_property [sta_pin [$inst findITerm X]] arrival_max_rise]
  }
  puts "ECO: clock balance over [dict size $arrivals] registers in [dict size $members] units, [dict size $taps] tree nets to join"

  set moved {}
  for {set step 0} {$step < $max_moves} {incr step} {
    set order [lsort -real -stride 2 -index 1 $arrivals]
    set low [lindex $order 1]
    set high [lindex $order end]
    if {$high - $low <= $stop_skew} break
    set name [expr {$target - $low > $high - $target ? [lindex $order 0] : [lindex $order end-1]}]
    set unit [dict get $unit_of $name]
    set old_net [$unit getNet]
    if {$unit in $moved || [llength [eco_loads $old_net]] < 2} {
      puts "ECO: clock balance stops at $name, whose unit can't move again"
      break
    }
    set unit_arrival [get_property [sta_pin $unit] arrival_max_rise]
    set values {}
    foreach member [dict get $members $unit] { lappend values [dict get $arrivals $member] }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [$unit getAvgXY] - ux uy
    set best ""
    dict for {net tap_arrival} $taps {
      if {$net eq $old_net} continue
      set loads [eco_loads $net]
      if {[llength $loads] >= 8} continue
      set distance 1e12
      foreach iterm [concat $loads [[eco_tree_driver $net] findITerm X]] {
        lassign [$iterm getAvgXY] - x y
        set distance [expr {min($distance, abs($x - $ux) + abs($y - $uy))}]
      }
      set distance [ord::dbu_to_microns $distance]
      if {$distance > $reach} continue
      set delta [expr {$tap_arrival + 0.004 + 0.00005 * $distance - $unit_arrival}]
      set cost [expr {max([lindex $values end] + $delta - $target, $target - [lindex $values 0] - $delta) + 0.0003 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $delta $distance] }
    }
    if {$best eq "" || abs($mean + [lindex $best 2] - $target) > abs($mean - $target) - 0.01} {
      puts "ECO: clock balance stops at $name, no better net within $reach um"
      break
    }
    lassign $best - net delta distance
    $unit disconnect
    $unit connect $net
    lappend moved $unit
    foreach member [dict get $members $unit] { dict set arrivals $member [expr {[dict get $arrivals $member] + $delta}] }
    puts [format "ECO: %s/%s to %s, %d registers from %.3f to %.3f ns, %.0f um" [[$unit getInst] getName] \
      [[$unit getMTerm] getName] [$net getName] [llength $values] $mean [expr {$mean + $delta}] $distance]
  }
  set values [lsort -real [dict values $arrivals]]
  puts [format "ECO: %d clock tree pins moved, predicted insertion %.3f to %.3f ns, skew %.3f ns" \
    [llength $moved] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
