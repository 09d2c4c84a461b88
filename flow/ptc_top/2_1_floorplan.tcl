source $::env(PROJECT_DIR)/flow/common/stage.tcl
set_thread_count $::env(TOP_THREADS)
set views $::env(VIEWS_DIR)
set results $::env(TOP_BUILD)/results
set log_macro RM_IHPSG13_1P_512x64_c2_bm_bist

# NETLIST
# Read afresh from the netlist, so that a new partition view needs no new synthesis.
read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $::platform_dir/lef/sg13g2_stdcell.lef
read_lef $::sram_dir/lef/$log_macro.lef
read_lef $views/ptc_chan.lef
read_corner slow [list $log_macro]
read_liberty $views/ptc_chan_slow.lib
read_verilog $results/1_synth.v
link_design ptc_top
read_sdc $::env(PROJECT_DIR)/flow/ptc_top/func.sdc
source $::platform_dir/setRC.tcl

# TIE CELLS
# Synthesis gives each constant one tie cell for the whole die; one each load
# keeps the constants of the partitions and the SRAMs local.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO

# Synthesis leaves buffers that repair places better itself.
remove_buffers

# SIZES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

set chan_master [[ord::get_db] findMaster ptc_chan]
set log_master [[ord::get_db] findMaster $log_macro]
set chan_width [um [$chan_master getWidth]]
set chan_height [um [$chan_master getHeight]]
set log_width [um [$log_master getWidth]]
set log_height [um [$log_master getHeight]]
set row_height [um [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]

set site_width [um [[[[ord::get_db] findMaster sg13g2_inv_1] getSite] getWidth]]
set halo_pin 40.0
set halo_side 20.0
set edge_gap 13.0

# Channels and strips are at most 20 um, in whole sites and rows, so that the
# partitions' pins stay on the top's routing tracks.
set channel [expr {floor(20.0 / $site_width) * $site_width}]
# The rows keep one row height from the north and south edges, since the
# grid's vias on the outer rails reach 0.63 um past them and the core's corner
# snaps to whole rows.
set rail_margin $row_height
set strip [expr {floor((20.0 - $rail_margin) / $row_height) * $row_height + $rail_margin}]
set die_height [expr {$chan_height + 2 * $strip}]

# The die area sets the top region's width: the die is the region, four
# partitions with their channels and a strip as wide as a channel east of
# u_chan3, which gives its idle east link pins room. The die takes the middle
# of the die-area window of the limits.
lassign [die_area_window $::env(PROJECT_DIR)/signoff/ptc_top.limits.toml] area_min area_max
set area_goal [expr {($area_min + $area_max) / 2.0}]
set partition_row [expr {4 * ($channel + $chan_width) + $channel}]
set region_width [expr {floor(($area_goal / $die_height - $partition_row) / $site_width) * $site_width}]
set die_width [expr {$region_width + $partition_row}]
puts [format "partition %.2f x %.2f um, log SRAM %.2f x %.2f um" $chan_width $chan_height $log_width $log_height]

# DIE
# The strips around the partitions hold rows up to the west and east edges.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $rail_margin $die_width [expr {$die_height - $rail_margin}]] -site CoreSite

# TRACKS
# Metal1 to Metal5 on the cells' grid of 0.48 um by 0.42 um, as in the
# partition, whose pins then lie on the top's tracks; the platform's pitches
# miss that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Exact positions on the manufacturing grid: the lower-left corner of the placed outline.
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# u_chan0 to u_chan3 in a row east of the top region, all R0.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptc_chan"} { lappend partitions [list [$inst getName] $inst] }
}
set partitions [lsort -index 0 $partitions]
if {[llength $partitions] != 4} { error "expected four ptc_chan instances, found [llength $partitions]" }

# Every partition input is driven. A view with other ports than the netlist's
# leaves pins open here, which synthesis does not report.
foreach entry $partitions {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} { error "[lindex $entry 0]/[[$iterm getMTerm] getName] is not connected" }
  }
}
set x [expr {$region_width + $channel}]
foreach entry $partitions {
  lassign $entry name inst
  place_at $inst $x $strip R0
  set x [expr {$x + $chan_width + $channel}]
}

# LOG SRAMS
# u_log0 sits 13 um inside the south edge, pins up, against the west edge;
# u_log1 13 um inside the north edge, pins down, its side halo reaching the
# region's east edge, so that the channel to u_chan0 stays 19.68 um. Both face
# the top's logic between them, so no net has to cross a log, and over an
# SRAM only Metal5 runs, east to west. The column west of u_log1
# takes the beam stream's nets from the north edge down to the logic, and the
# halo and channel east of it the north strip's nets. Upright logs (R90) were
# tried: global placement took their pins 297 um from where they are, half
# the difference of the SRAM's sides, and left every cell tied to them up to
# 650 um away (run top-fp1).
proc find_log {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::log_macro && [string match "$name.*" [$inst getName]]} { return $inst }
  }
  error "no $::log_macro under $name"
}
set log0 [find_log u_log0]
set log1 [find_log u_log1]
place_at $log0 [expr {ceil($halo_side / $site_width) * $site_width}] $edge_gap MX
place_at $log1 [expr {$region_width - $halo_side - $log_width}] [expr {$die_height - $edge_gap - $log_height}] R0

# NWELL SPACE
# Each log moves away from its die edge until the rows beside it keep NW.b1.
source $::env(PROJECT_DIR)/flow/common/well_space.tcl
well_space_extents [list $log_macro]
well_space_place $log0 1 [expr {2 * $row_height}]
well_space_place $log1 -1 [expr {2 * $row_height}]

# HALOS
# 40 um on the pin side, 20 um elsewhere. At a north or south die edge the SRAM
# sits 13 um in and the two rows next to the edge stay free for spare groups:
# over u_log1 a soft blockage keeps global placement out, and detailed
# placement still legalises the spare cells there.
set fits 1
set edge_rows [expr {$rail_margin + 2 * $row_height}]
foreach inst [list $log0 $log1] {
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
    [[$inst getBBox] yMax]] { um $value }] x0 y0 x1 y1
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  set hx0 [expr {max($x0 - $halo_side, 0.0)}]
  set hx1 [expr {$x1 + $halo_side}]
  set hy0 [expr {$pins_north ? $edge_rows : $y0 - $halo_pin}]
  set hy1 [expr {$pins_north ? $y1 + $halo_pin : $die_height - $edge_rows}]
  if {$hx1 > $region_width + 0.001} {
    puts [format "ERROR: %s with its halo (%.2f %.2f %.2f %.2f) leaves the top region" [$inst getName] \
      $hx0 $hy0 $hx1 $hy1]
    set fits 0
  }
  odb::dbBlockage_create $block [dbu $hx0] [dbu $hy0] [dbu $hx1] [dbu $hy1]
  if {!$pins_north} {
    set spare_rows [odb::dbBlockage_create $block [dbu $hx0] [dbu $hy1] [dbu $hx1] [dbu [expr {$die_height - $rail_margin}]]]
    $spare_rows setSoft
  }
  puts [format "%s %s at (%.2f, %.2f), halo box (%.2f %.2f %.2f %.2f)" [$inst getName] [$inst getOrient] $x0 $y0 \
    $hx0 $hy0 $hx1 $hy1]
}

# BEAM COLUMN
# The column west of u_log1 carries the beam stream's 194 nets from the north
# edge down to the logic, so it is kept free of cells but for its north ten
# rows, which take hold buffers and antenna diodes. Open to the placer, the
# beam registers filled the column to 84% (96% with the clock tree) and
# global route overflowed by 1,869 over the log (run top-fp2).
set beam_pocket [expr {10 * $row_height}]
odb::dbBlockage_create $block 0 [dbu [expr {[um [[$log1 getBBox] yMin]] - $halo_pin}]] \
  [dbu [expr {[um [[$log1 getBBox] xMin]] - $halo_side}]] [dbu [expr {$die_height - $rail_margin - $beam_pocket}]]
cut_rows

# CHANNELS
set edges [list $region_width]
set channels {}
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  lappend channels [expr {[um [$box xMin]] - [lindex $edges end]}]
  lappend edges [um [$box xMax]]
}
lappend channels [expr {$die_width - [lindex $edges end]}]
foreach gap $channels {
  if {$gap > 20.0 + 0.001 || $gap < 0} {
    puts [format "ERROR: channel of %.2f um, the limit is 20 um" $gap]
    set fits 0
  }
}
if {[lindex $edges end] > $die_width + 0.001} {
  puts "ERROR: u_chan3 leaves the die"
  set fits 0
}

# PINS
# AXI, irq, aclk, rst_n and test on the west edge between the logs; adcN_data
# under partition N at its own adc_data pins; clk at the middle of the south
# edge; the beam stream on the north edge over the column west of u_log1 and
# the log's west halo, on Metal2 and Metal4: 224 places at 0.96 um for 194
# pins. Pins over the log's west end put their port buffers under the log,
# and 93 nets crossed it (run top-fp2, trial global route).
set west_pins {}
set beam_pins {}
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {[regexp {^(s_axi_|irq$|aclk$|rst_n$|scan_|test_mode$)} $name]} { lappend west_pins $name }
  if {[string match beam_* $name]} { lappend beam_pins $name }
}
set west_low [expr {[um [[$log0 getBBox] yMax]] + $halo_pin + 20.0}]
set west_high [expr {[um [[$log1 getBBox] yMin]] - $halo_pin - 20.0}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $beam_pins -region top:0-[um [[$log1 getBBox] xMin]]
set adc_x0 1e9
set adc_x1 0
foreach mterm [$chan_master getMTerms] {
  if {![string match adc_data* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set adc_x0 [expr {min($adc_x0, [um [$box xMin]])}]
  set adc_x1 [expr {max($adc_x1, [um [$box xMax]])}]
}
foreach entry $partitions {
  lassign $entry name inst
  set index [string index $name end]
  set origin [um [[$inst getBBox] xMin]]
  set adc_pins {}
  for {set bit 0} {$bit < 14} {incr bit} { lappend adc_pins "adc${index}_data\[$bit\]" }
  set_io_pin_constraint -pin_names $adc_pins \
    -region bottom:[expr {$origin + $adc_x0 - 10}]-[expr {$origin + $adc_x1 + 10}]
}
set clk_x [expr {round($die_width / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal2 -location [list $clk_x 0.5] -pin_size {0.2 1.0}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96

# FIGURES
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "ptc_chan"} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$die_width * $die_height - 4 * $chan_width * $chan_height}]
puts [format "die %.2f x %.2f um, aspect %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "top region %.2f um wide; partitions %.2f x %.2f um; channels and east strip %s um; strips %.2f um" \
  $region_width $chan_width $chan_height [join [lmap gap $channels {format %.2f $gap}] ", "] $strip]
puts [format "die area %.0f um2, goal %.0f um2" [expr {$die_width * $die_height}] $area_goal]
if {$die_width * $die_height > $area_goal} {
  puts "ERROR: the die is over the area goal"
  set fits 0
}

# The top region's own room: its area outside the logs' halo boxes.
set halo_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set halo_area [expr {$halo_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set region_free [expr {$region_width * $die_height - $halo_area}]
puts [format "top region outside the log halos %.0f um2; the top's cells would fill %.1f%% of it" \
  $region_free [expr {100 * $cell_area / $region_free}]]
puts [format "top utilisation %.1f%% (cells %.0f um2 + SRAMs %.0f um2 over %.0f um2 of core without the partitions)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
if {!$fits} { error "floorplan does not fit" }

write_stage $results/2_1_floorplan.odb
