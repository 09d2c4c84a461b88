source [file dirname [info script]]/common.tcl
load_check_db utilisation

# AREAS
# Standard cells, taps included, and SRAMs count. Fill, decap and spare cells
# do not. At the top the partitions are neither cells nor core.
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  switch [cell_kind $inst] {
    cell - tap {
      set cell_area [expr {$cell_area + [inst_area $inst]}]
      incr cells
      if {[cell_kind $inst] eq "tap"} { incr taps }
    }
    macro { set macro_area [expr {$macro_area + [inst_area $inst]}] }
  }
}
if {$cells == 0} { abort "no standard cells in the database" }

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set partition_area 0.0
foreach box [partition_boxes] {
  lassign $box x0 y0 x1 y1
  set width [expr {min($x1, $core_x1) - max($x0, $core_x0)}]
  set height [expr {min($y1, $core_y1) - max($y0, $core_y0)}]
  if {$width > 0 && $height > 0} { set partition_area [expr {$partition_area + $width * $height}] }
}
set core_area [expr {$core_area - $partition_area}]
if {$level eq "ptc_top" && $partition_area == 0} { abort "no ptc_chan instances at the top" }

# DIE AREA GOAL
set limits [expr {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne "" ? $::env(CHECK_LIMITS) : "signoff/$level.limits.toml"}]
if {![file exists $limits]} { abort "no limits file $limits" }
set file [open $limits]
set text [read $file]
close $file
set goal ""
set goal_min ""
set table ""
foreach line [split $text "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {[string match {\[*} $line]} {
    set table $line
    set figure ""
    set minimum ""
    set maximum ""
    continue
  }
  if {$table ne {[[goal]]}} continue
  regexp {^figure\s*=\s*"([^"]*)"$} $line -> figure
  regexp {^min\s*=\s*([0-9_.]+)$} $line -> minimum
  regexp {^max\s*=\s*([0-9_.]+)$} $line -> maximum
  if {$figure eq "die_area_um2" && $maximum ne ""} { set goal [string map {_ {}} $maximum] }
  if {$figure eq "die_area_um2" && $minimum ne ""} { set goal_min [string map {_ {}} $minimum] }
}
if {$goal eq "" || $goal_min eq ""} { abort "no die_area_um2 goal with min and max in $limits" }

# FIGURES
set target [dict get {ptc_chan 52.0 ptc_top 54.0} $level]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
puts [format "standard cells %d (%d taps), area %.0f um2" $cells $taps $cell_area]
puts [format "SRAM area %.0f um2" $macro_area]
puts [format "partition outlines in the core %.0f um2" $partition_area]
puts [format "core area %.0f um2" $core_area]
puts [format "utilisation %.2f %% (target %.0f %%)" $utilisation $target]
puts [format "die %.2f x %.2f um, area %.0f um2 (goal %.0f to %.0f um2, %s)" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area $goal_min $goal $limits]
if {$utilisation > $target} {
  puts [format "The design is denser than the target of %.0f %%." $target]
} else {
  puts [format "The design is at or below the target of %.0f %%." $target]
}
if {$die_area > $goal} {
  fail [format "die area %.0f um2 is over the goal of %.0f um2" $die_area $goal]
} elseif {$die_area < $goal_min} {
  fail [format "die area %.0f um2 is under the goal of %.0f um2" $die_area $goal_min]
} else {
  puts "The die area is within the goal."
}
finish
