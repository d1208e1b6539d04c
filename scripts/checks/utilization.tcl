# Utilization of a level's final database, and the density of the grant
# logic in the slice (UTIL_DB, UTIL_LEVEL, UTIL_REPORT; UTIL_CASE damages
# the design first). Fill is left out; taps, buffers and macros count.

read_db $::env(UTIL_DB)
set level $::env(UTIL_LEVEL)
set block [ord::get_db_block]
if {[info exists ::env(UTIL_CASE)] && $::env(UTIL_CASE) ne ""} {
  source $::env(UTIL_CASE)
}

# The late change adds about 60 gates to the grant loop in place, so the
# grant logic's region must stay below this density.
set grant_limit 70.0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    incr cells
  }
}
if {$cells == 0} {
  puts "utilization $level: FAIL, no placed cells in $::env(UTIL_DB)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set report [open $::env(UTIL_REPORT) w]
set line [format "utilization %s: core %.1f um2, cells %d (%.1f um2), macros %.1f um2, fill %d, utilization %.1f%%" \
  $level $core_area $cells $cell_area $macro_area $fill $utilization]
puts $report $line
puts $line
set passed 1

# Grant logic: the box that holds the middle 90% of its cells in x and y,
# and every cell's area inside that box
if {$level eq "hre_slice"} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match u_grant/* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 100} {
    puts "utilization $level: FAIL, [llength $xs] cells under u_grant"
    exit 1
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  set x1 [lindex $xs $low]
  set x2 [lindex $xs $high]
  set y1 [lindex $ys $low]
  set y2 [lindex $ys $high]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + [um $dx] * [um $dy]}]
    }
  }
  set region [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  set density [expr {100.0 * $used / $region}]
  set ok [expr {$density < $grant_limit}]
  set line [format "utilization %s: grant region (%.1f %.1f) to (%.1f %.1f), %d cells, density %.1f%% (limit %.0f%%) %s" \
    $level [um $x1] [um $y1] [um $x2] [um $y2] [llength $xs] $density $grant_limit [expr {$ok ? "pass" : "FAIL"}]]
  puts $report $line
  puts $line
  set passed [expr {$passed && $ok}]
}
close $report
puts "utilization $level: [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {!$passed}]
