# PARTITION VIEWS
# The top sees ptc_chan through a LEF and a Liberty view in $VIEWS_DIR.
# With CHAN_ODB (the partition's floorplan or placed database) the LEF is its
# abstract. Without it, the LEF is the plan's estimate: a 1,170 x 1,078 um
# outline with the pins where the plan puts them. The Liberty view is an
# estimate until the partition is placed: every output comes from a register,
# 1.5 ns after clk (1.0 ns of clock tree inside and the register's 0.5 ns), and
# every input needs 3.0 ns of setup inside (the partition's budget).
set views $::env(VIEWS_DIR)
file mkdir $views

# PARTITION'S OWN VIEWS
# Once the placed partition has written its LEF and Liberty, the top takes a copy,
# so that a partition run in progress can't change them under a top run.
if {[info exists ::env(CHAN_VIEWS)] && $::env(CHAN_VIEWS) ne ""} {
  foreach name {ptc_chan.lef ptc_chan_slow.lib ptc_chan_typ.lib ptc_chan_fast.lib} {
    file copy -force $::env(CHAN_VIEWS)/$name $views/$name
  }
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read [open $views/ptc_chan.lef]] -> width height
  puts "ptc_chan views: copies of $::env(CHAN_VIEWS), outline $width x $height um"
  exit
}

# ESTIMATED OUTLINE
set width 1170.0
set height 1078.0

# ABSTRACT OF A PARTITION DATABASE
# The LEF comes from the database; the Liberty stays the estimate, at its outline.
set abstract [expr {[info exists ::env(CHAN_ODB)] && $::env(CHAN_ODB) ne ""}]
if {$abstract} {
  read_db $::env(CHAN_ODB)
  write_abstract_lef -bloat_occupied_layers $views/ptc_chan.lef
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / 1000.0}]
  set height [expr {[$die dy] / 1000.0}]
  puts "ptc_chan.lef: abstract of $::env(CHAN_ODB), $width x $height um"
}

# PORTS: name, direction, width
set ports {
  {clk input 1} {rst_n input 1} {adc_data input 14} {ctl_run input 1} {ctl_sync input 1}
  {chan_id input 2} {w_dn_valid input 1} {w_dn_data input 51} {e_dn_valid output 1}
  {e_dn_data output 51} {e_up_valid input 1} {e_up_data input 61} {w_up_valid output 1}
  {w_up_data output 61} {scan_en input 1} {test_mode input 1} {scan_in input 12}
  {scan_out output 12}
}

proc bits {name size} {
  if {$size == 1} { return [list $name] }
  set names {}
  for {set i 0} {$i < $size} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

proc pin_rect {edge position} {
  # Metal3 on the west and east edges, Metal2 on the south and north edges.
  switch $edge {
    W { return [list Metal3 0 [expr {$position - 0.1}] 0.6 [expr {$position + 0.1}]] }
    E { return [list Metal3 [expr {$::width - 0.6}] [expr {$position - 0.1}] $::width [expr {$position + 0.1}]] }
    S { return [list Metal2 [expr {$position - 0.1}] 0 [expr {$position + 0.1}] 0.6] }
    N { return [list Metal2 [expr {$position - 0.1}] [expr {$::height - 0.6}] [expr {$position + 0.1}] $::height] }
  }
}

# PIN PLACES
# Links sit in band B between u_lo_cos and u_fir_hist, each west pin at the y of
# its east partner. adc_data and clk are on the south edge east of u_lo_sin;
# controls and scan are on the north edge over the east column.
set places {}
set y 680.0
foreach west [concat [bits w_dn_valid 1] [bits w_dn_data 51]] east [concat [bits e_dn_valid 1] [bits e_dn_data 51]] {
  dict set places $west [pin_rect W $y]
  dict set places $east [pin_rect E $y]
  set y [expr {$y + 1.68}]
}
foreach west [concat [bits w_up_valid 1] [bits w_up_data 61]] east [concat [bits e_up_valid 1] [bits e_up_data 61]] {
  dict set places $west [pin_rect W $y]
  dict set places $east [pin_rect E $y]
  set y [expr {$y + 1.68}]
}
set x 830.0
foreach name [bits adc_data 14] {
  dict set places $name [pin_rect S $x]
  set x [expr {$x + 2.0}]
}
dict set places clk [pin_rect S 900.0]
set x 840.0
foreach name [concat rst_n ctl_run ctl_sync [bits chan_id 2] scan_en test_mode [bits scan_in 12] [bits scan_out 12]] {
  dict set places $name [pin_rect N $x]
  set x [expr {$x + 4.0}]
}

# SUPPLY PINS
# TopMetal1 straps, 10 um wide every 100 um, exposed 40 um at the north end.
set supply_pins {VDD {} VSS {}}
for {set x 40.0} {$x + 60.0 < $width} {set x [expr {$x + 100.0}]} {
  dict lappend supply_pins VDD [list TopMetal1 $x [expr {$height - 40.0}] [expr {$x + 10.0}] $height]
  dict lappend supply_pins VSS [list TopMetal1 [expr {$x + 50.0}] [expr {$height - 40.0}] [expr {$x + 60.0}] $height]
}

# LEF
if {!$abstract} {
  set lef [open $views/ptc_chan.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO ptc_chan\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN ptc_chan 0 0 ;\n  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
  foreach port $ports {
    lassign $port name direction size
    foreach bit [bits $name $size] {
      lassign [dict get $places $bit] layer x0 y0 x1 y1
      puts $lef "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
      puts $lef "    PORT\n      LAYER $layer ;\n        RECT $x0 $y0 $x1 $y1 ;\n    END\n  END $bit"
    }
  }
  foreach {net rects} $supply_pins {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      puts $lef "    PORT\n      LAYER $layer ;\n        RECT $x0 $y0 $x1 $y1 ;\n    END"
    }
    puts $lef "  END $net"
  }
  # The partition routes to TopMetal1. Its lower layers keep 1 um clear at the
  # edges for the pins; TopMetal1 is blocked south of the supply pins.
  puts $lef "  OBS"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;\n      RECT 1 1 [expr {$width - 1}] [expr {$height - 1}] ;"
  }
  puts $lef "    LAYER TopMetal1 ;\n      RECT 0 0 $width [expr {$height - 45.0}] ;"
  puts $lef "  END\nEND ptc_chan\n\nEND LIBRARY"
  close $lef
  puts "ptc_chan.lef: estimate, $width x $height um"
}

# LIBERTY
# Scale of each corner against the slow one, from the kit's cell delays.
foreach {corner scale} {slow 1.0 typ 0.62 fast 0.42} {
  set clk_to_out [format %.3f [expr {1.5 * $scale}]]
  set setup [format %.3f [expr {3.0 * $scale}]]
  set lib [open $views/ptc_chan_$corner.lib w]
  puts $lib "library (ptc_chan_$corner) \{
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1uA\";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  lu_table_template (load) \{
    variable_1 : total_output_net_capacitance;
    index_1 (\"0.001, 0.3\");
  \}"
  foreach size [lsearch -all -inline -not -exact [lsort -integer -unique [lmap port $ports {lindex $port 2}]] 1] {
    puts $lib "  type (bus$size) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $size;\n    bit_from : [expr {$size - 1}];\n    bit_to : 0;\n    downto : true;\n  \}"
  }
  puts $lib "  cell (ptc_chan) \{\n    area : [expr {$width * $height}];\n    is_macro_cell : true;\n    dont_use : true;\n    dont_touch : true;"
  foreach port $ports {
    lassign $port name direction size
    if {$size > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : bus$size;\n      direction : $direction;"
    } else {
      puts $lib "    pin ($name) \{\n      direction : $direction;"
    }
    if {$name eq "clk"} {
      puts $lib "      clock : true;\n      capacitance : 0.010;"
    } elseif {$direction eq "input"} {
      puts $lib "      capacitance : 0.005;"
      foreach {type value} [list setup_rising $setup hold_rising 0.200] {
        puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : $type;"
        puts $lib "        rise_constraint (scalar) \{ values (\"$value\"); \}\n        fall_constraint (scalar) \{ values (\"$value\"); \}\n      \}"
      }
    } else {
      set loaded [format %.3f [expr {$clk_to_out + 1.5 * 0.3 * $scale}]]
      set slew [format %.3f [expr {0.15 * $scale}]]
      set slew_loaded [format %.3f [expr {(0.15 + 3.0 * 0.3) * $scale}]]
      puts $lib "      max_capacitance : 0.3;\n      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
      foreach table {cell_rise cell_fall} {
        puts $lib "        $table (load) \{ index_1 (\"0.001, 0.3\"); values (\"$clk_to_out, $loaded\"); \}"
      }
      foreach table {rise_transition fall_transition} {
        puts $lib "        $table (load) \{ index_1 (\"0.001, 0.3\"); values (\"$slew, $slew_loaded\"); \}"
      }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
  puts "ptc_chan_$corner.lib: estimate, clock to output $clk_to_out ns, setup $setup ns"
}
