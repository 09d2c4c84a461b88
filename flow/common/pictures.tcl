# Pictures of a database for the documents, drawn in an offscreen window:
# the layout, and with PICTURE_CONGESTION set, the global route's congestion
# map from a fresh global route of the database (the map is not stored in it).
# Environment: PICTURE_DB, PICTURE_OUT (file name stem), PICTURE_CONGESTION.
source $::env(PROJECT_DIR)/flow/common/stage.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out $::env(PICTURE_OUT)
file mkdir [file dirname $out]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {min(2000, max(1000, int(([lindex $area 2] - [lindex $area 0]) / 3.3)))}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width $out.png
puts "wrote $out.png"

if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) ne ""} {
  set_thread_count 4
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_route_adjustments
  global_route -allow_congestion -congestion_report_file ${out}_congestion.rpt
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width $width ${out}_congestion.png
  puts "wrote ${out}_congestion.png"
}
exit
