# Tie cells of at most 16 loads. Lane 0's delivery FIFO has no redirected
# writes, and its unused inputs, tied low in the slice, came out of
# synthesis as one TIELO for 256 loads (714 ps of slew at SS in the first
# sign-off). One tie cell a load (repair_tie_fanout, 293 new cells) left a
# pin without access for the detailed router (DRT-1231), so the loads are
# split in columns of 16 with a tie cell at the middle of each.
set group_size 16
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $group_size} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set members [lrange $loads $first [expr {$first + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $members {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name [$inst getName]_split$group
    set tie [odb::dbInst_create $block $master $name]
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [[$output getMTerm] getName]] connect $split_net
    foreach load $members {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $split_net
    }
    incr group
  }
  puts "Repair: [$inst getName] split into $group tie cells for [llength $loads] loads"
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}

# New tie cells keep two sites clear on each side, so that they do not
# cover a neighbour's pin access (DRT-1231 on a flop beside one)
set_placement_padding -masters {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} -left 2 -right 2

# The scan enable of this replay staging flop lost its access point in the
# incremental detailed route (DRT-1231), so its net is routed again
set ::repair_reroute_pins [list {u_replay/stage1_header\[49\]$_DFF_P_/SE}]
