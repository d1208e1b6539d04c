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

# South: the mesh egress in the middle, configuration, reset and scan to
# either side, toward the top's logic
set egress_start [expr {0.25 * $die_width}]
set egress_end [expr {0.75 * $die_width}]
set_io_pin_constraint -region bottom:$egress_start-$egress_end -pin_names [port_names egr*]
set control {}
foreach pattern {cfg_* scan_* test_mode core_rst_n} {
  lappend control {*}[port_names $pattern]
}
set_io_pin_constraint -region bottom:0-$egress_start -pin_names $control

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 1 -min_distance 0.096
