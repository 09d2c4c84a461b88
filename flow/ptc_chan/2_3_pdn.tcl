source flow/common/stage.tcl
set build $::env(CHAN_BUILD)
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
load_stage $build/2_2_scan_replace.odb flow/ptc_chan/func.sdc $srams
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 carries the supply from the north end down the partition; cell
# rails join it through via stacks. Metal5 straps over the logic would sit
# next to the rails' stacks of the other net and cut them off, so Metal5
# carries straps over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Offset 17 um: at 20 um the last VSS strap ended 1.16 um from the east edge,
# and its via stack's Metal3 came within 0.16 um of the east pins (M3.b).
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -spacing 25.0 -offset 17.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 columns; VDD!
# spans only the lower 38.8 um of a macro, so the Metal5 straps are dense.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $macro_masters] -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# Pins on the north 45 um of each TopMetal1 strap only: the top feeds the
# partition from its north edge, so this level's own analysis carries the
# drop along the partition. The straps reach the outline, so the VDD and VSS
# pins share one span, and the top's TopMetal2 bus lines, one a net, join them
# over its whole height.
set pin_length [ord::microns_to_dbu 45.0]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set pin_top [[$block getDieArea] yMax]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  # pdngen pins the straps at both ends of the outline; only the north end stays.
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_metal || [$box getDY] < [$box getDX]} continue
      if {[$box yMax] != $pin_top} { error "$name strap at x = [$box xMin] ends at [$box yMax], short of the outline" }
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  foreach strap [lsort -unique $straps] {
    lassign $strap x0 x1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal $x0 [expr {$pin_top - $pin_length}] $x1 $pin_top
    $pin setPlacementStatus FIRM
  }
  puts [format "%s: %d pins on TopMetal1, %.2f to %.2f um from the south edge" $name [llength [$bterm getBPins]] \
    [ord::dbu_to_microns [expr {$pin_top - $pin_length}]] [ord::dbu_to_microns $pin_top]]
  if {![llength [$bterm getBPins]]} { error "$name has no supply pin" }
}

write_stage $build/2_3_pdn.odb
