# Post-route repair: a level's own edits (flow/<level>/repair.tcl) on its
# routed database. Cells that were already placed stay where they are, the nets the
# edits touched lose their wires, and only those are routed again.

source $::env(FLOW_DIR)/scripts/open_corners.tcl
set reports $work/reports
set top_layer $::env(MAX_ROUTING_LAYER)

open_corners routed.odb
set block [ord::get_db_block]
read_clocked_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}
estimate_parasitics -placement

# Instances and wired nets before the edits
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}

global_route -start_incremental
source $flow_dir/$level/repair.tcl

# Only new cells may move in legalization
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend new_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_insts [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts "Repair: [llength $new_insts] cells added"

# Every net on a new cell is routed again, whole
set rerouted 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
# A level may name pins whose nets are routed again too: the detailed router
# can lose a pin's access point on a net that the edits did not touch
# (DRT-1231), and routing that net anew finds one
if {[info exists ::repair_reroute_pins]} {
  foreach pin_name $::repair_reroute_pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "repair: no pin $pin_name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "Repair: wires of $rerouted nets removed"
global_route -end_incremental

detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the repair's detailed routing"
}
write_db $work/repaired.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/repaired.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/repaired.spef
}
stage_report repaired
