source [file dirname [info script]]/common.tcl
load_check_db floorplan_widths
set epsilon 0.001

# OUTLINE
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
puts [format "outline %.2f x %.2f um, aspect %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "core %.2f x %.2f um at (%.2f, %.2f)" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

# MACRO HALOS
# 40 um on the side that holds the signal pins and 20 um on the others. A halo
# is cut at the core's edge: an SRAM flush with the edge, or 13 um inside it
# over the rows kept for spare groups, needs none there. Partitions are judged
# by their channels instead.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { return none }
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}
set halos {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "macro"} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set side [pin_side $inst]
  set south [expr {$side eq "south" ? 40.0 : 20.0}]
  set north [expr {$side eq "north" ? 40.0 : 20.0}]
  set halo [list [expr {max($x0 - 20.0, $core_x0)}] [expr {max($y0 - $south, $core_y0)}] \
    [expr {min($x1 + 20.0, $core_x1)}] [expr {min($y1 + $north, $core_y1)}]]
  puts [format "macro %s %s at (%.2f, %.2f) to (%.2f, %.2f) um, pins %s, halo box (%.2f, %.2f) to (%.2f, %.2f) um" \
    [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1 $side {*}$halo]
  if {$x0 < $core_x0 - $epsilon || $y0 < $core_y0 - $epsilon || $x1 > $core_x1 + $epsilon || $y1 > $core_y1 + $epsilon} {
    fail "[$inst getName] leaves the core"
  }
  lappend halos [list [$inst getName] {*}$halo]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}
foreach first $halos {
  foreach second $halos {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    if {[overlap [lrange $first 1 end] [lrange $second 1 end]]} {
      fail "[lindex $first 0] and [lindex $second 0] overlap with their halos"
    }
  }
}

# SRAM WELL SPACE
# NW.b1 between each SRAM and the rows above and below it.
source [file dirname [info script]]/../common/well_space.tcl
set sram_masters [lsort -unique [lmap entry $halos {[[$block findInst [lindex $entry 0]] getMaster] getName}]]
if {[catch {well_space_extents $sram_masters} message]} { abort "can't read the NWell extents: $message" }
foreach entry $halos {
  set inst [$block findInst [lindex $entry 0]]
  set violations [well_space_violations $inst]
  lassign [well_space_span $inst] low high
  puts [format "macro %s NWell %.2f to %.2f um, %d rows within NW.b1 (%.2f um)" [$inst getName] $low $high \
    [llength $violations] [dict get $::well_space rule]]
  foreach violation $violations {
    lassign $violation row orient y space
    fail [format "%s: row %s (%s at y = %.2f um) leaves %.2f um of PWell to its NWell" [$inst getName] $row $orient $y $space]
  }
}

# PARTITION
# The SRAM column with its halo against the east column that is left.
if {$level eq "ptc_chan"} {
  if {![llength $halos]} { abort "no SRAMs in the partition" }
  set column_x1 [tcl::mathfunc::max {*}[lmap halo $halos {lindex $halo 3}]]
  puts [format "SRAM column %.2f um with its halo, east column %.2f um" \
    [expr {$column_x1 - $core_x0}] [expr {$core_x1 - $column_x1}]]
  if {$column_x1 >= $core_x1 - $epsilon} { fail "the SRAM column leaves no east column" }
  finish
}

# TOP: PARTITION ROW
set partitions {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "partition"} { lappend partitions [list [$inst getName] {*}[box_um [$inst getBBox]] [$inst getOrient]] }
}
if {[llength $partitions] != 4} { abort "[llength $partitions] ptc_chan instances, expected 4" }
set partitions [lsort -real -index 1 $partitions]
foreach partition $partitions {
  lassign $partition name x0 y0 x1 y1 orient
  puts [format "partition %s %s at (%.2f, %.2f) to (%.2f, %.2f) um" $name $orient $x0 $y0 $x1 $y1]
  if {abs($y0 - [lindex $partitions 0 2]) > $epsilon} { fail "$name is not in one row with [lindex $partitions 0 0]" }
  foreach halo $halos {
    if {[overlap [list $x0 $y0 $x1 $y1] [lrange $halo 1 end]]} { fail "$name overlaps [lindex $halo 0] with its halo" }
  }
}

# TOP: WIDTHS
# The top region reaches from the west edge to the east side of its SRAMs'
# halos; the channels lie between it and the partitions, and between partitions.
if {![llength $halos]} { abort "no SRAMs in the top region" }
set region_x1 [tcl::mathfunc::max {*}[lmap halo $halos {lindex $halo 3}]]
puts [format "top region %.2f um wide" [expr {$region_x1 - $die_x0}]]
set west $region_x1
set west_name "top region"
foreach partition $partitions {
  lassign $partition name x0 y0 x1 y1
  set channel [expr {$x0 - $west}]
  puts [format "channel %s to %s %.2f um (at most 20 um)" $west_name $name $channel]
  if {$channel > 20.0 + $epsilon} { fail [format "channel %s to %s is %.2f um" $west_name $name $channel] }
  if {$channel < -$epsilon} { fail [format "%s overlaps %s by %.2f um" $name $west_name [expr {-$channel}]] }
  set west $x1
  set west_name $name
}
puts [format "east strip %.2f um" [expr {$die_x1 - $west}]]
puts [format "south strip %.2f um, north strip %.2f um" \
  [expr {[lindex $partitions 0 2] - $die_y0}] [expr {$die_y1 - [lindex $partitions 0 4]}]]

# TOP: ASPECT
set tolerance [env_number ASPECT_TOL 0.25]
set aspect [expr {$die_width / $die_height}]
puts [format "die aspect %.3f:1 (target 5:1 +/- %.2f)" $aspect $tolerance]
if {abs($aspect - 5.0) > $tolerance} { fail [format "die aspect %.3f:1 is outside 5:1 +/- %.2f" $aspect $tolerance] }
finish
