# Spare-cell groups of the top, after global placement and scan stitching.
# The top's core for the reach is its own: the partitions' outlines are left
# out, as each partition holds its own groups. Groups go where a core point
# lies farthest from one, until none is over 140 um away (150 um less what
# legalisation moves them), then at the farthest points again until their
# area is 2.5% of the top's logic. A group is laid upright, one cell a row,
# so that its gates fit the 19.68 um channels; the flops, wider than a
# channel's rows, are legalised beside them.
source $::env(PROJECT_DIR)/flow/common/stage.tcl
source $::env(PROJECT_DIR)/flow/common/spares.tcl
set_thread_count $::env(TOP_THREADS)
set results $::env(TOP_BUILD)/results
read_db $results/3_1b_scan_stitch.odb
set block [ord::get_db_block]

# Partition outlines, in um.
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ptc_chan"} continue
  set box [$inst getBBox]
  lappend ::partition_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
if {[llength $::partition_boxes] != 4} { error "[llength $::partition_boxes] partitions found, 4 expected" }

# Core points outside the partitions on a 10 um grid, each with its distance
# to the nearest group so far; a new group lowers them in one pass.
proc init_grid {core_um} {
  lassign $core_um cx0 cy0 cx1 cy1
  set ::grid_points {}
  for {set x $cx0} {$x <= $cx1 + 0.001} {set x [expr {$x + 10.0}]} {
    for {set y $cy0} {$y <= $cy1 + 0.001} {set y [expr {$y + 10.0}]} {
      set inside 0
      foreach box $::partition_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1; break }
      }
      if {!$inside} { lappend ::grid_points [list $x $y 1e12] }
    }
  }
}

proc add_point {px py} {
  set updated {}
  foreach point $::grid_points {
    lassign $point x y d
    set n [expr {hypot($x - $px, $y - $py)}]
    lappend updated [list $x $y [expr {min($d, $n)}]]
  }
  set ::grid_points $updated
}

# {distance x y} of the core point farthest from every group.
proc spare_farthest_point {core_um} {
  set worst {-1 0 0}
  foreach point $::grid_points {
    if {[lindex $point 2] > [lindex $worst 0]} { set worst [list [lindex $point 2] [lindex $point 0] [lindex $point 1]] }
  }
  return $worst
}

# A point inside a keep-out box moves just past the nearest of its edges
# that lies in the core; the rows between an edge SRAM and the core's edge
# count, so the margin to the core's edge is one row.
proc spare_free_point {x y boxes core} {
  lassign $core cx0 cy0 cx1 cy1
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best {}
      foreach {nx ny} [list [expr {$x0 - 3}] $y [expr {$x1 + 3}] $y $x [expr {$y0 - 3}] $x [expr {$y1 + 3}]] {
        if {$nx < $cx0 + 1 || $nx > $cx1 - 1 || $ny < $cy0 + 1 || $ny > $cy1 - 1} continue
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $nx $ny] }
      }
      if {$best eq ""} { error "spare point $x $y: no free edge of keep-out $box" }
      lassign $best - x y
      set moved 1
    }
    if {!$moved} { return [list $x $y] }
  }
  error "spare point $x $y: still inside a keep-out after 8 moves"
}

# One group at (X, Y) um. UPRIGHT: each cell one row above the last, centred
# on Y, for the channels; else in a line from X along one row, for the rows
# beside an SRAM.
proc add_spare_group {k x y upright} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tielo [$db findMaster sg13g2_tielo]
  set row [ord::dbu_to_microns [$tielo getHeight]]
  set ties {}
  foreach t {0 1 2} {
    set inst [odb::dbInst_create $block $tielo spare_${k}_tie_$t]
    set net [odb::dbNet_create $block spare_${k}_tie_$t]
    [$inst findITerm L_LO] connect $net
    lappend ties $net
  }
  set loads 0
  set offset 0.0
  set insts {}
  foreach {name master_name} $::spare_group {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${k}_$name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect [lindex $ties [expr {$loads / 8}]]
      incr loads
    }
    lappend insts $inst
  }
  foreach t {0 1 2} { lappend insts [$block findInst spare_${k}_tie_$t] }
  set y0 [expr {$upright ? $y - $row * [llength $insts] / 2.0 : $y}]
  set x0 $x
  foreach inst $insts {
    $inst setLocation [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0]
    $inst setPlacementStatus PLACED
    if {$upright} {
      set y0 [expr {$y0 + $row}]
    } else {
      set x0 [expr {$x0 + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    }
  }
  if {$loads > 24} { error "spare group $k has $loads inputs for 3 tie cells" }
}

# GROUPS
set core [$block getCoreArea]
set core_um [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set boxes [spare_keepouts 2.0]
set logic_area [logic_cell_area]
set group_area [spare_group_area]
init_grid $core_um
puts "spares: [llength $::grid_points] core points outside the partitions"
set k 0
while 1 {
  lassign [spare_farthest_point $core_um] distance x y
  if {$distance <= 140.0 && $k * $group_area >= 0.025 * $logic_area} break
  if {$k == 400} { error "spares: 400 groups placed and the core point ($x, $y) um is still $distance um from one" }
  lassign [spare_free_point $x $y $boxes $core_um] fx fy
  # A point moved up or down lies beside an SRAM's long edge: a row group.
  add_spare_group $k $fx $fy [expr {$fy == $y}]
  add_point $fx $fy
  incr k
}
lassign [spare_farthest_point $core_um] distance x y
puts [format "spares: %d groups, %.0f um2 = %.2f%% of %.0f um2 of logic; farthest core point (%.1f, %.1f) um, %.1f um from a group" \
  $k [expr {$k * $group_area}] [expr {100.0 * $k * $group_area / $logic_area}] $logic_area $x $y $distance]

# BEAM PORT BUFFERS
# Each of the beam stream's port buffers is a sg13g2_buf_4 beside the
# register that drives it, south of the column, so that the 250 to 450 um of
# wire up the column hangs on the buffer's output and its pin. In the pocket
# under the pins, that wire ended on a sg13g2_buf_1 input instead, and its
# antenna ratio on Metal4 (up to 261 against 200) came back after every
# round of diodes (run top-route-19).
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match beam_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { error "[$bterm getName] reaches [llength $iterms] cell pins, not its port buffer alone" }
  set buffer [[lindex $iterms 0] getInst]
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "no driver for the port buffer of [$bterm getName]" }
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  lassign [$driver getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "beam port buffers: $moved sg13g2_buf_4 beside their drivers"

# Supplies first: global_connect skips dont_touch instances.
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_sdff_* $name]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
write_db $results/3_1c_spares.odb
puts "wrote $results/3_1c_spares.odb"
