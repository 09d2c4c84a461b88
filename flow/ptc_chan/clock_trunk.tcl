# CLOCK TREE BY LEVELS
# A clock gate counts as one level and drives only the buffer beside it.

# Keep-out boxes: the macros and their halos.
proc trunk_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [sram_insts] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A point inside a keep-out moves to the nearest edge outside it, 2 um clear.
proc trunk_clear {x y} {
  set clear [ord::microns_to_dbu 2.0]
  for {set step 0} {$step < 6} {incr step} {
    set inside ""
    foreach box $::trunk_keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} break
    lassign $inside x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $clear}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $clear}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $clear}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $clear}]]]
    set core [[ord::get_db_block] getCoreArea]
    set best ""
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move - mx my
      if {$mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax]} {
        set best $move
        break
      }
    }
    lassign $best - x y
  }
  return [list $x $y]
}

# Split items {iterm x y} into at most cap groups of at most 8, each within
# span (width plus height). Each cut falls at the widest gap along the longer
# side that leaves both halves enough groups.
proc trunk_split {items cap span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 8 && ($cap == 1 || $count == 1 || $dx + $dy <= $span)} { return [list $items] }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set best 0
  set best_gap -1
  for {set cut 1} {$cut < $count} {incr cut} {
    if {($cut + 7) / 8 + ($count - $cut + 7) / 8 > $cap} continue
    set gap [expr {[lindex $sorted $cut $axis] - [lindex $sorted [expr {$cut - 1}] $axis]}]
    if {$gap > $best_gap || ($gap == $best_gap && abs(2 * $cut - $count) < abs(2 * $best - $count))} {
      set best $cut
      set best_gap $gap
    }
  }
  set left_cap [expr {($best + 7) / 8}]
  set right_cap [expr {($count - $best + 7) / 8}]
  set spare [expr {$cap - $left_cap - $right_cap}]
  set left_share [expr {$spare * $best / $count}]
  incr left_cap $left_share
  incr right_cap [expr {$spare - $left_share}]
  return [concat [trunk_split [lrange $sorted 0 [expr {$best - 1}]] $left_cap $span] \
    [trunk_split [lrange $sorted $best end] $right_cap $span]]
}

# A buffer and its output net, centred on x y.
proc trunk_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [trunk_clear $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# One level: the items in groups, each on a new buffer. A leaf sits at the
# centroid of its flops; a buffer above the leaves sits at the centre of its
# loads' box, so that its farthest loads are equally far. The buffers' inputs
# are the next level's items.
proc trunk_level {items level master_name span cap} {
  set groups [trunk_split $items $cap [ord::microns_to_dbu $span]]
  set next {}
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    if {$level == 0} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    } else {
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }
    set name [expr {$level == 0 ? "clkbuf_leaf_[incr ::trunk_count(0)]" : "clkbuf_level${level}_[incr ::trunk_count($level)]"}]
    set buffer [trunk_buffer $master_name $name $x $y]
    set net [[$buffer findITerm X] getNet]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
  }
  return $next
}

proc trunk_items {iterms} {
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lappend items [list $iterm $x $y]
  }
  return $items
}

# CELL TABLES
# Input capacitance and the rising delay and slew tables of the tree's cells
# from the slow corner's Liberty, in ns and pF.
proc trunk_read_tables {lib_file cells} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set tables [dict create]
  foreach {cell input output} $cells {
    set start [string first "cell ($cell) \{" $text]
    set body [string range $text $start [string first "\n  cell (" $text [expr {$start + 10}]]]
    set input_pin [string range $body [string first "pin ($input)" $body] end]
    regexp {capacitance : ([0-9.eE+-]+);} $input_pin -> cin
    set output_pin [string range $body [string first "pin ($output)" $body] end]
    dict set tables $cell cin $cin
    foreach kind {cell_rise rise_transition} {
      set pattern [string map [list KIND $kind] {KIND \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);}]
      regexp $pattern $output_pin -> slews loads values
      set rows {}
      foreach {- row} [regexp -all -inline {"([^"]+)"} $values] { lappend rows [split [string map {" " ""} $row] ,] }
      dict set tables $cell $kind [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $loads] ,] $rows]
    }
  }
  return $tables
}

# Bilinear lookup, extrapolated beyond the table's edges.
proc trunk_lookup {table slew load} {
  lassign $table slews loads rows
  set i [expr {[llength $slews] - 2}]
  for {set k 0} {$k < [llength $slews] - 2} {incr k} { if {$slew < [lindex $slews [expr {$k + 1}]]} { set i $k; break } }
  set j [expr {[llength $loads] - 2}]
  for {set k 0} {$k < [llength $loads] - 2} {incr k} { if {$load < [lindex $loads [expr {$k + 1}]]} { set j $k; break } }
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set l0 [lindex $loads $j]
  set l1 [lindex $loads [expr {$j + 1}]]
  set u [expr {($slew - $s0) / ($s1 - $s0)}]
  set w [expr {($load - $l0) / ($l1 - $l0)}]
  set v00 [lindex $rows $i $j]
  set v01 [lindex $rows $i [expr {$j + 1}]]
  set v10 [lindex $rows [expr {$i + 1}] $j]
  set v11 [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * (1 - $w) * $v00 + $u * (1 - $w) * $v10 + (1 - $u) * $w * $v01 + $u * $w * $v11}]
}

# TREE SIZES
# Each tree buffer takes the size whose delay into its load (wire and pins)
# comes nearest the stage delay, leaves first, so that a buffer knows its
# loads' sizes. A gate's driver also counts the gate's delay into the
# driver's input, against two stages. A size whose slew passes the bound is
# refused (leaves: the bound at the flop clock pins).
proc trunk_size {tables masters stage_delay input_slew slew_limit leaf_slew_limit} {
  set scene [sta::find_scene slow]
  set levels [dict create]
  set wire [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_(leaf|level(\d+))_} [$inst getName] -> - number]} continue
    dict lappend levels [expr {$number eq "" ? 0 : $number}] $inst
    set net [get_nets -of_objects [sta_pin [$inst findITerm X]]]
    dict set wire [$inst getName] [sta::Net_wire_capacitance $net $scene max]
  }
  set counts [dict create]
  foreach level [lsort -integer [dict keys $levels]] {
    set limit [expr {$level == 0 ? $leaf_slew_limit : $slew_limit}]
    foreach inst [dict get $levels $level] {
      set net [get_nets -of_objects [sta_pin [$inst findITerm X]]]
      set load [expr {[dict get $wire [$inst getName]] * 1e12 + [sta::Net_pin_capacitance $net $scene max] * 1e12}]
      set gate [[[$inst findITerm A] getNet] getFirstOutput]
      set gated [expr {$gate ne "NULL" && [[[$gate getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
      set best ""
      foreach master_name $masters {
        set delay [trunk_lookup [dict get $tables $master_name cell_rise] $input_slew $load]
        set slew [trunk_lookup [dict get $tables $master_name rise_transition] $input_slew $load]
        set error [expr {abs($delay - $stage_delay)}]
        if {$gated} {
          set gate_load [expr {[dict get $tables $master_name cin] + 0.002}]
          set gate_delay [trunk_lookup [dict get $tables sg13g2_slgcp_1 cell_rise] $input_slew $gate_load]
          set error [expr {abs($gate_delay + $delay - 2 * $stage_delay)}]
        }
        if {$slew > $limit} { set error [expr {$error + 10.0 + $slew}] }
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $master_name $error] }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      dict incr counts "$level [lindex $best 0]"
    }
  }
  dict for {key count} $counts { puts "clock tree sizes, level [lindex $key 0]: $count [lindex $key 1]" }
}

# TREE BALANCE
# The registers below each tree buffer and gate, walked up from their clock
# pins.
proc trunk_subtrees {} {
  set below [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        dict lappend below [$inst getName] $pin
        set net [[$inst findITerm A] getNet]
      } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict lappend below [$inst getName] $pin
        set net [[$inst findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  return $below
}

proc trunk_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} { dict set arrivals $pin [get_property $pin arrival_max_rise] }
  }
  return $arrivals
}

proc trunk_window {pins arrivals} {
  set values [lsort -real [lmap pin $pins {dict get $arrivals $pin}]]
  return [list [lindex $values 0] [lindex $values end]]
}

# The gate above a clock pin or tree net, or the root for the ungated tree.
proc trunk_branch {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

# A tree buffer or gate whose registers all come later than the mean by more
# than the margin joins the net one level above its own, where there is room
# and where its registers' window, moved by the difference of the two nets'
# arrivals, ends nearer the mean. Only one unit of a branch moves in a pass.
proc trunk_lift {margin} {
  set below [trunk_subtrees]
  set arrivals [trunk_arrivals]
  set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set lifted 0
  set moved {}
  foreach entry [lsort -real -decreasing -index 1 [lmap {name pins} $below {list $name [lindex [trunk_window $pins $arrivals] 0]}]] {
    set name [lindex $entry 0]
    set pins [dict get $below $name]
    lassign [trunk_window $pins $arrivals] low high
    if {$low - $target < $margin} continue
    set overlap 0
    foreach pin $pins {
      if {$pin in $moved} {
        set overlap 1
        break
      }
    }
    if {$overlap} continue
    set inst [[ord::get_db_block] findInst $name]
    set input [$inst findITerm [expr {[string match clkbuf_* $name] ? "A" : "CLK"}]]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} continue
    set upper [[[$parent getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match clkbuf_* [[$upper_driver getInst] getName]]} continue
    if {[llength [$upper getITerms]] - 1 >= 8} continue
    set shift [expr {[get_property [sta_pin $upper_driver] arrival_max_rise] - [get_property [sta_pin $parent] arrival_max_rise]}]
    if {max(abs($low + $shift - $target), abs($high + $shift - $target)) >= $high - $target} continue
    $input disconnect
    $input connect $upper
    lappend moved {*}$pins
    incr lifted
    puts [format "clock tree lift: %s (%d registers, %.3f to %.3f ns, %+.3f ns) to %s" $name [llength $pins] $low $high $shift [$upper getName]]
  }
  puts [format "clock tree lift: %d moved, mean %.3f ns" $lifted $target]
}

# A tree buffer with one or two loads whose registers all come earlier than
# the mean by more than the margin gives its loads to other buffers of its
# level and branch, each with room and within reach, whichever brings them
# nearest the mean. A buffer with so few loads is a fast stage, and such a
# branch serves an isolated group of flops. A tree buffer left without loads
# goes, and so on up its branch.
proc trunk_join {margin reach} {
  set block [ord::get_db_block]
  set below [trunk_subtrees]
  set arrivals [trunk_arrivals]
  set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(leaf|level(\d+))_} [$inst getName] -> - number]} continue
    set net [[$inst findITerm X] getNet]
    dict set buffers [$inst getName] [list $net [trunk_branch $net] [expr {$number eq "" ? 0 : $number}] \
      [get_property [sta_pin [$inst findITerm X]] arrival_max_rise]]
  }
  set joined 0
  set removed 0
  dict for {name entry} $buffers {
    if {![dict exists $below $name] || ![dict exists $buffers $name]} continue
    lassign $entry net branch level arrival
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm } }
    lassign [trunk_window [dict get $below $name] $arrivals] low high
    if {[llength $loads] > 2 || $target - $high < $margin} continue
    foreach iterm $loads {
      set load_name [[$iterm getInst] getName]
      set pins [expr {[dict exists $below $load_name] ? [dict get $below $load_name] : [list [sta_pin $iterm]]}]
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
      lassign [$iterm getAvgXY] - px py
      set best ""
      dict for {other other_entry} $buffers {
        lassign $other_entry other_net other_branch other_level other_arrival
        if {$other eq $name || $other_branch ne $branch || $other_level != $level} continue
        if {[llength [$other_net getITerms]] - 1 >= 8} continue
        lassign [[[$block findInst $other] findITerm X] getAvgXY] - ox oy
        set distance [ord::dbu_to_microns [expr {abs($ox - $px) + abs($oy - $py)}]]
        if {$distance > $reach} continue
        set error [expr {abs($mean + $other_arrival - $arrival + 0.0003 * $distance - $target)}]
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $other_net $error] }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr joined
    }
    set inst [$block findInst $name]
    while {[llength [$net getITerms]] == 1 && [string match clkbuf_* [$inst getName]]} {
      set input [$inst findITerm A]
      set upper [$input getNet]
      dict unset buffers [$inst getName]
      $input disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $upper
      set inst [[$net getFirstOutput] getInst]
    }
  }
  puts [format "clock tree join: %d loads to other buffers, %d tree buffers removed, mean %.3f ns" $joined $removed $target]
}

# From the root down, level by level, each tree buffer takes the size whose
# delay change (from the cell tables, on its present load) best moves the
# mean of its registers to the mean of all. A gate's driver counts the gate's
# delay change too, and above the leaves the loads' delay changes with the
# slew (at slew_weight ns a ns of slew). A size whose slew passes the bound
# is refused, and one that already passes it is replaced. Leaves keep to the
# smaller sizes, since a large leaf loads its parent. The parasitics are
# estimated again after each level with the given command. Levels above top
# keep their sizes.
proc trunk_balance {tables masters leaf_masters input_slew slew_weight slew_limit leaf_slew_limit estimate {top 99}} {
  set scene [sta::find_scene slow]
  set below [trunk_subtrees]
  set levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_(leaf|level(\d+))_} [$inst getName] -> - number]} continue
    dict lappend levels [expr {$number eq "" ? 0 : $number}] $inst
  }
  set resized 0
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    if {$level > $top} continue
    set arrivals [trunk_arrivals]
    set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set limit [expr {$level == 0 ? $leaf_slew_limit : $slew_limit}]
    foreach inst [dict get $levels $level] {
      if {![dict exists $below [$inst getName]]} continue
      set pins [dict get $below [$inst getName]]
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
      set wanted [expr {$target - $mean}]
      set net [get_nets -of_objects [sta_pin [$inst findITerm X]]]
      set load [expr {([sta::Net_wire_capacitance $net $scene max] + [sta::Net_pin_capacitance $net $scene max]) * 1e12}]
      set gate [[[$inst findITerm A] getNet] getFirstOutput]
      set gated [expr {$gate ne "NULL" && [[[$gate getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
      set present [[$inst getMaster] getName]
      set delays [dict create]
      foreach master_name $masters {
        set delay [trunk_lookup [dict get $tables $master_name cell_rise] $input_slew $load]
        if {$gated} {
          set gate_load [expr {[dict get $tables $master_name cin] + 0.002}]
          set delay [expr {$delay + [trunk_lookup [dict get $tables sg13g2_slgcp_1 cell_rise] $input_slew $gate_load]}]
        }
        set slew [trunk_lookup [dict get $tables $master_name rise_transition] $input_slew $load]
        dict set delays $master_name [list $delay $slew]
      }
      lassign [dict get $delays $present] present_delay present_slew
      set weight [expr {$level == 0 ? 0.0 : $slew_weight}]
      set best $present
      set best_error [expr {abs($wanted) + ($present_slew > $limit ? 10.0 : 0.0)}]
      foreach master_name [expr {$level == 0 ? $leaf_masters : $masters}] {
        lassign [dict get $delays $master_name] delay slew
        if {$slew > $limit} continue
        set error [expr {abs($wanted - ($delay - $present_delay) - $weight * ($slew - $present_slew))}]
        if {$error < $best_error - 0.01} {
          set best $master_name
          set best_error $error
        }
      }
      if {$best ne $present} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        incr resized
      }
    }
    eval $estimate
  }
  puts "clock tree balance: $resized buffers resized"
}

# ARRIVALS BY GROUP
# Ungated registers, SRAM clock pins, and registers behind gates of more
# than 8 and of at most 8 flops, at the slow corner (late) and the fast one
# (early).
proc report_tree_groups {} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match spare_* $name]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set group ungated
    if {[[[$iterm getInst] getMaster] isBlock]} { set group sram }
    set net [$iterm getNet]
    while {$group eq "ungated"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set group [expr {[llength [tree_sinks [[$inst findITerm GCLK] getNet]]] > 8 ? "large gates" : "lane gates"}]
        break
      }
      if {![tree_buffer $inst]} break
      set net [[$inst findITerm A] getNet]
    }
    dict lappend late $group [get_property $pin arrival_max_rise]
    dict lappend early $group [get_property $pin arrival_min_rise]
  }
  foreach group [lsort [dict keys $late]] {
    set line [format "clock group %-11s %5d pins" $group [llength [dict get $late $group]]]
    foreach values [list [dict get $late $group] [dict get $early $group]] corner {slow fast} {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format ", %s %.3f to %.3f mean %.3f" $corner [lindex $values 0] [lindex $values end] $mean]
    }
    puts $line
  }
}
