# Compact leaves: each net that clocks registers is split into groups of at
# most ::leaf_max_sinks sinks within ::leaf_span um (x plus y), split at the
# median along the longer side, and each group gets a BUFx4f at its centre,
# driven from the net. A net stays as built when it forms one group whose
# farthest sink lies within ::leaf_reach um of its driver. A level sets the
# three limits before it calls compact_leaves from its level_tree_built.
set ::leaf_max_sinks 16
set ::leaf_span 25.0
set ::leaf_reach 25.0

proc sink_groups {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::leaf_max_sinks && $width + $height <= $::leaf_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
}

proc compact_leaves {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sinks {}
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$pin isInputSignal] && [string match SDFH* [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
        set box [$pin getBBox]
        lappend sinks [list [[$pin getInst] getName]/CLK \
          [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    if {[llength $sinks]} {
      lappend nets $net $sinks
    }
  }
  set groups_made 0
  set nets_split 0
  set reach_before 0.0
  foreach {net sinks} $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    set far 0.0
    foreach sink $sinks {
      set far [expr {max($far, abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y))}]
    }
    set reach_before [expr {max($reach_before, $far)}]
    set groups [sink_groups $sinks]
    if {[llength $groups] == 1 && $far <= $::leaf_reach} {
      continue
    }
    incr nets_split
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      insert_buffer -load_pins [lmap sink $group {lindex $sink 0}] -buffer_cell BUFx4f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name clkleaf -net_name clknet_leaf
      incr groups_made
    }
  }
  detailed_placement
  puts "Compact leaves: farthest register [format %.1f $reach_before] um from its leaf driver before;\
 $nets_split nets split into $groups_made leaf buffers"
}
