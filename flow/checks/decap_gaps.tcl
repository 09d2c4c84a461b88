source [file dirname [info script]]/common.tcl
load_check_db decap_gaps

# RULE
# The statement of work asks for decap in every placement gap left after fill.
# A gap is a run of sites in a row that no cell other than fill or decap
# covers, between two cells, a cell and a row end, or two row ends. Sites
# under a hard placement blockage (a macro's halo) take no cell of any kind,
# so they bound a gap as a cell does. Every gap at least as wide as the
# narrowest decap cell must hold a decap cell; a narrower one can hold fill
# only. Sites that neither fill nor decap covers are counted. A database with
# no fill at all can't be judged.
set decap_width Inf
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *decap* [$master getName]]} { set decap_width [expr {min($decap_width, [$master getWidth])}] }
  }
}
if {$decap_width == Inf} { abort "the database has no decap master" }

# ROWS
# Row segments by their y; each gets the site spans of its cells, decap and fill.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) $row
  set spans($row,cell) {}
  set spans($row,decap) {}
  set spans($row,fill) {}
}
proc add_span {row kind x0 x1} {
  upvar #0 spans spans
  set origin [lindex [$row getOrigin] 0]
  set pitch [$row getSpacing]
  set first [expr {max(0, ($x0 - $origin) / $pitch)}]
  set last [expr {min([$row getSiteCount], ($x1 - $origin + $pitch - 1) / $pitch)}]
  if {$last > $first} { lappend spans($row,$kind) [list $first $last] }
}
set counts [dict create cell 0 decap 0 fill 0]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind ni {decap fill}} { set kind cell }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
  dict incr counts $kind
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set candidates [$block getRows]
  } elseif {[info exists rows_at([$box yMin])]} {
    set candidates $rows_at([$box yMin])
  } else {
    continue
  }
  foreach row $candidates {
    set row_box [$row getBBox]
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    add_span $row $kind [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    add_span $row cell [$box xMin] [$box xMax]
  }
}
if {[dict get $counts fill] == 0 && [dict get $counts decap] == 0} { abort "no fill or decap cells: the database is not filled" }

# GAPS
proc covered {spans first last} {
  set sites 0
  set count 0
  foreach span $spans {
    lassign $span a b
    if {$b <= $first || $a >= $last} continue
    incr count
    incr sites [expr {min($b, $last) - max($a, $first)}]
  }
  return [list $count $sites]
}
proc row_gaps {row} {
  upvar #0 spans spans
  set gaps {}
  set position 0
  foreach span [lsort -integer -index 0 $spans($row,cell)] {
    lassign $span a b
    if {$a > $position} { lappend gaps [list $position $a] }
    set position [expr {max($position, $b)}]
  }
  if {[$row getSiteCount] > $position} { lappend gaps [list $position [$row getSiteCount]] }
  return $gaps
}
set gap_count 0
set wide_gaps 0
set empty_sites 0
set bare {}
foreach row [$block getRows] {
  set pitch [$row getSpacing]
  set decaps [lsort -integer -index 0 $spans($row,decap)]
  set fills [lsort -integer -index 0 $spans($row,fill)]
  foreach gap [row_gaps $row] {
    lassign $gap first last
    incr gap_count
    lassign [covered $decaps $first $last] decap_count decap_sites
    lassign [covered $fills $first $last] fill_count fill_sites
    incr empty_sites [expr {max(0, $last - $first - $decap_sites - $fill_sites)}]
    if {($last - $first) * $pitch < $decap_width} continue
    incr wide_gaps
    if {$decap_count == 0} {
      set x [um [expr {[lindex [$row getOrigin] 0] + $first * $pitch}]]
      set y [um [lindex [$row getOrigin] 1]]
      lappend bare [format "%s at (%.2f, %.2f) um, %.2f um, %d fill cells" [$row getName] $x $y \
        [um [expr {($last - $first) * $pitch}]] $fill_count]
    }
  }
}

# FIGURES
puts [format "decap cells %d, fill cells %d, other placed cells and macros %d" \
  [dict get $counts decap] [dict get $counts fill] [dict get $counts cell]]
puts [format "placement gaps %d, %d at least %.2f um wide (the narrowest decap)" $gap_count $wide_gaps [um $decap_width]]
puts "sites covered by neither fill nor decap $empty_sites"
puts "gaps at least as wide as a decap with fill only [llength $bare]"
foreach gap [lrange $bare 0 49] { puts "  fill only: $gap" }
if {[llength $bare] > 50} { puts "  and [expr {[llength $bare] - 50}] more" }
if {[llength $bare]} { fail "[llength $bare] of $wide_gaps gaps as wide as a decap hold fill only" }
finish
