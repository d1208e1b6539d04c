# hre_redirect pins, placed at the floorplan and again after a first global placement

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$die_width / 2}]

# Lanes of slice 0 enter the west edge and of slice 3 the east edge. Each
# carries about 370 pins on a 30 um edge, so they take M4 and M6 both.
set_io_pin_constraint -region left:* -pin_names [port_names slc0_*]
set_io_pin_constraint -region right:* -pin_names [port_names slc3_*]

# Lanes of slices 1 and 2 enter the north edge, each pin right under its
# slice pin, so that the lanes cross the channel straight on M5. The slice's
# pins come from its placed database and the offsets from the top's outline.
set die_height [ord::dbu_to_microns [$die yMax]]
set slice_pins [open $::env(FLOW_BUILD)/hre_slice/pins.txt]
set slice_xbr {}
while {[gets $slice_pins line] >= 0} {
  lassign $line kind name x y
  if {$kind eq "die"} {
    lassign [list $name $x] slice_width slice_height
  } elseif {[string match xbr_* $name]} {
    dict set slice_xbr $name $x
  }
}
close $slice_pins
source $flow_dir/hre_top/outline.tcl
set outline [top_outline $slice_width $slice_height $die_width $die_height]
foreach index {1 2} {
  set offset [expr {[lindex [dict get $outline slice_x] $index] - [dict get $outline redirect_x]}]
  dict for {name x} $slice_xbr {
    set pin_x [expr {0.012 + round(($offset + $x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [regsub {^xbr_} $name slc${index}_] -layer M5 -pin_size {0.024 0.084} \
      -location [list $pin_x [expr {$die_height - 0.042}]]
  }
}

# The clock pin between the two groups, where the top's branch arrives
place_pin -pin_name core_clk -layer M5 -pin_size {0.024 0.084} \
  -location [list [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}] [expr {$die_height - 0.042}]]

# South, west to east: the four egress lanes in lane order, each as near
# as the edge allows to the east part of slice k's span, where the top
# places the mesh_out<k> ports and their egress FIFO (mesh_spans in the
# top's outline). Each lane takes a sixth of the edge; a lane whose part
# lies beyond the redirect's end is packed against it, and lanes that
# would overlap are pushed apart in lane order. Configuration, reset and
# scan take the widest gap left between the lanes.
set spans [mesh_spans $outline $slice_width]
set redirect_x [dict get $outline redirect_x]
set lane_width [expr {$die_width / 6.0}]
set starts {}
foreach index {0 1 2 3} {
  lassign [dict get $spans $index] - - egress_left egress_right
  set centre [expr {($egress_left + $egress_right) / 2.0 - $redirect_x}]
  lappend starts [expr {min($die_width - $lane_width, max(0.0, $centre - $lane_width / 2.0))}]
}
# Forward in lane order, then back from the east end
for {set index 1} {$index < 4} {incr index} {
  lset starts $index [expr {max([lindex $starts $index], [lindex $starts $index-1] + $lane_width)}]
}
lset starts 3 [expr {min([lindex $starts 3], $die_width - $lane_width)}]
for {set index 2} {$index >= 0} {incr index -1} {
  lset starts $index [expr {min([lindex $starts $index], [lindex $starts $index+1] - $lane_width)}]
}
set gaps [list [list 0.0 [lindex $starts 0]]]
foreach index {0 1 2 3} {
  set start [lindex $starts $index]
  set end [expr {$start + $lane_width}]
  puts [format "hre_redirect egress lane %d: south edge %.2f to %.2f um" $index $start $end]
  set_io_pin_constraint -region bottom:$start-$end -pin_names [port_names egr${index}_*]
  set next [expr {$index < 3 ? [lindex $starts $index+1] : $die_width}]
  lappend gaps [list $end $next]
}
set control_gap [lindex [lsort -real -decreasing -index 1 [lmap gap $gaps {list $gap [expr {[lindex $gap 1] - [lindex $gap 0]}]}]] 0 0]
lassign $control_gap control_start control_end
puts [format "hre_redirect control pins: south edge %.2f to %.2f um" $control_start $control_end]
set control {}
foreach pattern {cfg_* scan_* test_mode core_rst_n} {
  lappend control {*}[port_names $pattern]
}
set_io_pin_constraint -region bottom:$control_start-$control_end -pin_names $control

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1 -min_distance 0.096
