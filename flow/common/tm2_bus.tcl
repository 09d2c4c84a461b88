# The top's TopMetal2 supply bus over the partitions' TopMetal1 supply pins.
# The top's grid (flow/ptc_top/2_3_pdn.tcl) builds it from these procedures,
# and the partition's fill (6_1_fill.tcl) keeps its TopMetal2 fill clear of
# the lines as built, so both levels read one geometry.

# Lines over 5 um wide that run side by side for more than 50 um keep 5 um
# apart (TM2.bR); 6 um is used.
set ::tm2_bus_spacing 6.0

# tm2_bus_plan PIN_RANGE: PIN_RANGE is a dict from net name to {low high},
# the span in um that every TopMetal1 pin of that net covers. Returns a dict
# from net name to {low high}: one line a net over its span, split evenly
# between the two nets, 0.5 um inside the span's outer ends.
proc tm2_bus_plan {pin_range} {
  set nets [lsort -real -index 1 [list [list VSS {*}[dict get $pin_range VSS]] [list VDD {*}[dict get $pin_range VDD]]]]
  lassign [lindex $nets 0] lower_net lower_low lower_high
  lassign [lindex $nets 1] upper_net upper_low upper_high
  set middle [expr {($lower_low + $upper_high) / 2.0}]
  set lower_line [list [expr {$lower_low + 0.5}] [expr {min($middle - $::tm2_bus_spacing / 2, $lower_high - 0.5)}]]
  set upper_line [list [expr {max($middle + $::tm2_bus_spacing / 2, $upper_low + 0.5)}] [expr {$upper_high - 0.5}]]
  return [dict create $lower_net $lower_line $upper_net $upper_line]
}

# tm2_bus_built LINE: pdngen centres a stripe on the core's lower edge plus
# its offset, and the top gives the line's lower edge as the offset, so each
# line lies half its width south of its plan.
proc tm2_bus_built {line} {
  lassign $line low high
  set half [expr {($high - $low) / 2.0}]
  return [list [expr {$low - $half}] [expr {$high - $half}]]
}

# tm2_pin_range BLOCK Y0: the span that every TopMetal1 pin of each supply net
# of BLOCK covers, in um, offset by Y0 um (the partition's yMin in the top).
proc tm2_pin_range {block y0} {
  set dbu [$block getDbUnitsPerMicron]
  set pin_range [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set low 0.0
    set high 1e9
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set low [expr {max($low, $y0 + double([$box yMin]) / $dbu)}]
        set high [expr {min($high, $y0 + double([$box yMax]) / $dbu)}]
      }
    }
    dict set pin_range [$bterm getName] [list $low $high]
  }
  return $pin_range
}
