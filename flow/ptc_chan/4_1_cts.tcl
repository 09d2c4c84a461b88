source flow/common/stage.tcl
source flow/ptc_chan/route_common.tcl
set out $::env(CHAN_ROUTE_BUILD)
load_corners $::env(CHAN_BUILD)/3_3_detail_place.odb flow/ptc_chan/func.sdc
set_layers
set block [ord::get_db_block]
set start [clock seconds]
buffer_scan_outputs

# SRAM CLOCK PINS
# Off the clock net during the build, so that the tree builder puts the SRAMs
# on no macro tree of their own; they join a leaf of the register tree after it.
set sram_clocks {}
foreach inst [sram_insts] {
  set iterm [$inst findITerm A_CLK]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# TREE
# The cells' fanout limit of 8 holds on the tree too: leaf clusters of 8 at
# most, and buffers along the root every 100 um. The tool sizes the clusters'
# diameter: a fixed 60 um gave CTS-0205. It balances the latency behind the
# clock gates by default (CTS-0033); -balance_levels is obsolete (CTS-0132).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none

# The driving buffer of a net, followed up through buffers to the clock port
# or to the first cell that is not a buffer.
proc tree_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} { return [[$driver getInst] getName] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Each SRAM clock pin joins the nearest leaf net of the same root that has
# fewer than 8 loads.
foreach {iterm net} $sram_clocks {
  set root [tree_root $net]
  lassign [$iterm getAvgXY] - px py
  set best ""
  set best_distance 1e12
  foreach leaf [$block getNets] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} continue
    if {[llength [$leaf getITerms]] - 1 >= 8} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance && [tree_root $leaf] eq $root} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of $root with room for [[$iterm getInst] getName]" }
  $iterm connect $best
  puts [format "%s/A_CLK on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
detailed_placement
puts "clock tree built in [expr {[clock seconds] - $start}] s"

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc flow/ptc_chan/func.sdc
estimate_parasitics -placement
report_tree
report_slack "after the tree, before repair"

# TIMING REPAIR
# Setup on the functional paths; hold with the test controls free, so that
# the shift paths get their hold buffers too.
repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
report_slack "after setup repair"
free_test_controls
sram_hold_repair
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect
puts "clock tree and repair in [expr {[clock seconds] - $start}] s"

# FIGURES
estimate_parasitics -placement
report_tree
report_slack "after repair, functional mode"
free_test_controls
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

write_stage $out/4_1_cts.odb
