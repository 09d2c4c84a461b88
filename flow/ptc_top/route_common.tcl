# Shared by the top's stages from the clock tree on: both corners in one
# session, so that setup is repaired at the slow corner and hold at the fast one.

set ::log_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set ::chan_insts {u_chan0 u_chan1 u_chan2 u_chan3}

proc load_corners {db_file sdc_file} {
  set_thread_count $::env(TOP_THREADS)
  define_corners slow fast
  # The SRAM views name the fast corner at -55 C, the cells at -40 C.
  foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $::sram_dir/lib/${::log_macro}_$srams.lib
    read_liberty -corner $corner $::env(VIEWS_DIR)/ptc_chan_$corner.lib
  }
  read_db $db_file
  read_sdc $sdc_file
  source $::platform_dir/setRC.tcl
  set_corner_rc
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# CORNER PARASITICS
# Sign-off extracts with the kit's nominal rules and times the slow corner
# with 1.12 times their capacitance and the fast corner with 0.88 times, and
# its cuts have the kit's resistance. The estimates here scale alike, as the
# partition's flow does: the top's last run met setup by the flow's figures
# and missed it by 0.005 ns at sign-off (run top-signoff).
set ::kit_via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Clock wires before routing: 0.84 ohm and 0.12 fF a micron (kohm and pF
# below), fitted to the extraction of run top-route-17 at the slow corner. The
# kit's 2.49 ohm and 0.145 fF put clk's registers 0.54 ns late there, since
# the trunk runs alone on Metal3 at 0.84 ohm and 0.09 fF a micron; these put
# every clock group within 0.05 ns of the extraction.
array set ::clock_wire_rc {resistance 0.84e-3 capacitance 0.12e-3}
proc set_corner_rc {} {
  set rc_file [open $::platform_dir/setRC.tcl]
  set lines [split [read $rc_file] "\n"]
  close $rc_file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
        set_wire_rc -corner $corner -signal -resistance $r -capacitance [expr {$c * $scale}]
      }
    }
    set_wire_rc -corner $corner -clock -resistance $::clock_wire_rc(resistance) \
      -capacitance [expr {$::clock_wire_rc(capacitance) * $scale}]
    dict for {via ohms} $::kit_via_ohms {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# The partition's clock latency to its registers, from its timing view: the
# midpoint of the view's shortest and longest clock-tree path, or the longest
# alone where the view gives no shortest.
proc chan_latency {corner} {
  set text [read [open $::env(VIEWS_DIR)/ptc_chan_$corner.lib]]
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "ptc_chan_$corner.lib has no ${kind}_clock_tree_path on clk"
    }
    dict set found $kind $value
  }
  set shortest [dict get $found min]
  set longest [dict get $found max]
  if {$shortest <= 0.0} { return $longest }
  return [expr {($shortest + $longest) / 2.0}]
}

proc chan_clock_pins {} {
  return [lmap name $::chan_insts { get_pins $name/clk }]
}

# The top's own edge-triggered clock pins of one clock: no SRAM, no partition.
proc own_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list ptc_chan $::log_macro]} continue
    lappend pins $pin
  }
  return $pins
}

proc mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

# CLOCK TREE FIGURES
# Late arrivals come from the slow corner and early ones from the fast corner.
# report_clock_skew reads the lockup latches' falling edges as skew, so skew
# comes from the arrivals at the edge-triggered clock pins.
proc report_tree {} {
  foreach clock {clk aclk} {
    set late [lmap pin [own_clock_pins $clock] { get_property $pin arrival_max_rise }]
    set early [lmap pin [own_clock_pins $clock] { get_property $pin arrival_min_rise }]
    foreach {name values} [list "slow corner, late" $late "fast corner, early" $early] {
      set values [lsort -real $values]
      puts [format "clock tree %s, %s: %d register clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $name [llength $values] [lindex $values 0] [lindex $values end] [mean $values] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  set clk_late [mean [lmap pin [own_clock_pins clk] { get_property $pin arrival_max_rise }]]
  set clk_early [mean [lmap pin [own_clock_pins clk] { get_property $pin arrival_min_rise }]]
  set slow_latency [chan_latency slow]
  set fast_latency [chan_latency fast]
  foreach pin [chan_clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "clock tree: %s at %.3f ns (slow, late), %.3f ns (fast, early); with the view's %.3f / %.3f ns, %+.3f / %+.3f ns against the top's mean" \
      [get_full_name $pin] $late $early $slow_latency $fast_latency \
      [expr {$late + $slow_latency - $clk_late}] [expr {$early + $fast_latency - $clk_early}]]
  }
  set aclk_late [mean [lmap pin [own_clock_pins aclk] { get_property $pin arrival_max_rise }]]
  set group_means [list $clk_late $aclk_late {*}[lmap pin [chan_clock_pins] {
    expr {[get_property $pin arrival_max_rise] + $slow_latency}
  }]]
  puts [format "clock groups, slow corner: clk %.3f ns, aclk %.3f ns, partitions %s ns; spread %.3f ns" \
    $clk_late $aclk_late [join [lmap value [lrange $group_means 2 end] {format %.3f $value}] ", "] \
    [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]]
  foreach cell [get_cells -filter "ref_name == $::log_macro" *] {
    set pin [get_pins [get_full_name $cell]/A_CLK]
    puts [format "clock tree: %s at %.3f ns (slow, late), %.3f ns (fast, early)" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkload|clk_trunk|clk_delay|aclk_delay)} [$inst getName]]} { incr buffers }
  }
  puts "clock tree: $buffers buffers, delay cells and dummy loads"
}

proc report_slack {tag} {
  puts "$tag:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# The worst 10 setup and hold paths, one an endpoint, in full and as a list.
proc write_paths {reports stage} {
  file mkdir $reports
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
    > $reports/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 10 -format end >> $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format end >> $reports/${stage}_hold.rpt
}

# GLOBAL-ROUTE CAPACITY
# The shared adjustments, with none on Metal4 and 0.3 on TopMetal1.
# TopMetal1's spacing of 1.64 um on a 2.28 um pitch leaves 2 usable tracks in
# a gcell of 7.2 um: 0.3 gives 2, no adjustment 3, which left 1,600 violations
# on TopMetal1, and 0.35 only 1.
#
# Over the logs only Metal5 runs. The SRAM's Metal4 obstruction leaves gaps
# of 3.3 um between its stripes and supply pins, which global route counted
# as tracks; detailed route then shorted 1,984 Metal4 wires to VDD and VSS
# there. TopMetal1, at 2 tracks a gcell, still left 788 violations over the
# logs after 10 iterations, among the grid's straps and vias. Metal2, Metal4
# and TopMetal1 get no capacity over each log but for 5 um along its pin
# edge; the grid keeps its straps there, which a routing obstruction would
# forbid.
#
# The strips and channels hold only spare groups, repeaters and lockups, and
# there Metal3 keeps 80% and Metal5 all of its tracks. In an 18.90 um strip
# the grid's via stacks at each strap take six of 17 tracks from a gcell row,
# and with the shared figures the north strip kept about 40 tracks where 29
# nets run: a chain return detoured by 7 mm through a channel and the south
# strip (run top-fp3). The top region keeps the shared 50% and 85%, up to the
# last whole gcell row below the north edge: a region that ends off the gcell
# grid, or in the merged row at the die's edge, gave Metal3 and Metal5
# capacities 30 times their tracks.
proc set_top_route_adjustments {} {
  set_route_adjustments
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.3
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region_x1 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ptc_chan"} {
      set region_x1 [expr {min($region_x1, double([[$inst getBBox] xMin]) / $dbu)}]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "Metal3"} { set gcell [expr {15.0 * [lindex [$grid getGridPatternX 0] 2] / $dbu}] }
  }
  set region [list 0.0 0.0 [expr {floor($region_x1 / $gcell) * $gcell}] \
    [expr {(floor(double([$die yMax]) / $dbu / $gcell) - 1) * $gcell}]]
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.375
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.15
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::log_macro} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    switch [pin_edge $inst] {
      west { lset region 0 [expr {[lindex $region 0] + 5.0}] }
      south { lset region 1 [expr {[lindex $region 1] + 5.0}] }
      east { lset region 2 [expr {[lindex $region 2] - 5.0}] }
      north { lset region 3 [expr {[lindex $region 3] - 5.0}] }
    }
    foreach layer {Metal2 Metal4 TopMetal1} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

# The edge of a macro that holds its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($dx) > abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# HOLD REPAIR
# With the test controls free, so that the shift paths get their hold buffers
# too. 0.08 ns of margin on every endpoint and more where the estimates of
# global route part from the extraction, as hold uncertainties for the repair
# only (a pin's uncertainty replaces the clock's 0.05 ns):
# - SRAM clock pins, 0.20 ns: sign-off found -0.060 ns at u_log0 A_DIN with
#   0.05 ns of margin (run top-signoff), as the partition's flow found too.
# - Partition clock pins, 0.20 ns: the partitions' registers came 0.27 ns
#   after the top's mean at global route and 0.47 ns after it once extracted
#   (run top-route-16), which takes hold margin from every path into them.
# - From clk to aclk, 0.30 ns: aclk's registers came 0.52 ns after clk's mean
#   at global route and 0.75 ns after it once extracted; u_axi.state_q[5]
#   missed hold by 0.154 ns (run top-route-16). clk's tree has the long
#   wires, so the estimates move it more than aclk's delay chain.
proc hold_repair {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set sram_clock_pins [lmap cell [get_cells -filter "ref_name == $::log_macro" *] { get_pins [get_full_name $cell]/A_CLK }]
  set margin_pins [concat $sram_clock_pins [chan_clock_pins]]
  set_clock_uncertainty -hold 0.20 $margin_pins
  set_clock_uncertainty -hold 0.30 -from [get_clocks clk] -to [get_clocks aclk]
  # Hold repair keeps setup margin: a delay cell on u_axi.req_addr[3], which
  # drives a log address and a read-data select, cost that path 1.41 ns.
  repair_timing -hold -hold_margin 0.08 -setup_margin 0.2
  unset_clock_uncertainty -hold $margin_pins
  unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Cells for the placement gaps: decap first, plain fill where none fits.
set ::gap_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
