source $::env(PROJECT_DIR)/flow/common/stage.tcl
set_thread_count $::env(TOP_THREADS)
set views $::env(VIEWS_DIR)
set results $::env(TOP_BUILD)/results
set log_macro RM_IHPSG13_1P_512x64_c2_bm_bist

read_corner slow [list $log_macro]
read_liberty $views/ptc_chan_slow.lib
read_db $results/2_2_scan_replace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# FLOORPLAN FIGURES
# The partitions' supply pins are TopMetal1 at their north end; the bus must lie
# over the part that every one of them covers.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptc_chan"} { lappend partitions $inst }
}
set chan_master [[lindex $partitions 0] getMaster]
set chan_width [um [$chan_master getWidth]]
set chan_y [um [[[lindex $partitions 0] getBBox] yMin]]
set pin_range {}
foreach mterm [$chan_master getMTerms] {
  set net_name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set low 0.0
  set high 1e9
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      set low [expr {max($low, $chan_y + [um [$box yMin]])}]
      set high [expr {min($high, $chan_y + [um [$box yMax]])}]
    }
  }
  dict set pin_range $net_name [list $low $high]
}
set edges [lsort -real [lmap inst $partitions {um [[$inst getBBox] xMin]}]]
set chan_pitch [expr {[lindex $edges 1] - [lindex $edges 0]}]
set channel [expr {$chan_pitch - $chan_width}]
set region_width [expr {[lindex $edges 0] - $channel}]

# TOPMETAL2 BUS
# One VDD and one VSS line along the north edge, each over the span that all the
# partitions' pins of its net cover (flow/common/tm2_bus.tcl, which the
# partition's fill reads too).
source $::env(PROJECT_DIR)/flow/common/tm2_bus.tcl
set bus_spacing $::tm2_bus_spacing
set bus_lines [tm2_bus_plan $pin_range]
set plan_lines $bus_lines
lassign [lsort -real -index 1 [lmap {net_name line} $bus_lines {list $net_name {*}$line}]] lower upper
lassign $lower lower_net
lassign $upper upper_net
set upper_line [lrange $upper 1 2]
dict for {net_name line} $bus_lines {
  lassign $line low high
  if {$high - $low < 5.0} {
    error [format "%s bus line of %.2f um over the partitions' supply pins, at least 5 um needed" $net_name [expr {$high - $low}]]
  }
}

# The top's TopMetal1 straps in the north strip need a TopMetal2 line of their
# own net overhead, or pdngen can't join the strip's rails (PDN-0179). Two
# lines of at most 5 um lie there, 2.5 um apart, and 6 um from the bus.
set core_bottom [um [[$block getCoreArea] yMin]]
set core_top [um [[$block getCoreArea] yMax]]
set strip_low [expr {[lindex $upper_line 1] + $bus_spacing}]
set strip_gap 2.5
set strip_width [expr {min(5.0, ($core_top - $strip_low - $strip_gap) / 2)}]
if {$strip_width < 2.0} { error [format "north strip leaves %.2f um for its TopMetal2 lines" [expr {$core_top - $strip_low}]] }
set strip_lines [list \
  [list $lower_net $strip_low [expr {$strip_low + $strip_width}]] \
  [list $upper_net [expr {$core_top - $strip_width}] $core_top]]

# CORE GRID
# Metal1 rails under every row join TopMetal1 straps that run north-south at about a
# twentieth of the partition pitch, so that one pair lies in the middle of each
# channel. The partitions cut them, which leaves short pieces in the strips. The
# straps of the top region and the channels join the bus. Metal5 straps beside
# the rails leave pdngen unable to join the rails (PDN-0179), so Metal5 serves
# only the SRAMs.
set row_height [um [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]
define_pdn_grid -name grid -voltage_domains CORE
add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins
# About 20 pairs a partition pitch, as many as put the pitch on the manufacturing grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set pitch_dbu [dbu $chan_pitch]
foreach count {20 19 21 18 22 17 23 24 16} {
  if {$pitch_dbu % ($count * $grid) == 0} break
}
set column_pitch [um [expr {$pitch_dbu / $count}]]
set pair_width 8.0
set column_offset [expr {fmod($region_width + ($channel - $pair_width) / 2, $column_pitch)}]
add_pdn_stripe -grid grid -layer TopMetal1 -width 3.0 -spacing 2.0 -pitch $column_pitch -offset $column_offset \
  -starts_with POWER
# The top region's cells draw their current up to 1,000 um of TopMetal1 from
# the bus, and with one pair every 58 um its drop reached 1.03% on VSS against
# 0.8% (sign-off's ir, top20_check). A second set of pairs halves the pitch
# over the region; TopMetal1 carried 3% of the signal routing there.
set region_offset [expr {$column_offset + $column_pitch / 2}]
set region_pairs [expr {int(floor(($region_width - $pair_width - $region_offset) / $column_pitch)) + 1}]
add_pdn_stripe -grid grid -layer TopMetal1 -width 3.0 -spacing 2.0 -pitch $column_pitch -offset $region_offset \
  -number_of_straps $region_pairs -starts_with POWER
# pdngen centres each stripe on the core's lower edge plus its offset, but
# refuses an offset within a stripe's width of the core's top: given as the
# lower edge, every line lies half its width south of the figures above
# (the bus 9.5 um, the strip lines 2.5 um). The taps below go on the lines
# as built.
foreach line [concat [lmap {net_name line} $bus_lines {list $net_name {*}$line}] $strip_lines] {
  lassign $line net_name low high
  add_pdn_stripe -grid grid -layer TopMetal2 -nets $net_name -width [expr {$high - $low}] -pitch 100.0 \
    -offset [expr {$low - $core_bottom}] -number_of_straps 1
}
add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid grid -layers {TopMetal1 TopMetal2}
puts [format "TopMetal1 pairs every %.2f um from %.2f um, %d more over the region from %.2f um" $column_pitch \
  $column_offset $region_pairs $region_offset]

# LOG SRAMS
# Their VDD!, VDDARRAY! and VSS! pins run north-south on Metal4: Metal5 straps
# cross them every four rows, on the pattern of the core grid, and join TopMetal1.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $log_macro} continue
  set bottom [um [[$inst getBBox] yMin]]
  set first_rail [expr {(2 * ceil(($bottom + 1.0) / $row_height / 2.0 - 0.5) + 1) * $row_height}]
  set grid_name "sram_[regsub -all {\W} [$inst getName] _]"
  define_pdn_grid -name $grid_name -macro -instances [$inst getName] -grid_over_boundary
  add_pdn_stripe -grid $grid_name -layer Metal5 -width 2.0 -spacing [expr {$row_height - 2.0}] \
    -pitch [expr {4 * $row_height}] -offset [expr {$first_rail + $row_height / 2 - 1.0 - $bottom}] -starts_with POWER
  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
}

# PARTITIONS
# Only vias: the bus crosses each partition's TopMetal1 supply pins.
define_pdn_grid -name partition -macro -cells ptc_chan -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# TAPS
# The chip joins the block on TopMetal2 from the north edge, and TopMetal2 is
# the top layer, so each tap is a stub of its own net from its bus line to the
# die edge, with the tap pin on its northern 10 um. VDD stubs stand over the
# middle of the top region and of each partition, VSS stubs over the channels
# and the east strip. The other net's TopMetal2 lines and their TopVia2 cuts
# are taken out where a stub crosses them, 5 um clear on each side, so each
# VDD bus piece keeps the tap over the partition or region that it feeds.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
  # The net's widest TopMetal2 line: its bus.
  set line_low 0.0
  set line_high 0.0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[um [$box getDY]] > $line_high - $line_low} {
        set line_low [um [$box yMin]]
        set line_high [um [$box yMax]]
      }
    }
  }
  if {$line_high - $line_low < 5.0} { error "no TopMetal2 bus line of $net_name" }
  # The partitions' fill keeps clear of the line that tm2_bus_built predicts.
  lassign [tm2_bus_built [dict get $plan_lines $net_name]] built_low built_high
  if {abs($built_low - $line_low) > 0.001 || abs($built_high - $line_high) > 0.001} {
    error [format "%s bus line built at %.3f to %.3f um, tm2_bus_built gives %.3f to %.3f um" $net_name \
      $line_low $line_high $built_low $built_high]
  }
  dict set bus_lines $net_name [list $line_low $line_high]
}

set die_top [$die yMax]
set partition_boxes [lsort -integer -index 0 [lmap inst $partitions {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
set west [expr {[lindex $partition_boxes 0 0] - [dbu $channel]}]
set vdd_x [list [expr {$west / 2}]]
set vss_x {}
foreach box $partition_boxes {
  lassign $box x0 x1
  lappend vdd_x [expr {($x0 + $x1) / 2}]
  lappend vss_x [expr {($west + $x0) / 2}]
  set west $x1
}
lappend vss_x [expr {($west + [$die xMax]) / 2}]

proc via_top_layer {box} {
  set via [$box getTechVia]
  if {$via ne "NULL"} { return [[$via getTopLayer] getName] }
  return [[[$box getBlockVia] getTopLayer] getName]
}

# Both nets' stubs are 20 um wide: at 12 um, the VSS stub beside the region
# (73 um from its bus to the edge) carried 4 mV of the region's drop.
foreach {net_name positions width} [list VDD $vdd_x 20.0 VSS $vss_x 20.0] {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set bus_low [dbu [lindex [dict get $bus_lines $net_name] 0]]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  foreach x $positions {
    set x1 [expr {min($x + [dbu [expr {$width / 2}]], [$die xMax])}]
    set x0 [expr {$x1 - [dbu $width]}]
    set cut0 [expr {$x0 - [dbu 5.0]}]
    set cut1 [expr {$x1 + [dbu 5.0]}]
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $cut1 || [$box xMax] <= $cut0 || [$box yMin] >= $die_top || [$box yMax] <= $bus_low} continue
        if {[$box isVia]} {
          if {[via_top_layer $box] eq "TopMetal2"} { odb::dbSBox_destroy $box }
          continue
        }
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        set shape [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x0 box_y0 box_x1 box_y1
        odb::dbSBox_destroy $box
        if {$cut0 > $box_x0} { odb::dbSBox_create $swire $tm2 $box_x0 $box_y0 $cut0 $box_y1 $shape }
        if {$box_x1 > $cut1} { odb::dbSBox_create $swire $tm2 $cut1 $box_y0 $box_x1 $box_y1 $shape }
      }
    }
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $tm2 $x0 $bus_low $x1 $die_top STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 $x0 [expr {$die_top - [dbu 10.0]}] $x1 $die_top
    $bpin setPlacementStatus FIRM
    puts [format "%s tap at x = %.2f to %.2f um, stub from y = %.2f um" $net_name [um $x0] [um $x1] [um $bus_low]]
  }
}
dict for {net_name line} $bus_lines {
  puts [format "TopMetal2 bus %s: %.2f to %.2f um, %d pins" $net_name {*}$line \
    [llength [[$block findBTerm $net_name] getBPins]]]
}
foreach line $strip_lines {
  puts [format "TopMetal2 strip line %s: %.2f to %.2f um as planned, %.2f um lower as built" {*}$line \
    [expr {([lindex $line 2] - [lindex $line 1]) / 2.0}]]
}

# Each tap lies on its own net's TopMetal2 and on no other net's.
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach pin_box [$bpin getBoxes] {
      foreach other {VDD VSS} {
        set covered 0
        foreach swire [[$block findNet $other] getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box xMin] >= [$pin_box xMax] || [$box xMax] <= [$pin_box xMin] ||
                [$box yMin] >= [$pin_box yMax] || [$box yMax] <= [$pin_box yMin]} continue
            if {$other ne $net_name} {
              error [format "%s tap at (%.2f, %.2f) um touches %s" $net_name [um [$pin_box xMin]] [um [$pin_box yMin]] $other]
            }
            if {[$box yMin] <= [$pin_box yMin] && [$box yMax] >= [$pin_box yMax]} { set covered 1 }
          }
        }
        if {$other eq $net_name && !$covered} {
          error [format "%s tap at (%.2f, %.2f) um is not on its bus" $net_name [um [$pin_box xMin]] [um [$pin_box yMin]]]
        }
      }
    }
  }
}

# TM2.bR
# TopMetal2 lines of different nets, one of them over 5 um wide, that run side
# by side for more than 50 um keep 5 um apart.
set lines {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend lines [list $net_name $box [expr {min([$box getDX], [$box getDY])}]]
    }
  }
}
set violations 0
foreach first $lines {
  foreach second $lines {
    lassign $first net_a a width_a
    lassign $second net_b b width_b
    if {$net_a ne "VDD" || $net_b ne "VSS" || max($width_a, $width_b) <= [dbu 5.0]} continue
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {($overlap_x > [dbu 50.0] && -$overlap_y < [dbu 5.0]) || ($overlap_y > [dbu 50.0] && -$overlap_x < [dbu 5.0])} {
      incr violations
    }
  }
}
puts "TM2.bR: $violations pairs of TopMetal2 lines closer than 5 um"
if {$violations} { error "TopMetal2 spacing below 5 um" }

# CONNECTIVITY
# Standard cells are judged after detailed placement; here the grid, the SRAMs and
# the partitions.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage $results/2_3_pdn.odb
