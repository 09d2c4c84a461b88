set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set fill_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
# A partition leaves TopMetal2 to the top, which runs its supply bus there.
set fill_top_layer [expr {[info exists ::env(FILL_TOP_LAYER)] ? $::env(FILL_TOP_LAYER) : "TopMetal2"}]
set start [clock seconds]

read_db $in_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NAMES
# A Verilog netlist can't hold a wire and a cell of one name, and the spare
# groups' tie nets share their tie cells' names: such a net gets '_net'.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
puts "nets renamed apart from cells of their name: $renamed"

# METAL FILL
# The platform's rules (5 x 2 um shapes, 1.0 um from wires, 1.2 um apart) left
# Metal2 at 16.5 % and Metal5 at 27.9 % on the partition against the kit's 35 %.
# They fill the top metals. Metal1 to Metal5 are filled again with the kit's
# filler limits: 1 to 5 um wide, 0.42 um apart (MFil.b) and 0.42 um from
# other metal (MFil.c). Metal4 and Metal5 keep 1.0 um to other metal, which
# is enough for them and adds less coupling.
# Each level's fill keeps the kit's filler-to-metal space from its outline
# (MFil.c, TM1Fil.c, TM2Fil.c), since the level beside it, the top or the
# chip, may draw metal up to the outline: the platform's rules fill to it.
set channel [open $fill_rules]
set platform_rules [read $channel]
close $channel
set top_rules [file rootname $out_db]_top_fill.json
file mkdir [file dirname $out_db]
set channel [open $top_rules w]
puts $channel [regsub -all {"space_to_outline": 0,} $platform_rules {"space_to_outline": 3.0,}]
close $channel
density_fill -rules $top_rules
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getRoutingLevel] <= [[$tech findLayer Metal5] getRoutingLevel]} {
    odb::dbFill_destroy $fill
  }
}
set metal_rules [file rootname $out_db]_metal_fill.json
set layer_rules {}
foreach {layer gds_layer space_to_metal} {Metal1 8 0.42 Metal2 10 0.42 Metal3 30 0.42 Metal4 50 1.0 Metal5 67 1.0} {
  lappend layer_rules [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s,
    "non-opc": {"datatype": 22, "width": [5.0, 5.0, 5.0, 3.0, 3.0, 2.0, 1.0],
      "height": [2.0, 1.5, 1.0, 2.0, 1.0, 1.0, 1.0], "space_to_fill": 0.42, "space_to_non_fill": %s}}} \
    $layer $gds_layer $layer $space_to_metal $space_to_metal]
}
set channel [open $metal_rules w]
puts $channel "{\"layers\": {[join $layer_rules ",\n"]}}"
close $channel
density_fill -rules $metal_rules

set top_level [[$tech findLayer $fill_top_layer] getRoutingLevel]
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getRoutingLevel] > $top_level} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
# KEEP-OUTS
# Each keep-out is a layer, a box and a space: fill on the layer keeps the
# space from the box.
# FILL_KEEPOUT_BUS "LAYER UM": fill on LAYER keeps UM from the top's TopMetal2
# bus lines as the top builds them over this partition's supply pins
# (flow/common/tm2_bus.tcl), and from everything north of them, where the
# top's taps and their cuts lie: TM2Fil.c, filler to TopMetal2.
# FILL_KEEPOUT_MASTER "LAYER MASTER UM": fill on LAYER keeps UM from the
# outline of each instance of MASTER (the partitions at the top, whose own
# fill may reach their outline): TM2Fil.b, filler to filler.
set boxes {}
set die [$block getDieArea]
if {[info exists ::env(FILL_KEEPOUT_BUS)] && $::env(FILL_KEEPOUT_BUS) ne ""} {
  lassign $::env(FILL_KEEPOUT_BUS) layer space
  source flow/common/tm2_bus.tcl
  set bus_low 1e9
  dict for {net_name line} [tm2_bus_plan [tm2_pin_range $block 0.0]] {
    lassign [tm2_bus_built $line] low high
    set bus_low [expr {min($bus_low, $low)}]
    puts [format "fill: the top's %s bus line lies at %.2f to %.2f um" $net_name $low $high]
  }
  lappend boxes $layer [list [$die xMin] [ord::microns_to_dbu $bus_low] [$die xMax] [$die yMax]] \
    [ord::microns_to_dbu $space]
}
if {[info exists ::env(FILL_KEEPOUT_MASTER)] && $::env(FILL_KEEPOUT_MASTER) ne ""} {
  lassign $::env(FILL_KEEPOUT_MASTER) layer master space
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [ord::microns_to_dbu $space]
  }
}
# Pins whose net has no wire (unread inputs) are no obstruction to the fill:
# it covered nine AXI input pins at the top (run top-signoff, routing and
# lvs). Their shapes keep fill 1.0 um away, the widest space_to_non_fill above.
set pin_space [ord::microns_to_dbu 1.0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || ($net ne "NULL" && [$net getWire] ne "NULL")} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend boxes [[$pin_box getTechLayer] getName] \
        [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] $pin_space
    }
  }
}
set kept_out 0
foreach {layer box space} $boxes {
  lassign $box x0 y0 x1 y1
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ne $layer} continue
    set rect [$fill getRect]
    if {[$rect xMax] <= $x0 - $space || [$rect xMin] >= $x1 + $space || [$rect yMax] <= $y0 - $space \
      || [$rect yMin] >= $y1 + $space} continue
    odb::dbFill_destroy $fill
    incr kept_out
  }
}
puts "fill: $kept_out shapes removed from the keep-outs"
puts "fill: [llength [$block getFills]] shapes up to $fill_top_layer, $removed above it removed,\
  [expr {[clock seconds] - $start}] s"
global_connect

write_db $out_db
write_def [file rootname $out_db].def
puts "wrote $out_db and [file rootname $out_db].def"

# DENSITY
# Each routing layer's metal, fill included, merged over the die, against the
# kit's global limits (M1.j, Mn.j, TM1.c, TM2.c and the maxima M1.k, Mn.k,
# TM1.d, TM2.d). Cell pins and obstructions count as drawn, so the figure for
# Metal1 and for layers over a macro reads higher than the GDS's (partition
# Metal2: 44.7 % here, 36.0 % by the kit's deck). The deck on the GDS decides.
set layer_rects [dict create]
proc add_rect {layer xlo ylo xhi yhi} {
  dict lappend ::layer_rects $layer [odb::newSetFromRect $xlo $ylo $xhi $yhi]
}

proc add_via_boxes {via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    add_rect [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# SIGNAL AND SUPPLY WIRES
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          add_via_boxes $via $x $y
        } else {
          add_rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        add_via_boxes $via $x $y
      } else {
        add_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# FILL SHAPES
foreach fill [$block getFills] {
  set rect [$fill getRect]
  add_rect [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# CELL AND MACRO SHAPES
# Each master's routing-layer boxes once, then placed by its instances' orientation.
# A hardened partition (FILL_KEEPOUT_MASTER) is left out with its area: its
# abstract blocks whole layers, its own run judged its density, and the kit's
# deck judges the merged GDS.
set partition_master ""
set partition_area 0.0
if {[info exists ::env(FILL_KEEPOUT_MASTER)] && $::env(FILL_KEEPOUT_MASTER) ne ""} {
  set partition_master [lindex $::env(FILL_KEEPOUT_MASTER) 1]
}
set master_boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $partition_master} {
    set partition_area [expr {$partition_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {![dict exists $master_boxes $name]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    set list {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set master_boxes $name $list
  }
  set transform [$inst getTransform]
  lassign [$transform getOffset] ox oy
  set orient [$transform getOrient]
  foreach box [dict get $master_boxes $name] {
    lassign $box layer x1 y1 x2 y2
    switch $orient {
      R0 { set corners [list $x1 $y1 $x2 $y2] }
      MX { set corners [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
      MY { set corners [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
      R180 { set corners [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
      R90 { set corners [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
      R270 { set corners [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
      MXR90 { set corners [list $y1 $x1 $y2 $x2] }
      MYR90 { set corners [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]] }
    }
    lassign $corners x1 y1 x2 y2
    add_rect $layer [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]
  }
}

# FIGURES
# Kit limits in %: global minimum, global maximum.
set limits {Metal1 {35 60} Metal2 {35 60} Metal3 {35 60} Metal4 {35 60} Metal5 {35 60} TopMetal1 {25 70} TopMetal2 {25 70}}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] - $partition_area}]
set failures 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set area 0.0
  if {[dict exists $layer_rects $name]} {
    set merged [odb::orSets [dict get $layer_rects $name]]
    foreach rect [odb::getRectangles $merged] { set area [expr {$area + [$rect area]}] }
  }
  set fill_area 0.0
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} { set fill_area [expr {$fill_area + [[$fill getRect] area]}] }
  }
  set density [expr {100.0 * $area / $die_area}]
  set fill_density [expr {100.0 * $fill_area / $die_area}]
  lassign [dict get $limits $name] low high
  set verdict ok
  if {[$layer getRoutingLevel] > $top_level} {
    set verdict "not filled here"
  } elseif {$density < $low || $density > $high} {
    set verdict FAIL
    incr failures
  }
  puts [format "density %-10s %5.1f %% (fill %5.1f %%), limits %d to %d %%: %s" $name $density $fill_density \
    $low $high $verdict]
}
puts "density check in [expr {[clock seconds] - $start}] s"
if {$failures > 0} {
  error "$failures routing layers outside the kit's density limits"
}
