source flow/common/stage.tcl
source flow/ptc_chan/route_common.tcl

# TYPICAL CORNER
# Sign-off bounds the slew at every register clock pin at 150 ps at the
# typical corner. One corner in the session, with the routed parasitics at
# nominal capacitance when a SPEF is given, else a global route's.
set ::clock_tree_built 1
load_stage $::env(SLEW_DB) flow/ptc_chan/func.sdc $::chan_srams typ
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
  set parasitics "extracted"
} else {
  set_layers
  set_route_adjustments
  global_route
  estimate_parasitics -global_routing
  set parasitics "global route"
}

set limit 0.150
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} continue
  set slew [get_property $pin slew_max]
  incr count
  if {$slew > $limit} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew, typical corner (%s): %d pins, largest %.3f ns at %s, %d over %.3f ns" \
  $parasitics $count $worst $worst_pin $over $limit]
