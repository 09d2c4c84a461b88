source $::env(PROJECT_DIR)/flow/common/stage.tcl
set_thread_count $::env(TOP_THREADS)
set views $::env(VIEWS_DIR)
set results $::env(TOP_BUILD)/results
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

read_corner slow {RM_IHPSG13_1P_512x64_c2_bm_bist}
read_liberty $views/ptc_chan_slow.lib
read_db $results/3_3_detail_place.odb
source $::platform_dir/setRC.tcl

# PLACED TIMING
# Slow corner, placement parasitics, ideal clocks. One session a mode, since
# exceptions stay once read.
foreach mode $::env(TOP_MODE) {
  read_sdc $::env(PROJECT_DIR)/flow/ptc_top/$mode.sdc
  estimate_parasitics -placement
  set report $reports/3_4_timing_$mode.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "%s: worst setup slack %.3f ns, total negative slack %.3f ns" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "$mode: 10 worst endpoints"
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "  %8.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# UTILISATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "ptc_chan"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - $partition_area}]
puts [format "placed: cells %.0f um2, SRAMs %.0f um2, core without the partitions %.0f um2, utilisation %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# PICTURES
# The die, the top region alone and the placement density, when the session has a GUI.
set gui [expr {[ord::openroad_gui_compiled] && [gui::enabled] && $::env(TOP_MODE) eq "func"}]
set die_box [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set region_x1 [expr {double([$die dx]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptc_chan"} {
    set region_x1 [expr {min($region_x1, double([[$inst getBBox] xMin]) / $dbu + 40.0)}]
  }
}
set region_box [list 0 0 $region_x1 [expr {double([$die dy]) / $dbu}]]
if {$gui} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  save_image -area $die_box -width 4000 $reports/3_4_layout.png
  save_image -area $region_box -width 1600 $reports/3_4_top_region.png
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  save_image -area $die_box -width 4000 $reports/3_4_density.png
  save_image -area $region_box -width 1600 $reports/3_4_density_top_region.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
}

# TRIAL GLOBAL ROUTE
# Congestion is judged before detailed routing; the routed database is not kept.
if {$::env(TOP_MODE) eq "func"} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  source $::env(PROJECT_DIR)/flow/ptc_top/route_common.tcl
  set_top_route_adjustments
  global_route -allow_congestion -congestion_report_file $reports/3_4_congestion.rpt -verbose
  if {$gui} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area $die_box -width 4000 $reports/3_4_congestion.png
    save_image -area $region_box -width 1600 $reports/3_4_congestion_top_region.png
  }
}
