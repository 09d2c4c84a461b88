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
# the core, and again until it is in no box.
proc spare_free_point {x y boxes core} {
  lassign $core cx0 cy0 cx1 cy1
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best {}
      foreach {nx ny} [list [expr {$x0 - 6}] $y [expr {$x1 + 6}] $y $x [expr {$y0 - 6}] $x [expr {$y1 + 6}]] {
        if {$nx < $cx0 + 10 || $nx > $cx1 - 10 || $ny < $cy0 + 2 || $ny > $cy1 - 4} continue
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

# Puts enough groups for FRACTION of the logic area on an NX x NY grid or finer.
proc place_spare_groups {fraction max_pitch halo} {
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
  set tielo [$db findMaster sg13g2_tielo]
  set k 0
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {$cx0 + ($i + 0.5) * $width / $nx}]
      set y [expr {$cy0 + ($j + 0.5) * $height / $ny}]
      lassign [spare_free_point $x $y $boxes $core_um] x y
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
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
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
      if {$loads > 24} { error "spare group has $loads inputs for 3 tie cells" }
      incr k
    }
  }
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
