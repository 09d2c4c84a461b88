# NWELL SPACE AT SRAM EDGES
# The kit's SRAMs carry NWell up to their outline, and sign-off's DRC takes
# it as another net than the NWell of the rows beside them, so NW.b1 (PWell
# of 1.8 um between NWells of different nets) holds between an SRAM and the
# rows above and below it. A flipped row carries its NWell on its south side.
# The rule and the NWell extents come from the kit's rule table and layouts.
package require json

proc well_space_extents {masters} {
  set ::well_space [json::json2dict [exec $::env(PYTHON_EXE) $::well_space_script $::env(PDK_ROOT)/ihp-sg13g2 {*}$masters]]
  return $::well_space
}
set ::well_space_script [file join [file dirname [info script]] nwell_extents.py]

proc well_space_span {inst} {
  lassign [dict get $::well_space sram_nwell [[$inst getMaster] getName]] - low - high
  set box [$inst getBBox]
  set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  if {[$inst getOrient] in {MX R180}} {
    return [list [expr {$y0 + $height - $high}] [expr {$y0 + $height - $low}]]
  }
  return [list [expr {$y0 + $low}] [expr {$y0 + $high}]]
}

# Rows that do not overlap the SRAM but come within the rule of it in x, with
# the PWell between their NWell and the SRAM's, where that is under the rule.
# NWells that touch or overlap merge into one and need no space.
proc well_space_violations {inst {margin 0.0}} {
  set rule [expr {[dict get $::well_space rule] + $margin}]
  lassign [dict get $::well_space row_nwell] row_low row_high
  lassign [well_space_span $inst] sram_low sram_high
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $rule}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $rule}]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set violations {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set rx0 [ord::dbu_to_microns [$row_box xMin]]
    set rx1 [ord::dbu_to_microns [$row_box xMax]]
    set ry0 [ord::dbu_to_microns [$row_box yMin]]
    set ry1 [ord::dbu_to_microns [$row_box yMax]]
    if {$rx1 <= $x0 || $rx0 >= $x1 || ($ry0 < $y1 && $ry1 > $y0)} continue
    if {[$row getOrient] in {MX R180}} {
      set well [list [expr {$ry1 - $row_high}] [expr {$ry1 - $row_low}]]
    } else {
      set well [list [expr {$ry0 + $row_low}] [expr {$ry0 + $row_high}]]
    }
    lassign $well well_low well_high
    if {$well_low >= $sram_high} {
      set space [expr {$well_low - $sram_high}]
    } elseif {$well_high <= $sram_low} {
      set space [expr {$sram_low - $well_high}]
    } else {
      continue
    }
    if {$space > 1e-6 && $space < $rule - 1e-6} { lappend violations [list [$row getName] [$row getOrient] $ry0 $space] }
  }
  return $violations
}

# Moves an SRAM by grid steps in the given direction (1 north, -1 south)
# until every row beside it keeps the rule and 0.05 um more, so that no
# space lands on the rule's exact value.
proc well_space_place {inst direction limit} {
  set step [expr {$direction * [ord::microns_to_dbu 0.01]}]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  set moved 0
  while {[llength [set violations [well_space_violations $inst 0.05]]]} {
    if {abs($moved) >= [ord::microns_to_dbu $limit]} {
      error "[$inst getName]: no place within $limit um clears NW.b1: $violations"
    }
    incr moved $step
    $inst setLocation $x [expr {$y + $moved}]
  }
  $inst setPlacementStatus $status
  puts [format "%s moved %.2f um for NW.b1" [$inst getName] [ord::dbu_to_microns $moved]]
}
