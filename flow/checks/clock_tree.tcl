source [file dirname [info script]]/common.tcl
set ::check_name clock_tree

# CORNER AND MODE
# One corner a session: with both loaded, a divided clock gets the slow
# corner's latency at the fast one too.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni {slow fast}} { abort "CHECK_CORNER is '$corner', not slow or fast" }
set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func shift}} { abort "CHECK_MODE is '$mode', not func or shift" }
if {![info exists ::env(SKEW_LIMIT_NS)]} { abort "no skew limit (SKEW_LIMIT_NS)" }
set skew_limit [env_number SKEW_LIMIT_NS 0]
# At the slow corner the latest clock pin may also be bounded (0: no bound).
set insertion_limit [expr {$corner eq "slow" ? [env_number SLOW_INSERTION_LIMIT_NS 0] : 0}]
set balance_limit [env_number BALANCE_LIMIT_NS 0.15]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
# The SRAM views name the fast corner at -55 C.
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib

# DATABASE AND VIEWS
load_check_db clock_tree
set partition_view ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![$master isBlock]} continue
    if {$name eq "ptc_chan"} {
      set view [file dirname $::env(CHAN_LEF)]/ptc_chan_$corner.lib
      set partition_view $view
    } else {
      set view $sram_dir/lib/${name}_$sram_corner.lib
    }
    if {![file exists $view]} { abort "no Liberty view $view for $name" }
    read_liberty $view
  }
}

# NAMES
# Under a kept module the tree builder escapes the slashes in its names
# (clknet_0_u_fir\/stage7_clk). Sign-off's parasitics use the plain form, so
# the names are made plain here too.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
if {$renamed} { puts "names with an escaped slash made plain $renamed" }

# CONSTRAINTS
# set_max_transition is wrapped while the SDC is read, so that its clock-path
# limits are known as the SDC sets them, with its variables resolved.
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "flow/$level/$mode.sdc"}]
if {![file exists $sdc]} { abort "no constraints $sdc" }
set ::clock_path_limits {}
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} { lappend ::clock_path_limits $args }
  uplevel 1 [list ::sta::sdc_set_max_transition {*}$args]
}
rename ::set_max_transition {}
interp alias {} ::set_max_transition {} ::sta::set_max_transition
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set slew_limit [dict create]
foreach call $::clock_path_limits {
  set value ""
  set objects {}
  foreach arg $call {
    if {[string match -* $arg]} continue
    if {$value eq "" && [string is double -strict $arg]} { set value $arg } else { lappend objects {*}$arg }
  }
  if {$value eq "" || ![llength $objects]} { abort "can't read set_max_transition $call in $sdc" }
  foreach object $objects {
    set clock [get_name $object]
    if {![dict exists $slew_limit $clock] || $value < [dict get $slew_limit $clock]} { dict set slew_limit $clock $value }
  }
}

# CLOCK NETWORK
# Ports, buffers, gates, muxes and register clock pins.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend clock_pins $pin }
}
foreach port [get_ports *] {
  set pin [sta::find_pin [get_name $port]]
  if {$pin ne "NULL" && [sta::is_clock $pin]} { lappend clock_pins $pin }
}
if {![llength $clock_pins]} { abort "no pins in the clock network" }
set clock_names [dict create]
foreach pin $clock_pins { dict set clock_names [string map {\\ {}} [get_full_name $pin]] 1 }

# PARASITICS
# Extracted ones for a routed database. CHECK_PARASITICS=placement estimates
# them for a placed one, and the figures then say so.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} { abort "no parasitics $::env(CHECK_SPEF)" }
  # Tree buffers named after a hierarchical net (clkbuf_3_1_0_u_fir/stage5_clk)
  # are top-level instances. OpenSTA finds them only while its path divider is
  # not "/", so a SPEF with "/" as divider and such names escaped is read from
  # a copy that uses "|", as sign-off's own SPEF does.
  set spef $::env(CHECK_SPEF)
  set file [open $spef]
  set divider ""
  while {$divider eq "" && [gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $file
  if {$divider eq ""} { abort "no *DIVIDER in $spef" }
  if {$divider eq "/"} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {[string first "\\/" $text] >= 0} {
      set text [string map [list "\\/" / "*DIVIDER /" "*DIVIDER |"] $text]
      set copy [file tempfile spef_copy /tmp/clock_tree.spef]
      puts -nonewline $copy $text
      close $copy
      set spef $spef_copy
      set divider |
      puts "parasitics read from a copy with | as divider: $spef"
    }
    unset text
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  if {$spef ne $::env(CHECK_SPEF)} { file delete $spef }
  # Drivers without loads (spare cells, clock tree dummy loads) have no
  # parasitics. Every clock net with loads must have them.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    abort "can't read report_parasitic_annotation"
  }
  set bare_clock {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ +(\S+)$} $line -> name] || ![dict exists $clock_names [string map {\\ {}} $name]]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend bare_clock $name
  }
  puts "drivers without parasitics $bare, partly without $partial, clock network pins with loads among them [llength $bare_clock]"
  foreach name [lrange $bare_clock 0 19] { puts "  clock pin without parasitics $name" }
  if {[llength $bare_clock]} { abort "[llength $bare_clock] clock network pins without parasitics from $::env(CHECK_SPEF)" }
  set parasitics "extracted"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  abort "no parasitics: give CHECK_SPEF, or CHECK_PARASITICS=placement"
}
puts "corner $corner, mode $mode, parasitics $parasitics, constraints $sdc"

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
    lappend partition_pins [list [get_full_name $cell] [get_property $pin $arrival]]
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

proc mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}
set groups {}
foreach clock [lsort [array names latency]] {
  set values [lsort -real $latency($clock)]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  dict set groups "$clock registers" [mean $values]
  puts [format "clock %s: %d clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (at most %.3f ns)" \
    $clock [llength $values] [lindex $values 0] [lindex $values end] [mean $values] $skew $skew_limit]
  if {$skew > $skew_limit} { fail [format "clock %s skew %.3f ns over %.3f ns at the %s corner" $clock $skew $skew_limit $corner] }
  if {$insertion_limit > 0} {
    puts [format "clock %s: latest clock pin %.3f ns (at most %.3f ns at the slow corner)" $clock [lindex $values end] $insertion_limit]
    if {[lindex $values end] > $insertion_limit} {
      fail [format "clock %s insertion %.3f ns over %.3f ns at the slow corner" $clock [lindex $values end] $insertion_limit]
    }
  }
}
puts "spare flops left out $spare_pins"
puts "unclocked clock pins [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] { puts "  unclocked $pin" }
if {[llength $unclocked]} { fail "clock pins without a clock: [llength $unclocked]" }

# PARTITION LATENCY
# write_timing_model gives the partition's clk pin a min_clock_tree_path and a
# max_clock_tree_path arc: its earliest and latest register. Their mean for a
# rising clock stands for the partition's registers.
if {$level eq "ptc_top"} {
  if {[llength $partition_pins] != 4} { fail "partition clk pins: [llength $partition_pins], expected 4" }
  set file [open $partition_view]
  set text [read $file]
  close $file
  set internal {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $type]
    if {![regexp $pattern $text -> value]} { abort "no $type rise value in $partition_view" }
    dict set internal $type $value
  }
  set internal_mean [expr {([dict get $internal min_clock_tree_path] + [dict get $internal max_clock_tree_path]) / 2.0}]
  puts [format "partition view %s: clock tree path %.3f to %.3f ns, mean %.3f ns" $partition_view \
    [dict get $internal min_clock_tree_path] [dict get $internal max_clock_tree_path] $internal_mean]
  foreach entry [lsort -index 0 $partition_pins] {
    lassign $entry name pin_latency
    set group_mean [expr {$pin_latency + $internal_mean}]
    dict set groups "$name registers" $group_mean
    puts [format "partition %s: clk pin %.3f ns, registers %.3f ns mean" $name $pin_latency $group_mean]
  }
}

# PATHS BETWEEN THE CLOCKS
# The worst path each way between clk and aclk in the functional mode: the
# room for a phase error between their pins.
if {$level eq "ptc_top" && $mode eq "func"} {
  set check_type [dict get {slow max fast min} $corner]
  foreach {from to} {clk aclk aclk clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check_type]
    if {![llength $paths]} { abort "no $check_type path from $from to $to" }
    set path [lindex $paths 0]
    puts [format "%s to %s, %s: slack %.3f ns, %s to %s" $from $to [dict get {max setup min hold} $check_type] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# GROUP BALANCE
# At the top, on the slow corner in the functional mode, the mean insertion of
# the top's clk and aclk registers and of each partition's registers.
if {$level eq "ptc_top" && $corner eq "slow" && $mode eq "func"} {
  set order [lsort -real -stride 2 -index 1 $groups]
  set earliest [lindex $order 1]
  foreach {group value} $order {
    puts [format "group %s: mean insertion %.3f ns, %+.3f ns from the earliest" $group $value [expr {$value - $earliest}]]
  }
  set spread [expr {[lindex $order end] - $earliest}]
  puts [format "group balance %.3f ns, %s to %s (at most %.3f ns)" $spread [lindex $order 0] [lindex $order end-1] $balance_limit]
  if {$spread > $balance_limit} {
    fail [format "group means differ by %.3f ns (%s against %s), over %.3f ns" $spread [lindex $order end-1] [lindex $order 0] $balance_limit]
  }
}

# CLOCK TREE SLEW
# Every pin of the clock network, with its clocks' clock-path limit where the
# SDC sets one.
set slew_pins 0
set worst_slew -1.0
set over {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  incr slew_pins
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {![dict size $slew_limit]} continue
  set limit Inf
  foreach clock [get_property $pin clocks] {
    if {[dict exists $slew_limit [get_name $clock]]} { set limit [expr {min($limit, [dict get $slew_limit [get_name $clock]])}] }
  }
  if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew $limit] }
}
if {[dict size $slew_limit]} {
  set limits [join [lmap {clock value} $slew_limit {format "%s %.3f ns" $clock $value}] ", "]
} else {
  set limits "none set in $sdc"
}
puts [format "clock tree pins %d, largest slew %.3f ns at %s (clock-path limit: %s)" $slew_pins $worst_slew $worst_pin $limits]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "  slew over the limit %s %.3f ns (at most %.3f ns)" {*}$entry]
}
if {[llength $over]} { fail "[llength $over] clock tree pins over the clock-path slew limit at the $corner corner in $mode" }
finish
