source $::env(PROJECT_DIR)/flow/common/stage.tcl
set_thread_count $::env(TOP_THREADS)
set views $::env(VIEWS_DIR)
set results $::env(TOP_BUILD)/results

read_corner slow {RM_IHPSG13_1P_512x64_c2_bm_bist}
read_liberty $views/ptc_chan_slow.lib
read_db $results/3_2_resize.odb
read_sdc $::env(PROJECT_DIR)/flow/ptc_top/func.sdc
source $::platform_dir/setRC.tcl

# LEGALISATION
# The spare flops of a group in a channel are wider than the channel's rows
# (18.24 against 14.88 um) and go to the nearest strip, up to 650 um along
# the channel: the legaliser's default reach left 22 of them unplaced.
detailed_placement -max_displacement {700 700}
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage $results/3_3_detail_place.odb
