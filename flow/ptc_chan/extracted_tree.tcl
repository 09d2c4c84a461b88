source flow/common/stage.tcl
source flow/ptc_chan/route_common.tcl
source flow/ptc_chan/clock_trunk.tcl
set out $::env(CHAN_ROUTE_BUILD)
set ::clock_tree_built 1
set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "5_2_detail_route"}]
set tag [join [lrange [split $stage _] 0 1] _]
load_corners $out/$stage.odb flow/ptc_chan/func.sdc

# PARASITICS AT EACH CORNER
# The kit's rules and cut resistances, scaled as sign-off scales them (1.12
# at the slow corner, 0.88 at the fast one); extraction runs afresh for each
# corner, as adjust_rc is cumulative. The nominal SPEF is for the typical
# corner's slew check. The database is not written again.
set_kit_via_resistance
define_process_corner -ext_model_index 0 X
foreach {corner scale} {nominal 1.0 slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  if {$scale != 1.0} { adjust_rc -cc_factor $scale -gndc_factor $scale }
  write_spef $out/${tag}_extracted_$corner.spef
}
foreach corner {slow fast} { read_spef -corner $corner $out/${tag}_extracted_$corner.spef }

# FIGURES
report_tree
report_tree_groups
report_tree_cells
report_slack "$stage, extracted, functional mode"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $out/reports/${tag}_extracted_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/reports/${tag}_extracted_hold_ends.rpt
