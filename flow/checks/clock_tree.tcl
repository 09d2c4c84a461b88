source [file dirname [info script]]/common.tcl
set ::check_name clock_tree

# CORNER
# One corner a session: with both loaded, a divided clock gets the slow
# corner's latency at the fast one too.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni {slow fast}} { abort "CHECK_CORNER is '$corner', not slow or fast" }
if {![info exists ::env(SKEW_LIMIT_NS)]} { abort "no skew limit (SKEW_LIMIT_NS)" }
set skew_limit [env_number SKEW_LIMIT_NS 0]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
# The SRAM views name the fast corner at -55 C.
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib

# DATABASE AND VIEWS
load_check_db clock_tree
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![$master isBlock]} continue
    if {$name eq "ptc_chan"} {
      set view [file dirname $::env(CHAN_LEF)]/ptc_chan_$corner.lib
    } else {
      set view $sram_dir/lib/${name}_$sram_corner.lib
    }
    if {![file exists $view]} { abort "no Liberty view $view for $name" }
    read_liberty $view
  }
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/$level/func.sdc"}]
if {![file exists $sdc]} { abort "no constraints $sdc" }
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones for a routed database. CHECK_PARASITICS=placement estimates
# them for a placed one, and the figures then say so.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} { abort "no parasitics $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  abort "no parasitics: give CHECK_SPEF, or CHECK_PARASITICS=placement"
}
puts "corner $corner, parasitics $parasitics, constraints $sdc"

# ARRIVALS
# At each edge-triggered clock pin (flops, SRAMs), the rising clock's late
# arrival at the slow corner and its early arrival at the fast one, as setup
# and hold see them. The partitions' clk pins are listed apart. Spare flops
# have their clock pins tied, so they are left out.
set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set unclocked {}
set partition_pins {}
set spare_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^spare_[0-9]+_} [get_full_name $cell]]} {
    incr spare_pins
    continue
  }
  if {[get_property $cell ref_name] eq "ptc_chan"} {
    lappend partition_pins [list [get_full_name $pin] [get_property $pin $arrival]]
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks { lappend latency([get_name $clock]) [get_property $pin $arrival] }
}
if {![array size latency] && ![llength $unclocked]} { abort "no edge-triggered clock pins" }

foreach clock [lsort [array names latency]] {
  set values [lsort -real $latency($clock)]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  puts [format "clock %s: %d clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (at most %.3f ns)" \
    $clock [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] $skew $skew_limit]
  if {$skew > $skew_limit} { fail [format "clock %s skew %.3f ns over %.3f ns at the %s corner" $clock $skew $skew_limit $corner] }
}
foreach entry [lsort -index 0 $partition_pins] {
  puts [format "partition clock pin %s: latency %.3f ns" {*}$entry]
}
if {$level eq "ptc_top" && [llength $partition_pins] != 4} { fail "partition clk pins: [llength $partition_pins], expected 4" }
puts "spare flops left out $spare_pins"
puts "unclocked clock pins [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] { puts "  unclocked $pin" }
if {[llength $unclocked]} { fail "clock pins without a clock: [llength $unclocked]" }
finish
