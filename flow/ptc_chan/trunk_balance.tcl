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

proc trunk_spread {} {
  set values [lsort -real [dict values [trunk_arrivals]]]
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

# Each step tries every size of every tree buffer above the registers within
# window of either end, and keeps the one change that narrows the spread
# most, until the spread reaches goal. A change on a lower level wins a near
# tie (0.5 ps a level), since it reroutes fewer and shorter nets.
proc trunk_route_balance {masters leaf_masters goal window max_insertion slew_limit leaf_slew_limit max_steps} {
  set db [ord::get_db]
  set changed {}
  for {set step 0} {$step < $max_steps} {incr step} {
    set arrivals [trunk_arrivals]
    lassign [trunk_spread] low high mean
    puts [format "trunk balance: step %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $step $low $high $mean [expr {$high - $low}]]
    if {$high - $low <= $goal} break

    set candidates [dict create]
    dict for {pin arrival} $arrivals {
      if {$arrival > $low + $window && $arrival < $high - $window} continue
      foreach inst [trunk_chain $pin] { dict set candidates [$inst getName] $inst }
    }

    set best ""
    dict for {name inst} $candidates {
      set level [trunk_level_of $name]
      set present [[$inst getMaster] getName]
      set limit [expr {[string match clkbuf_leaf_* $name] ? $leaf_slew_limit : $slew_limit}]
      set sizes [expr {[string match clkbuf_leaf_* $name] ? $leaf_masters : $masters}]
      foreach master_name $sizes {
        if {$master_name eq $present} continue
        $inst swapMaster [$db findMaster $master_name]
        lassign [trunk_spread] new_low new_high
        set slew [trunk_load_slew $inst]
        $inst swapMaster [$db findMaster $present]
        if {$slew > $limit || $new_high > $max_insertion} continue
        set cost [expr {$new_high - $new_low + 0.0005 * $level}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $inst $master_name $new_low $new_high]
        }
      }
    }
    if {$best eq "" || [lindex $best 4] - [lindex $best 3] > $high - $low - 0.003} {
      puts "trunk balance: no size narrows the spread further"
      break
    }
    lassign $best - inst master_name new_low new_high
    puts [format "trunk balance: %s %s to %s (level %d, %d loads), predicted %.3f to %.3f ns, skew %.3f ns" \
      [$inst getName] [[$inst getMaster] getName] $master_name [trunk_level_of [$inst getName]] \
      [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}] $new_low $new_high [expr {$new_high - $new_low}]]
    $inst swapMaster [$db findMaster $master_name]
    dict set changed [$inst getName] $master_name
  }
  puts "trunk balance: [dict size $changed] tree buffers resized"
  return $changed
}
