source [file dirname [info script]]/common.tcl
load_check_db utilisation

# AREAS
# Standard cells and SRAMs count, fill, decap, taps and spares do not. At the
# top the partitions are neither cells nor core.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  switch [cell_kind $inst] {
    cell {
      set cell_area [expr {$cell_area + [inst_area $inst]}]
      incr cells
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

# FIGURES
set target [dict get {ptc_chan 52.0 ptc_top 54.0} $level]
set tolerance [env_number UTIL_TOL_PCT 3.0]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "standard cells %d, area %.0f um2" $cells $cell_area]
puts [format "macro area %.0f um2" $macro_area]
puts [format "partition outlines in the core %.0f um2" $partition_area]
puts [format "core area %.0f um2" $core_area]
puts [format "utilisation %.2f %% (target %.0f %% +/- %.1f points)" $utilisation $target $tolerance]
if {abs($utilisation - $target) > $tolerance} {
  fail [format "utilisation %.2f %% is outside %.0f %% +/- %.1f points" $utilisation $target $tolerance]
}
finish
