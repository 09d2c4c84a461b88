source flow/common/stage.tcl
set build $::env(CHAN_BUILD)

# After global placement, the chains and the spare groups.
load_stage $build/3_1c_spares.odb flow/ptc_chan/func.sdc {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_layers
free_test_controls

# ELECTRICAL REPAIR
# Slew, capacitance, fanout (8 on this kit) and long wires.
estimate_parasitics -placement
set before [llength [get_cells *]]
repair_design -max_wire_length 800 -slew_margin 10 -cap_margin 10 -match_cell_footprint
puts "instances before repair_design $before, after [llength [get_cells *]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3

# SETUP REPAIR
# One pass at placement, so that the placed slack reflects sizing; the full
# repair follows the clock tree. It works on the functional paths: with the
# test controls free, the shift paths would be timed at the functional clock.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
puts "instances after repair_timing [llength [get_cells *]]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_stage $build/3_2_resize.odb
