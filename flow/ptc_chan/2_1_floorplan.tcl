source flow/common/stage.tcl
set build $::env(CHAN_BUILD)
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
load_stage $::env(CHAN_SYNTH_ODB) flow/ptc_chan/func.sdc $srams
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# NETLIST
eliminate_dead_logic
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [get_lib_cells */$cell] library]]
  repair_tie_fanout $library/$cell/$pin
}

# ABC's buffers go before placement; repair_design buffers the placed netlist.
# No clock tree exists yet, so every buffer in the netlist is ABC's.
set abc_buffers [get_cells -filter "ref_name =~ sg13g2_buf_*" *]
puts "ABC buffers: [llength $abc_buffers]"
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}

# CELL AREA
# Flops are counted at their scan twin's area, since scan replacement follows.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend macros $inst
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_[0-9])$} [$master getName] -> flop]} {
    set master [$db findMaster sg13g2_s$flop]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# OUTLINE
# The die is a 5:1 strip: the top region (830 um), then four partitions with
# 20 um channels before each, and a 20 um strip of top rows north and south.
# So 910 + 4 w = 5 (h + 40) for a partition of w x h, and h = 142 + 0.8 w.
# The outline takes the middle of the die-area window of the limits, in
# whole rows and sites. The core keeps 5 sites on the west and east and one
# row on the south and north inside the outline.
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [expr {5 * $site_width}]
set margin_y $row_height
lassign [die_area_window signoff/ptc_chan.limits.toml] area_min area_max
set die_goal [expr {($area_min + $area_max) / 2.0}]
set die_width [expr {(sqrt(142.0 * 142.0 + 3.2 * $die_goal) - 142.0) / 1.6}]
set core_height [expr {round((142.0 + 0.8 * $die_width - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($die_goal / $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set top_die_width [expr {830.0 + 4 * (20.0 + $die_width)}]
set top_die_height [expr {$die_height + 2 * 20.0}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 on the cells' grid (0.48 um by 0.42 um); the platform's pitches miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1

# SRAM COLUMN
# Flush with the west edge. u_lo_sin and u_lo_cos face each other across band A
# (mixers, integrators); u_fir_hist faces band B (FIR, averager, multiplier).
set edge_gap 13.0
set halo_pins 40.0
set halo_other 20.0
proc find_macro {macros pattern} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} { error "expected one SRAM matching $pattern, found [llength $found]: $found" }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}
set lo_sin [find_macro $macros *u_lo_sin*]
set lo_cos [find_macro $macros *u_lo_cos*]
set fir_hist [find_macro $macros *u_fir_hist*]
if {[llength $macros] != 3} { error "expected 3 SRAMs, found [llength $macros]" }

# Bands A and B share the height that the three SRAMs and the edge gaps leave.
set column_height 0.0
foreach inst [list $lo_sin $lo_cos $fir_hist] {
  set column_height [expr {$column_height + [um [[$inst getMaster] getHeight]]}]
}
set band_a [expr {floor(($die_height - 2 * $edge_gap - $column_height) / 0.02) * 0.01}]
set sin_top [expr {$edge_gap + [um [[$lo_sin getMaster] getHeight]]}]
set cos_bottom [expr {$sin_top + $band_a}]
set fir_bottom [expr {$die_height - $edge_gap - [um [[$fir_hist getMaster] getHeight]]}]
set placements [list \
  $lo_sin MX $core_x0 $edge_gap \
  $lo_cos R0 $core_x0 $cos_bottom \
  $fir_hist R0 $core_x0 $fir_bottom]
foreach {inst orient x y} $placements {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# NWELL SPACE
# Each SRAM moves off the outline's edge, or towards band A, until the rows
# above and below it keep NW.b1.
source flow/common/well_space.tcl
well_space_extents $srams
foreach {inst direction} [list $lo_sin 1 $lo_cos 1 $fir_hist -1] {
  well_space_place $inst $direction [expr {2 * $row_height}]
}
set cos_bottom [um [[$lo_cos getBBox] yMin]]
set fir_bottom [um [[$fir_hist getBBox] yMin]]

# HALOS
# 40 um on the pin side, 20 um on the others, none towards the outline. The
# west side is flush. The 13 um gap between an edge SRAM and the outline keeps
# two rows of cells free for spare groups, so that no core point is over
# 150 um from a row (design review, R8).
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
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set south [expr {$side eq "south" ? $halo_pins : $halo_other}]
  set north [expr {$side eq "north" ? $halo_pins : $halo_other}]
  if {$y0 - $core_y0 < $edge_gap} { set south 0.0 }
  if {$core_y1 - $y1 < $edge_gap} { set north 0.0 }
  set west [expr {$x0 - $core_x0 < $halo_other ? 0.0 : $halo_other}]
  set halo [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $halo_other}] [expr {$y1 + $north}]]
  lassign $halo hx0 hy0 hx1 hy1
  if {$hx0 < $core_x0 || $hy0 < $core_y0 - 1e-6 || $hx1 > $core_x1 || $hy1 > $core_y1 + 1e-6} {
    error "[$inst getName] with its halo ($halo) does not fit the core ($core_x0 $core_y0 $core_x1 $core_y1)"
  }
  foreach other $halo_boxes {
    lassign $other name ox0 oy0 ox1 oy1
    if {$hx0 < $ox1 && $ox0 < $hx1 && $hy0 < $oy1 && $oy0 < $hy1} {
      error "[$inst getName] and $name overlap with their halos"
    }
  }
  lappend halo_boxes [list [$inst getName] {*}$halo]
  foreach {bx0 by0 bx1 by1} [list \
      $hx0 $hy0 $hx1 $y0 \
      $hx0 $y1 $hx1 $hy1 \
      $x1 $y0 $hx1 $y1 \
      $hx0 $y0 $x0 $y1] {
    if {$bx1 - $bx0 > 0.01 && $by1 - $by0 > 0.01} {
      odb::dbBlockage_create $block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
    }
  }
  puts [format "macro %-40s %-32s %s at (%.2f, %.2f) to (%.2f, %.2f) um, pins %s, halo S %.0f N %.0f W %.0f E %.0f um" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $x1 $y1 $side $south $north $west $halo_other]
}
foreach {inst side} [list $lo_sin north $lo_cos south $fir_hist south] {
  if {[pin_side $inst] ne $side} { error "[$inst getName] pins face [pin_side $inst], not $side" }
}
cut_rows -halo_width_x 0 -halo_width_y 0

# PINS
# Links at equal y on both edges, so that abutted partitions line up, in band B
# between u_lo_cos and u_fir_hist. ADC and clock on the south edge east of
# u_lo_sin, controls and scan on the north edge over the east column.
proc place_ports {names layer edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position]; set size {1.2 0.2} }
      east  { set location [list [um [$die xMax]] $position]; set size {1.2 0.2} }
      south { set location [list $position 0]; set size {0.2 1.2} }
      north { set location [list $position [um [$die yMax]]]; set size {0.2 1.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set dn_west [concat w_dn_valid [bus w_dn_data 51]]
set dn_east [concat e_dn_valid [bus e_dn_data 51]]
set up_west [concat w_up_valid [bus w_up_data 61]]
set up_east [concat e_up_valid [bus e_up_data 61]]
set link_pitch [expr {4 * 0.42}]
set link_count [expr {[llength $dn_west] + [llength $up_west]}]
set cos_top [expr {$cos_bottom + [um [[$lo_cos getMaster] getHeight]]}]
set band_b_middle [expr {($cos_top + $fir_bottom) / 2.0}]
set link_y0 [expr {round(($band_b_middle - $link_count * $link_pitch / 2.0) / 0.42) * 0.42}]
place_ports [concat $dn_west $up_west] Metal3 west $link_y0 $link_pitch
place_ports [concat $dn_east $up_east] Metal3 east $link_y0 $link_pitch

set south_x0 [expr {ceil(([um [[$lo_sin getBBox] xMax]] + $halo_other + 4.0) / 0.48) * 0.48}]
place_ports [bus adc_data 14] Metal2 south $south_x0 [expr {4 * 0.48}]
place_ports clk Metal2 south [expr {$south_x0 + 16 * 4 * 0.48}] 0

set north_x0 [expr {ceil(([um [[$fir_hist getBBox] xMax]] + $halo_other + 20.0) / 0.48) * 0.48}]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set north_pins [concat rst_n ctl_run ctl_sync [bus chan_id 2] scan_en test_mode [bus scan_in $chains] [bus scan_out $chains]]
place_ports $north_pins Metal2 north $north_x0 [expr {8 * 0.48}]

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin placement"
  }
}

# FIGURES
set column_width [expr {[um [[$fir_hist getBBox] xMax]] - $core_x0 + $halo_other}]
set east_width [expr {$core_x1 - $core_x0 - $column_width}]
set band_b [expr {$fir_bottom - $cos_top}]
puts [format "cell area %.0f um2 (flops at scan area), macro area %.0f um2" $cell_area $macro_area]
puts [format "partition %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]
puts [format "top die %.2f x %.2f um, aspect %.3f" $top_die_width $top_die_height [expr {$top_die_width / $top_die_height}]]
puts [format "die area %.0f um2, window %.0f to %.0f um2" [expr {$die_width * $die_height}] $area_min $area_max]
puts [format "utilisation %.1f%% of the core" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "SRAM column %.2f um with its halo, east column %.2f um, band A %.2f um, band B %.2f um" \
  $column_width $east_width $band_a $band_b]
puts [format "links from y = %.2f to %.2f um on both edges" $link_y0 [expr {$link_y0 + ($link_count - 1) * $link_pitch}]]

write_stage $build/2_1_floorplan.odb
