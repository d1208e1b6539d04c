# hre_top pins, placed at the floorplan and again after a first global placement

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Tag ports on the north edge above their slice. Mesh ports on the south
# edge under slice k, in the two parts of its span that the top's outline
# gives (mesh_spans): mesh_in and mesh_redirect in the west part, under
# the slice's mesh pins, with their P and PR registers; mesh_out in the
# east part, with its egress FIFO (place.tcl)
source $flow_dir/hre_top/outline.tcl
foreach inst [find_insts hre_slice] {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set split [expr {$left + $::ingress_share * ($right - $left)}]
  set_io_pin_constraint -region top:$left-$right -pin_names [port_names tag${index}_*]
  set_io_pin_constraint -region bottom:$left-$split \
    -pin_names [concat [port_names mesh_in${index}_*] [port_names mesh_redirect${index}_*]]
  set_io_pin_constraint -region bottom:$split-$right -pin_names [port_names mesh_out${index}_*]
}

# Ring in on the west edge with its clock and reset, ring out on the east
# edge, both at mid height where the ring nodes sit
set low [expr {0.25 * $die_height}]
set high [expr {0.75 * $die_height}]
set_io_pin_constraint -region left:$low-$high \
  -pin_names [concat [port_names ring_in_*] [port_names ring_clk] [port_names ring_rst_n]]
set_io_pin_constraint -region right:$low-$high -pin_names [port_names ring_out_*]

# Scan ports of each slice's four chains on the south edge under it, so
# that no chain crosses the die to its port
foreach inst [find_insts hre_slice] {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set ports {}
  for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region bottom:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]] -pin_names $ports
}

# Reset, test and the other scan ports in the southwest corner, next to
# core_clk, which arrives from the chip's spine there
set other_scan {}
for {set chain 16} {$chain < 23} {incr chain} {
  lappend other_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region left:0-$low \
  -pin_names [concat [port_names core_rst_n] $other_scan [port_names test_mode] [port_names scan_en]]
place_pin -pin_name core_clk -layer M5 -pin_size {0.024 0.084} -location {2.412 0.042}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
