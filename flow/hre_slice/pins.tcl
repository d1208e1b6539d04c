# hre_slice pins, placed at the floorplan and again after a first global placement

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# North: the tag interface to the cache slice above
set_io_pin_constraint -region top:* -pin_names [port_names tag_*]

# South, west to east: mesh intakes from the P and PR registers, the lanes, delivery
# and retire links to the redirect, then configuration, reset and scan from
# the top's logic
set split_mesh [expr {0.30 * $die_width}]
set split_xbr [expr {0.80 * $die_width}]
set_io_pin_constraint -region bottom:0-$split_mesh -pin_names [port_names mesh_*]
set_io_pin_constraint -region bottom:$split_mesh-$split_xbr -pin_names [port_names xbr_*]
set control {}
foreach pattern {cfg_* scan_* test_mode core_rst_n} {
  lappend control {*}[port_names $pattern]
}
set_io_pin_constraint -region bottom:$split_xbr-$die_width -pin_names $control

# The clock pin sits on the M5 track nearest the middle of the south edge,
# where the top's tree branch arrives. Pins have the layer's minimum width,
# since the deck allows M5 only at its listed widths.
place_pin -pin_name core_clk -layer M5 -pin_size {0.024 0.084} \
  -location [list [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}] 0.042]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
