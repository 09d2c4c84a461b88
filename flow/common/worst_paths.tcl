# The 10 worst setup and hold endpoints of one level, one mode and one corner,
# in sta on sign-off's final netlist and parasitics, for the run records.
# Environment: LEVEL (ptc_chan, ptc_top), SIGNOFF_OUT (that level's sign-off
# output folder), MODE, CORNER (slow, typ, fast), CHAN_VIEWS (at the top),
# REPORT (output file).
set level $::env(LEVEL)
set out $::env(SIGNOFF_OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $lib_dir/${macro}_$sram_corner.lib
}
if {$level eq "ptc_top"} { read_liberty $::env(CHAN_VIEWS)/ptc_chan_$corner.lib }
read_verilog $out/layout/final.v
link_design $level
read_spef $out/parasitics/$cell_corner.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/$level/$mode.sdc
set_propagated_clock [all_clocks]
set report [open $::env(REPORT) w]
puts $report "$level, mode $mode, corner $cell_corner: sign-off's netlist and parasitics ($out)"
close $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $::env(REPORT)
