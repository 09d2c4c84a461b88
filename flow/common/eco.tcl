# ECO round on a routed database, shared by both levels: repair with the
# routed parasitics, then only the nets that the repair touched are routed
# again. The routed database of the build stays as it is.

# SNAPSHOT
# Each instance's master and place, and each net's pins, so that the nets
# whose wires went stale can be found after the repair.
proc eco_snapshot {} {
  set insts {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $insts $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# Instances that are new, resized or moved since the snapshot.
proc eco_changed_insts {snapshot} {
  set insts [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $insts $name] || [dict get $insts $name] ne $now} { lappend changed $inst }
  }
  return $changed
}

# Unchanged cells are LOCKED while the legaliser places the new and resized
# ones, so that nothing else moves; their own status comes back after it.
proc eco_legalise {snapshot} {
  set insts [lindex $snapshot 0]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    if {[lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Wires of every net whose pins changed or whose cells moved or were resized
# are taken out; the router then routes them, and only them, again.
proc eco_stale_wires {snapshot} {
  set nets [lindex $snapshot 1]
  set stale {}
  foreach inst [eco_changed_insts $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set stale [$net getName] $net }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} { dict set stale $name $net }
  }
  set destroyed 0
  dict for {name net} $stale {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: [llength [eco_changed_insts $snapshot]] instances new, resized or moved; [dict size $stale] nets to route, $destroyed of them had wires"
  return [dict size $stale]
}

# Routed figures: nets and wire that changed, against the snapshot.
proc eco_summary {snapshot} {
  set insts [lindex $snapshot 0]
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} {
      incr added
    } elseif {[lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "ECO: $added instances added, $resized resized"
}

# SCAN-OUT GATING
# Each chain ends on whatever flop lies nearest its port, often a datapath
# flop without reset, so scan_out is unknown after reset in the functional
# mode (the four-state check). An and gate with scan_en ahead of each
# scan_out port buffer holds the port at 0 there; the buffer stays at the
# port. The enable comes from the scan-enable net of the nearest scan flop,
# so the input pin keeps its one buffer.
proc eco_gate_scan_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gated 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "[$bterm getName] has no driver" }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      error "[$bterm getName] is driven by [$buffer getName], not by a port buffer"
    }
    set net [[$buffer findITerm A] getNet]
    set source [$net getFirstOutput]
    if {[[[$source getInst] getMaster] getName] eq "sg13g2_and2_1"} continue
    lassign [$buffer getLocation] bx by
    set enable NULL
    set best 0
    foreach inst [$block getInsts] {
      set sce [$inst findITerm SCE]
      if {$sce eq "NULL" || [$sce getNet] eq "NULL"} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$enable eq "NULL" || $distance < $best} {
        set enable [$sce getNet]
        set best $distance
      }
    }
    if {$enable eq "NULL"} { error "no scan-enable net for [$bterm getName]" }
    set name [string map {[ _ ] _} [$bterm getName]]
    set gate [odb::dbInst_create $block $master eco_gate_$name]
    set inner [odb::dbNet_create $block eco_gate_net_$name]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $inner
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    [$gate findITerm X] connect $inner
    $gate setLocation $bx $by
    $gate setPlacementStatus PLACED
    incr gated
  }
  global_connect
  puts "ECO: $gated scan_out ports gated by scan_en"
}

# WEAK DRIVERS ON FAILING PATHS
# Where setup repair leaves an endpoint failing, the slowest stage of its
# path is often a drive-1 cell with a long wire (an o21ai_1 into a clock
# gate's enable), which has no larger size in the kit. A sg13g2_buf_4 beside
# it takes the wire. At most one buffer an endpoint and a round.
proc eco_buffer_weak_drivers {corner max_endpoints} {
  set block [ord::get_db_block]
  set buffered {}
  set count 0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count $max_endpoints -slack_max 0.0] {
    set worst_pin ""
    set worst_delay 0.0
    set previous_arrival 0.0
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      set arrival [get_property $ref arrival]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set ref_name [get_property $cell ref_name]
        set delay [expr {$arrival - $previous_arrival}]
        if {[string match *_1 $ref_name] && ![string match sg13g2_buf_* $ref_name] && ![string match sg13g2_slgcp* $ref_name]
            && $delay > $worst_delay} {
          set worst_pin $pin
          set worst_delay $delay
        }
      }
      set previous_arrival $arrival
    }
    if {$worst_pin eq "" || $worst_delay < 0.3} continue
    set net [get_nets -of_objects $worst_pin]
    set net_name [get_full_name $net]
    if {[dict exists $buffered $net_name]} continue
    dict set buffered $net_name 1
    set db_pin [sta::sta_to_db_pin $worst_pin]
    lassign [[$db_pin getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_weak_buffer_$count -net_name eco_weak_net_$count
    puts [format "ECO: %s (%s, %.3f ns) buffered" [get_full_name $worst_pin] [get_property [get_cells -of_objects $worst_pin] ref_name] $worst_delay]
    incr count
  }
  puts "ECO: $count weak drivers buffered"
}

# ROUTED SLEW
# repair_design times the nets it changes on wire-load estimates (EST-0027),
# so a routed net can stay over its limit after it. Every net whose routed
# slew passes the Liberty limit less the margin gets a buffer beside its
# driver, which then drives only that buffer. A dont_touch net is listed and
# left to sign-off. With report_only set the nets are listed but not changed.
proc eco_liberty_slew_limit {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text]
  if {![llength $limits]} { error "no max_transition in $lib_file" }
  return [tcl::mathfunc::min {*}[lmap {- value} $limits {set value}]]
}

proc eco_repair_routed_slew {limit margin {report_only 0}} {
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set count 0
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_* [[$driver getInst] getName]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $threshold} continue
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    puts [format "ECO: routed slew %.3f ns on %s (%s, %d pins), threshold %.3f ns" $worst [$net getName] \
      [get_full_name $driver_pin] [llength [$net getITerms]] $threshold]
    if {$report_only} {
      incr count
      continue
    }
    if {[$net isDoNotTouch]} {
      incr held
      continue
    }
    lassign [$driver getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
    incr count
  }
  puts "ECO: $count nets over [format %.3f $threshold] ns of routed slew[expr {$report_only ? "" : " buffered"}], $held held"
  return $count
}

# CLOCK TREE REPAIRS
# A clock gate that drives its flops itself gives their clock pins up to
# 0.35 ns of slew at the typical corner, over sign-off's 0.15 ns: a
# sg13g2_buf_4 beside each such gate takes its flops. A tree buffer with more
# than 8 loads (the builder gave one gated root 16) drives new buffers of its
# own master, each taking up to 8 of its loads in order of position.
proc eco_clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

proc eco_repair_clock_tree {} {
  set block [ord::get_db_block]
  set leaves 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $gate && [[[$iterm getInst] getMaster] isSequential]} { lappend flops $iterm }
    }
    if {[llength $flops] == 0} continue
    lassign [$gate getLocation] x y
    lassign [eco_clock_cell sg13g2_buf_4 eco_clk_leaf_$leaves $x $y] buffer output
    [$buffer findITerm A] connect $net
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $output
    }
    incr leaves
  }
  set splits 0
  foreach inst [$block getInsts] {
    if {![regexp {clkbuf|delaybuf|eco_clk} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm getInst] ne $inst} { lappend loads $iterm } }
    if {[llength $loads] <= 8} continue
    set loads [lsort -command {apply {{a b} {
      lassign [$a getAvgXY] - ax ay
      lassign [$b getAvgXY] - bx by
      expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
    }}} $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    if {$groups > 8} { error "[$inst getName] drives [llength $loads] loads: more than one new level needed" }
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [eco_clock_cell [[$inst getMaster] getName] eco_clk_split_$splits \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] buffer output
      [$buffer findITerm A] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      incr splits
    }
  }
  global_connect
  puts "ECO: $leaves clock gates given a leaf buffer, $splits buffers added to split tree nets over 8 loads"
}
