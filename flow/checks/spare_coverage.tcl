source [file dirname [info script]]/common.tcl
load_check_db spare_coverage

# SPARE CELLS
# A group is every instance named spare_N_*. A scan flop has a scan enable
# pin (SCE). A gate has inputs and no clock pin (CLK). Tie cells have no inputs.
set cell_area 0.0
set spare_area 0.0
set spares {}
foreach inst [$block getInsts] {
  switch [cell_kind $inst] {
    cell { set cell_area [expr {$cell_area + [inst_area $inst]}] }
    spare {
      set spare_area [expr {$spare_area + [inst_area $inst]}]
      lappend spares $inst
    }
  }
}
if {![llength $spares]} { abort "no spare cells (spare_N_*) in the database" }
if {$cell_area == 0} { abort "no standard cells in the database" }

# AREA
set spare_percent [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare cells %d, area %.0f um2, %.2f %% of the standard-cell area %.0f um2 (at least 2 %%)" \
  [llength $spares] $spare_area $spare_percent $cell_area]
if {$spare_percent < 2.0} { fail [format "spare area %.2f %% of the cell area, under 2 %%" $spare_percent] }

# GROUPS AND TIES
# An input is tied when its net is a supply or is driven by a tie cell.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  if {[$net getSigType] in {POWER GROUND}} { return 1 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {tie(hi|lo)} [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set loose {}
set unplaced {}
foreach inst $spares {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  if {![info exists gates($group)]} {
    set gates($group) 0
    set flops($group) 0
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins [[$iterm getMTerm] getName]
    if {![tied $iterm]} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  if {"SCE" in $pins} {
    incr flops($group)
  } elseif {[llength $pins] && "CLK" ni $pins} {
    incr gates($group)
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend unplaced [$inst getName] }
}
set groups [lsort -integer [array names gates]]
set incomplete {}
foreach group $groups {
  if {$gates($group) == 0 || $flops($group) == 0} {
    lappend incomplete "spare_$group ($gates($group) gates, $flops($group) scan flops)"
  }
}
puts "spare groups [llength $groups], [llength $incomplete] without both gates and scan flops"
foreach group [lrange $incomplete 0 19] { puts "  incomplete $group" }
puts "spare inputs not tied [llength $loose]"
foreach pin [lrange $loose 0 19] { puts "  not tied $pin" }
puts "spare cells not placed [llength $unplaced]"
if {[llength $incomplete]} { fail "spare groups without both gates and scan flops: [llength $incomplete]" }
if {[llength $loose]} { fail "spare inputs not tied: [llength $loose]" }
if {[llength $unplaced]} {
  fail "spare cells not placed: [llength $unplaced]"
  finish
}

# REACH
# Every point of a 5 um grid over the core, and on its far edges, to the
# nearest spare cell's outline. At the top the partitions' outlines are left
# out: their own spares serve them. Spare cells go into 100 um buckets, and
# the search widens ring by ring until no nearer cell can be left.
set bucket 100.0
foreach inst $spares {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  for {set i [expr {int(floor($x0 / $bucket))}]} {$i <= int(floor($x1 / $bucket))} {incr i} {
    for {set j [expr {int(floor($y0 / $bucket))}]} {$j <= int(floor($y1 / $bucket))} {incr j} {
      lappend cells($i,$j) [list $x0 $y0 $x1 $y1]
    }
  }
}
proc nearest {x y bucket max_ring} {
  upvar #0 cells cells
  set i0 [expr {int(floor($x / $bucket))}]
  set j0 [expr {int(floor($y / $bucket))}]
  set best Inf
  for {set ring 0} {$ring <= $max_ring} {incr ring} {
    for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
      for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
        if {abs($i - $i0) != $ring && abs($j - $j0) != $ring} continue
        if {![info exists cells($i,$j)]} continue
        foreach box $cells($i,$j) {
          lassign $box x0 y0 x1 y1
          set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
          set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
          set distance [expr {hypot($dx, $dy)}]
          if {$distance < $best} { set best $distance }
        }
      }
    }
    if {$best <= $ring * $bucket} break
  }
  return $best
}
proc grid {low high step} {
  set values {}
  for {set value $low} {$value < $high} {set value [expr {$value + $step}]} { lappend values $value }
  lappend values $high
  return $values
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set excluded [partition_boxes]
set max_ring [expr {int(ceil(hypot($core_x1 - $core_x0, $core_y1 - $core_y0) / $bucket)) + 1}]
set points 0
set worst -1.0
foreach x [grid $core_x0 $core_x1 5.0] {
  foreach y [grid $core_y0 $core_y1 5.0] {
    set inside 0
    foreach box $excluded {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    incr points
    set distance [nearest $x $y $bucket $max_ring]
    if {$distance > $worst} {
      set worst $distance
      set worst_point [list $x $y]
    }
  }
}
if {$points == 0} { abort "no core points to measure" }
puts [format "core points %d on a 5 um grid" $points]
puts [format "largest distance to a spare cell %.2f um at (%.2f, %.2f) um (at most 150 um)" $worst {*}$worst_point]
if {$worst > 150.0} { fail [format "the core point (%.2f, %.2f) um is %.2f um from the nearest spare cell" {*}$worst_point $worst] }
finish
