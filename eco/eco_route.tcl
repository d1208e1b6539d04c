# Detailed routing of the ECO. The nets that the patch touched lost their
# wires in the ECO stage, and the router keeps every other wire.

source $::env(FLOW_DIR)/scripts/open_corners.tcl
set reports $work/reports

open_corners eco_global.odb
read_clocked_constraints
set block [ord::get_db_block]

# The base flow's routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}

# Where the router rips up a kept net near the change, a pin of it can
# have no access point inside the router's window (DRT-1231), and routing
# stops. The net of each such pin from an earlier attempt loses its wires
# too, so that it is routed from its guides like the touched nets.
set pins $reports/eco_access_pins.txt
if {[file exists $pins]} {
  set file [open $pins]
  foreach pin [lsort -unique [split [string trim [read $file]] \n]] {
    regexp {^(.*)/([^/]+)$} $pin -> name term
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco: $pin is not in this database"
      continue
    }
    set net [[$inst findITerm $term] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin had no access point, so [$net getName] is routed again"
  }
  close $file
}

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO's detailed routing"
}
write_db $work/routed.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco.spef
}
stage_report eco
