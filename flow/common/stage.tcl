# KIT VIEWS
set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The SRAM views name the fast corner at -55 C, the cells at -40 C.
proc read_corner {corner macros} {
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macros {
    read_liberty $::sram_dir/lib/${macro}_$sram_corner.lib
  }
}

# The die-area window of a level, from the die_area_um2 goal of its limits.
proc die_area_window {limits} {
  set file [open $limits]
  set text [read $file]
  close $file
  set window {}
  foreach goal [regexp -all -inline {\[\[goal\]\][^\[]*} $text] {
    if {![regexp {figure\s*=\s*"die_area_um2"} $goal]} continue
    if {[regexp {\nmin\s*=\s*([0-9_.]+)} $goal -> low] && [regexp {\nmax\s*=\s*([0-9_.]+)} $goal -> high]} {
      set window [list [string map {_ {}} $low] [string map {_ {}} $high]]
    }
  }
  if {![llength $window]} { error "no die_area_um2 goal with min and max in $limits" }
  return $window
}

# One corner, the previous stage's database and one mode's constraints.
proc load_stage {db_file sdc_file macros {corner slow}} {
  set_thread_count [expr {[info exists ::env(CHAN_THREADS)] ? $::env(CHAN_THREADS) : 6}]
  read_corner $corner $macros
  read_db $db_file
  read_sdc $sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# The optimisation stages leave the test controls free, so that their nets are
# buffered and the scan paths are timed; the sign-off modes hold them by case analysis.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Signals route on Metal2 to TopMetal1.
proc set_layers {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

proc write_stage {db_file} {
  file mkdir [file dirname $db_file]
  write_db $db_file
  puts "wrote $db_file"
}

# Global-route capacity: Metal2 is kept light so that detailed routing stays short.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}
