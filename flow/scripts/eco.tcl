# ECO stage on the routed database: the misses that only extracted wires
# show, mended in place, then the touched nets routed again
#
#  * Input ports that reach a flop with no buffer between (a scan-in port
#    whose chain got no hold buffer) get a buffer at the port.
#  * Slews over the limit are repaired against extracted parasitics.

source $::env(FLOW_DIR)/scripts/open_corners.tcl
open_corners routed.odb
read_clocked_constraints
set block [ord::get_db_block]
set reports $work/reports
set top_layer $::env(MAX_ROUTING_LAYER)

# Routing layers and capacity as at routing, with the level's own settings
set ::grt_top_layer $top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}
if {$::grt_top_layer ne $top_layer} {
  set_routing_layers -signal M2-$::grt_top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment $::grt_top_layer 1.0
}

# Where each instance stands before the edits, to find what moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Port buffers on inputs that drive a cell other than a buffer
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [string match *clk [$term getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered 1
  foreach load $loads {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$term getName] _]
  set buffer [odb::dbInst_create $block $buffer_master eco_${name}buffer]
  set port_net [odb::dbNet_create $block eco_${name}net]
  $term disconnect
  $term connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [$term getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "ECO: $port_buffers port buffers"

# Slew against the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -violators > $reports/eco_slew_before.rpt
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Nets of every cell that is new, moved or resized lose their wires, and
# the incremental global route gives them new guides
set touched 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: wires of $touched nets removed for rerouting"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO's detailed routing"
}

write_db $work/eco.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -violators > $reports/eco_slew_after.rpt
stage_report eco
