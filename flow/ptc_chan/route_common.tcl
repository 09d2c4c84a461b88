# Shared by the stages from the clock tree on: both corners in one session,
# so that setup is repaired at the slow corner and hold at the fast one.

set ::chan_srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

proc load_corners {db_file sdc_file} {
  set_thread_count [expr {[info exists ::env(CHAN_THREADS)] ? $::env(CHAN_THREADS) : 6}]
  define_corners slow fast
  # The SRAM views name the fast corner at -55 C, the cells at -40 C.
  foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::chan_srams {
      read_liberty -corner $corner $::sram_dir/lib/${macro}_$srams.lib
    }
  }
  read_db $db_file
  read_sdc $sdc_file
  set_corner_rc
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# CORNER PARASITICS
# Sign-off extracts with the kit's nominal rules and times the slow corner
# with 1.12 times their capacitance and the fast corner with 0.88 times. The
# platform's layer values are scaled alike, so that estimates and repair see
# the corners that sign-off times.
proc set_corner_rc {} {
  set rc_file [open $::platform_dir/setRC.tcl]
  set lines [split [read $rc_file] "\n"]
  close $rc_file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
      }
    }
    dict for {via ohms} $::kit_via_ohms {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# The kit's resistance of one cut, in ohm, which sign-off's extraction uses.
set ::kit_via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc set_kit_via_resistance {} {
  dict for {via ohms} $::kit_via_ohms { [[ord::get_db_tech] findLayer $via] setResistance $ohms }
}

# SCAN-OUT BUFFERS
# A lockup latch drives each scan_out port; a buffer beside the port keeps
# the latch off the port's load. sg13g2_buf_2 is placed at the port and
# legalised later.
proc buffer_scan_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "scan-out buffers: $count"
}

# SETUP MARGIN
# The first sign-off run of the routed partition (sign-off's 1.12 times
# capacitance) read -0.259 ns where the flow's nominal extraction read
# +0.157 ns, so repair leaves 0.3 ns. Hold repair keeps it too.
set ::setup_margin 0.3

# Cells for the placement gaps: decap first, plain fill where none fits.
set ::gap_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

proc sram_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend insts $inst }
  }
  return $insts
}

# CLOCK TREE FIGURES
# report_clock_skew reads the lockup latches' falling-edge arrivals as skew,
# so the figures come from the arrivals at the edge-triggered clock pins.
proc report_tree {} {
  set late {}
  set early {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # Spare flops have their clock pins tied.
    if {[string match spare_* [get_full_name $pin]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach {name values} [list "slow corner, late" $late "fast corner, early" $early] {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "clock tree, %s: %d clock pins (flops and SRAMs), insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $name [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  foreach inst [sram_insts] {
    set pin [get_pins [$inst getName]/A_CLK]
    puts [format "clock tree: %s at %.3f ns (slow, late), %.3f ns (fast, early)" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
  }
  puts "clock tree: $buffers buffers and dummy loads"
}

proc report_slack {tag} {
  puts "$tag:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# HOLD REPAIR
# 0.05 ns of margin on every endpoint, 0.15 ns more on the SRAMs' inputs: from
# global route to extraction their hold slack fell by 0.14 ns (0.052 ns to
# -0.091 ns at u_fir_hist A_DIN). The extra margin is a hold uncertainty on
# the SRAM clock pins, set for the repair only. A pin's uncertainty replaces
# the clock's 0.05 ns from the SDC, so it is 0.20 ns.
proc sram_hold_repair {} {
  set sram_clock_pins {}
  foreach inst [sram_insts] { lappend sram_clock_pins [get_pins [$inst getName]/A_CLK] }
  set_clock_uncertainty -hold 0.20 $sram_clock_pins
  repair_timing -hold -hold_margin 0.05 -setup_margin $::setup_margin
  unset_clock_uncertainty -hold $sram_clock_pins
}
