# Spare-cell groups after global placement and scan stitching: 2% of the cell
# area plus the growth that the tree and repair add (15 to 20%), so 2.5% of
# the placed logic, no grid pitch over 200 um, and more groups until no core
# point lies over 140 um from one (150 um less what legalisation moves them).
# Halo 2 um round the SRAMs.
source flow/common/stage.tcl
source flow/common/spares.tcl
set build $::env(CHAN_BUILD)
load_stage $build/3_1b_scan_stitch.odb flow/ptc_chan/func.sdc {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
place_spare_groups 0.025 200.0 2.0 140.0
write_stage $build/3_1c_spares.odb
