source flow/common/stage.tcl
source flow/ptc_chan/route_common.tcl
source flow/ptc_chan/clock_trunk.tcl
set out $::env(CHAN_ROUTE_BUILD)
load_corners $::env(CHAN_BUILD)/3_3_detail_place.odb flow/ptc_chan/func.sdc
set_layers
set block [ord::get_db_block]
set start [clock seconds]
buffer_scan_outputs
buffer_input_pins

# The input pins' buffers are legalised beside their pins first and then
# stay there, so that the tree and the hold buffers behind them are placed
# round them. Left free, the legaliser pushed 47 of them up to 61 um from
# their pins to make room for the hold buffers of the west link inputs.
detailed_placement
set pin_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] eq "clk"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setPlacementStatus FIRM
    dict set pin_buffers [$inst getName] [[$inst getMaster] getName]
  }
}

# CLOCK SINKS
# Every load of the pin buffer's net: registers, the SRAM clock pins and the
# clock gates.
set root_net [[[$block findInst pin_buffer_clk] findITerm X] getNet]
set gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}
set ::trunk_keepouts [trunk_keepouts]
array set ::trunk_count {}

# LEVELS
# Level 0 drives the registers. The cells named here are first sizes only,
# which the sizing below replaces. A group's box (width plus height, um) is
# bounded on the three lowest levels, so isolated flops get leaves of their
# own.
set level_masters {0 sg13g2_buf_4 1 sg13g2_buf_8 2 sg13g2_buf_8}
proc level_master {level} {
  return [expr {[dict exists $::level_masters $level] ? [dict get $::level_masters $level] : "sg13g2_buf_16"}]
}
set level_spans {0 200 1 400 2 700}
proc level_span {level} {
  return [expr {[dict exists $::level_spans $level] ? [dict get $::level_spans $level] : 1e6}]
}

# GATED BRANCHES
# Below each gate, levels of buffers down to leaves of at most 8 flops. The
# gate sits beside the top buffer of its branch and drives it alone, since
# sg13g2_slgcp_1 on eight flops gives them 0.35 ns of slew at the typical
# corner. Its clock pin then waits for the level above the gate. A branch
# whose flops spread over more than 900 um (the FIR's stage gates) gets one
# more level and hangs one level higher, since its long nets otherwise make
# its flops the latest of the tree.
set pending {}
set wide_branch 900
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend flops $iterm }
  }
  set items [trunk_items $flops]
  set depth 1
  for {set count [llength $items]} {$count > 8} {set count [expr {($count + 7) / 8}]} { incr depth }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$depth > 1 && $span > $wide_branch} { incr depth }
  for {set level 0} {$level < $depth} {incr level} {
    set cap [expr {8 ** ($depth - 1 - $level)}]
    set items [trunk_level $items $level [level_master $level] [level_span $level] $cap]
  }
  lassign [lindex $items 0] driver x y
  $driver connect $gclk
  lassign [trunk_clear $x $y] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  dict lappend pending [expr {$level + 1}] [lindex [trunk_items [list [$gate findITerm CLK]]] 0]
}
dict for {level items} $pending { puts "clock gates joining level $level: [llength $items]" }

# UNGATED TREE
# Registers and SRAM clock pins form the leaves; each level takes in the
# gates that wait for it. The last buffer is the root of the tree. Near the
# top the loads go to at most four groups, less the gates waiting for the
# level above, so that the root drives a few nets of similar length.
set items [trunk_items $ungated]
set level 0
while 1 {
  if {[dict exists $pending $level]} {
    set items [concat $items [dict get $pending $level]]
    dict unset pending $level
  }
  set cap [llength $items]
  if {[dict size $pending] == 0 && [llength $items] == 1} break
  set waiting [expr {[dict exists $pending [expr {$level + 1}]] ? [llength [dict get $pending [expr {$level + 1}]]] : 0}]
  if {[dict size $pending] == ($waiting > 0)} {
    set room [expr {8 - $waiting}]
    if {[llength $items] <= 8 && $waiting == 0} {
      set cap 1
    } elseif {[llength $items] <= 8 * min($room, 4)} {
      set cap [expr {min($room, 4)}]
    }
  }
  set items [trunk_level $items $level [level_master $level] [level_span $level] $cap]
  incr level
}
[lindex $items 0 0] connect $root_net
puts "clock tree: $level levels below the root buffer"
foreach level [lsort -integer [array names ::trunk_count]] {
  puts "clock tree level $level: $::trunk_count($level) [level_master $level]"
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc flow/ptc_chan/func.sdc
estimate_parasitics -placement
report_tree
report_tree_groups

# SIZES
# Each buffer is sized for 0.20 ns into its wire and pins at the slow corner.
set cell_tables [trunk_read_tables $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  {sg13g2_buf_1 A X sg13g2_buf_2 A X sg13g2_buf_4 A X sg13g2_buf_8 A X sg13g2_buf_16 A X sg13g2_slgcp_1 CLK GCLK}]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
trunk_size $cell_tables $sizes 0.20 0.15 0.35 0.20
detailed_placement
estimate_parasitics -placement
report_tree

# BALANCE ON A TRIAL GLOBAL ROUTE
# Routed, the tree's upper nets run on Metal4 and Metal5, with about a third
# of the resistance that the placement estimate gives every clock wire, so
# the balance works on the parasitics of a global route of the placed design.
# That route is only for the estimate; the global route stage makes its own.
set_route_adjustments
global_route
estimate_parasitics -global_routing
report_tree
trunk_join 0.1 300
global_route
estimate_parasitics -global_routing

# Three passes, since a resized buffer loads its parent.
set leaf_sizes [lrange $sizes 0 end-1]
foreach pass {1 2 3} {
  trunk_balance $cell_tables $sizes $leaf_sizes 0.15 0.4 0.30 0.20 {estimate_parasitics -global_routing}
  report_tree
}

# Leaves once more on the last route.
trunk_lift 0.08
global_route
estimate_parasitics -global_routing
trunk_balance $cell_tables $sizes $leaf_sizes 0.15 0.4 0.30 0.20 {estimate_parasitics -global_routing} 0
report_tree
report_tree_groups
detailed_placement
estimate_parasitics -placement
puts "clock tree built in [expr {[clock seconds] - $start}] s"
report_tree_cells
report_tree_groups
report_slack "after the tree, before repair"

# TIMING REPAIR
# Setup on the functional paths; hold with the test controls free, so that
# the shift paths get their hold buffers too.
repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
report_slack "after setup repair"
free_test_controls
sram_hold_repair
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A pin buffer that repair resized may overlap its neighbours, so it alone is
# legalised again.
dict for {name master} $pin_buffers {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne $master} { $inst setPlacementStatus PLACED }
}
detailed_placement
check_placement -verbose
global_connect
puts "clock tree and repair in [expr {[clock seconds] - $start}] s"

# FIGURES
estimate_parasitics -placement
report_tree
report_tree_groups
report_slack "after repair, functional mode"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

if {[check_input_pins] > 0} { error "an input pin's first cell is not its buffer" }

# The input pins' buffers keep their size too from here: the legaliser had
# moved one 15 um from its pin to make room for a hold buffer at global
# route. The clock pin's buffer is the tree's root, which the balance round
# may resize.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] eq "clk"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
    [$iterm getInst] setDoNotTouch 1
  }
}

write_stage $out/4_1_cts.odb
