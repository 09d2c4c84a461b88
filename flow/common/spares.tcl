# SPARE-CELL GROUPS
# Groups of gates and scan flops for later metal-only changes, with every
# input tied low. A group is named spare_<k>_<cell>. The groups stand on a
# grid over the core; a grid point inside a macro or its halo moves to the
# nearest edge of that box, so that the rows beside edge SRAMs take their
# groups. Groups go in after global placement, and detailed placement makes
# them legal. The gates and ties are dont_touch, so that repair keeps them;
# the flops stay free, since a dont_touch flop stops the tree builder.

# Cells of one group, with the tie cells' share of their inputs (8 at most,
# the kit's fanout limit).
set ::spare_group {
  sdff_0 sg13g2_sdfrbp_1
  sdff_1 sg13g2_sdfrbp_1
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  mux2_0 sg13g2_mux2_1
  buf_0 sg13g2_buf_1
}

proc spare_group_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach {name master} $::spare_group {
    set m [$db findMaster $master]
    set area [expr {$area + [ord::dbu_to_microns [$m getWidth]] * [ord::dbu_to_microns [$m getHeight]]}]
  }
  set tie [$db findMaster sg13g2_tielo]
  # 24 inputs a group on three tie cells
  return [expr {$area + 3 * [ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
}

# Standard-cell area: no macros, fill, decap or spares.
proc logic_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Boxes (um) that no group may stand in: each hard instance with its halo.
proc spare_keepouts {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
  return $boxes
}

# A point inside a keep-out box moves to the nearest of its edges that lies in
# the core, and again until it is in no box. Beside the core's edge it moves
# only as far as the core allows, which may be less than 6 um past the box.
proc spare_free_point {x y boxes core} {
  lassign $core cx0 cy0 cx1 cy1
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best {}
      set cx [expr {min(max($x, $cx0 + 10), $cx1 - 10)}]
      set cy [expr {min(max($y, $cy0 + 2), $cy1 - 4)}]
      foreach {nx ny} [list [expr {max($x0 - 6, $cx0 + 10)}] $cy [expr {min($x1 + 6, $cx1 - 10)}] $cy \
          $cx [expr {max($y0 - 6, $cy0 + 2)}] $cx [expr {min($y1 + 6, $cy1 - 4)}]] {
        if {$nx < $cx0 + 10 || $nx > $cx1 - 10 || $ny < $cy0 + 2 || $ny > $cy1 - 4} continue
        if {$nx > $x0 && $nx < $x1 && $ny > $y0 && $ny < $y1} continue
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

# One group at (X, Y) um: three tie cells, then the gates and flops in a line.
proc add_spare_group {k x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tielo [$db findMaster sg13g2_tielo]
  set ties {}
  foreach t {0 1 2} {
    set inst [odb::dbInst_create $block $tielo spare_${k}_tie_$t]
    set net [odb::dbNet_create $block spare_${k}_tie_$t]
    [$inst findITerm L_LO] connect $net
    lappend ties $net
  }
  set loads 0
  set offset 0.0
  foreach {name master_name} $::spare_group {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${k}_$name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      # The clock pin is of type CLOCK, the others SIGNAL; both are tied.
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect [lindex $ties [expr {$loads / 8}]]
      incr loads
    }
    $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [ord::dbu_to_microns [$master getWidth]]}]
  }
  foreach t {0 1 2} {
    set inst [$block findInst spare_${k}_tie_$t]
    $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [ord::dbu_to_microns [$tielo getWidth]]}]
  }
  if {$loads > 24} { error "spare group $k has $loads inputs for 3 tie cells" }
}

# {distance x y}: the core point on a 10 um grid farthest from every group's
# first cell, and its distance in um.
proc spare_farthest_point {core_um} {
  lassign $core_um cx0 cy0 cx1 cy1
  set worst {-1 0 0}
  for {set x $cx0} {$x <= $cx1 + 0.001} {set x [expr {$x + 10.0}]} {
    for {set y $cy0} {$y <= $cy1 + 0.001} {set y [expr {$y + 10.0}]} {
      set nearest 1e12
      foreach point $::spare_points {
        lassign $point px py
        set d [expr {hypot($x - $px, $y - $py)}]
        if {$d < $nearest} { set nearest $d }
      }
      if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
  }
  return $worst
}

# Puts enough groups for FRACTION of the logic area on a grid of at most
# MAX_PITCH um, then more where a core point lies over REACH um from one.
proc place_spare_groups {fraction max_pitch halo reach} {
  set ::spare_points {}
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set core_um [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
  lassign $core_um cx0 cy0 cx1 cy1
  set width [expr {$cx1 - $cx0}]
  set height [expr {$cy1 - $cy0}]
  set logic_area [logic_cell_area]
  set group_area [spare_group_area]
  set needed [expr {int(ceil($fraction * $logic_area / $group_area))}]
  set nx [expr {max(1, int(ceil($width / $max_pitch)))}]
  set ny [expr {max(1, int(ceil($height / $max_pitch)))}]
  while {$nx * $ny < $needed} {
    if {$width / $nx > $height / $ny} { incr nx } else { incr ny }
  }
  set boxes [spare_keepouts $halo]
  set k 0
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {$cx0 + ($i + 0.5) * $width / $nx}]
      set y [expr {$cy0 + ($j + 0.5) * $height / $ny}]
      lassign [spare_free_point $x $y $boxes $core_um] x y
      add_spare_group $k $x $y
      lappend ::spare_points [list $x $y]
      incr k
    }
  }
  # Keep-outs push some groups away from their grid points, so the core is
  # searched on a 10 um grid for its point farthest from a group; a group goes
  # to that point (or the nearest free one) while it lies over REACH um away.
  for {set added 0} {1} {incr added} {
    lassign [spare_farthest_point $core_um] distance x y
    if {$distance <= $reach} break
    if {$added == 40} { error "spares: 40 groups added and a core point is still $distance um from one" }
    lassign [spare_free_point $x $y $boxes $core_um] x y
    add_spare_group $k $x $y
    lappend ::spare_points [list $x $y]
    puts [format "spares: group %d added at (%.1f, %.1f) um, %.1f um from the nearest group" $k $x $y $distance]
    incr k
  }
  lassign [spare_farthest_point $core_um] distance x y
  puts [format "spares: farthest core point (%.1f, %.1f) um, %.1f um from a group centre" $x $y $distance]
  # Supplies first: global_connect skips dont_touch instances.
  global_connect
  # Gates, ties and their nets stay as they are through repair.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_sdff_* $name]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
  set spare_area [expr {$k * $group_area}]
  puts [format "spares: %d groups on a %d x %d grid, pitch %.1f x %.1f um, %.0f um2 = %.2f%% of %.0f um2 of logic" \
    $k $nx $ny [expr {$width / $nx}] [expr {$height / $ny}] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
}
