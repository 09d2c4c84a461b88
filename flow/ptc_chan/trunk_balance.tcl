# BALANCE ON THE ROUTED TREE
# The routed parasitics stay on their nets when a buffer changes size, so
# each trial size is timed by the tool itself rather than from the cell
# tables. A resized buffer changes its parent's load, so the arrivals are
# read again at every register after each trial.

proc trunk_level_of {name} {
  if {[regexp {^clkbuf_level(\d+)_} $name -> level]} { return $level }
  return 0
}

# Tree buffers above a clock pin, leaf first; the gates have one size only.
proc trunk_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $chain
}

# Every clock pin that sign-off counts, with the edge it counts: flops and
# SRAMs at the rising edge, the lockup latches at the falling edge that
# opens them, which comes up to 0.11 ns earlier than their rising edge.
proc trunk_route_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} { dict set sinks $pin rise }
  }
  foreach pin [all_registers -level_sensitive -clock_pins] { dict set sinks $pin fall }
  return $sinks
}

proc trunk_latency {pin edge} {
  if {$edge eq "rise"} { return [get_property $pin arrival_max_rise] }
  return [expr {[get_property $pin arrival_max_fall] - $::trunk_half_period}]
}

proc trunk_route_arrivals {sinks} {
  set arrivals [dict create]
  dict for {pin edge} $sinks { dict set arrivals $pin [trunk_latency $pin $edge] }
  return $arrivals
}

proc trunk_spread {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  return [list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Largest slew at a buffer's loads, slow corner.
proc trunk_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Squared distance of each arrival outside the window, summed.
proc trunk_tail_cost {pins arrivals low high} {
  set cost 0.0
  foreach pin $pins {
    set arrival [dict get $arrivals $pin]
    set excess [expr {max(0.0, $arrival - $high) + max(0.0, $low - $arrival)}]
    set cost [expr {$cost + $excess * $excess}]
  }
  return $cost
}

# Each step tries the next size down and up of every tree buffer above a
# clock pin outside the window, and keeps the one change that most lowers the
# tail cost of the registers below that buffer. Narrowing the spread itself
# needs one change to move every register at an end, which a wide end never
# allows. A change that takes a register past max_insertion, or a load past
# its slew limit, is refused. After each kept change every arrival is read
# again, since a resized buffer also loads its parent.
proc trunk_route_balance {masters leaf_masters low high max_insertion slew_limit leaf_slew_limit max_steps} {
  set db [ord::get_db]
  set ::trunk_half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  set sinks [trunk_route_sinks]
  set below [dict create]
  dict for {pin edge} $sinks {
    foreach inst [trunk_chain $pin] { dict lappend below [$inst getName] $pin }
  }
  set changed {}
  for {set step 0} {$step < $max_steps} {incr step} {
    set arrivals [trunk_route_arrivals $sinks]
    lassign [trunk_spread $arrivals] first last mean
    set cost [trunk_tail_cost [dict keys $arrivals] $arrivals $low $high]
    puts [format "trunk balance: step %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, tail cost %.5f" \
      $step $first $last $mean [expr {$last - $first}] $cost]
    if {$cost == 0.0} break

    set candidates [dict create]
    dict for {pin arrival} $arrivals {
      if {$arrival >= $low && $arrival <= $high} continue
      foreach inst [trunk_chain $pin] { dict set candidates [$inst getName] $inst }
    }

    set best ""
    dict for {name inst} $candidates {
      set pins [dict get $below $name]
      set before [trunk_tail_cost $pins $arrivals $low $high]
      set present [[$inst getMaster] getName]
      set leaf [string match clkbuf_leaf_* $name]
      set sizes [expr {$leaf ? $leaf_masters : $masters}]
      set limit [expr {$leaf ? $leaf_slew_limit : $slew_limit}]
      set index [lsearch $sizes $present]
      if {$index < 0} continue
      foreach master_name [list [lindex $sizes [expr {$index - 1}]] [lindex $sizes [expr {$index + 1}]]] {
        if {$master_name eq ""} continue
        $inst swapMaster [$db findMaster $master_name]
        set trial [dict create]
        foreach pin $pins { dict set trial $pin [trunk_latency $pin [dict get $sinks $pin]] }
        set slew [trunk_load_slew $inst]
        $inst swapMaster [$db findMaster $present]
        set latest [tcl::mathfunc::max {*}[dict values $trial]]
        if {$slew > $limit || $latest > $max_insertion} continue
        set gain [expr {$before - [trunk_tail_cost $pins $trial $low $high]}]
        if {$gain > 1e-7 && ($best eq "" || $gain > [lindex $best 0])} {
          set best [list $gain $inst $master_name]
        }
      }
    }
    if {$best eq ""} {
      puts "trunk balance: no size lowers the tail cost further"
      break
    }
    lassign $best gain inst master_name
    puts [format "trunk balance: %s %s to %s (level %d, %d registers), tail cost %.5f lower" \
      [$inst getName] [[$inst getMaster] getName] $master_name [trunk_level_of [$inst getName]] \
      [llength [dict get $below [$inst getName]]] $gain]
    $inst swapMaster [$db findMaster $master_name]
    dict set changed [$inst getName] $master_name
  }
  set arrivals [trunk_route_arrivals $sinks]
  lassign [trunk_spread $arrivals] first last mean
  puts [format "trunk balance: %d tree buffers resized, insertion %.3f to %.3f ns, skew %.3f ns" \
    [dict size $changed] $first $last [expr {$last - $first}]]
  dict for {pin edge} $sinks {
    if {$edge eq "fall"} { puts [format "trunk balance: %s at %.3f ns (falling edge)" [get_full_name $pin] [dict get $arrivals $pin]] }
  }
  return $changed
}
