# Routing stage, in two steps (ROUTE_STEP): global routing with repair
# against its parasitics, then detailed routing and antenna repair

source $::env(FLOW_DIR)/scripts/open_corners.tcl
set step $::env(ROUTE_STEP)
set reports $work/reports
set top_layer $::env(MAX_ROUTING_LAYER)
set ::grt_setup_margin 10
set ::grt_utilization 72
set ::grt_slew_margin 0
set ::hold_margin 16
set ::hold_buffer_percent 30
set ::hold_setup_margin 0
set ::grt_top_layer $top_layer
set ::grt_placement_options {}
set ::grt_max_wire_length {}

# Routing layers and capacity, with a level's own adjustments. Holding back
# half of M2 for pin access left the slice with overflow that 50 rounds did
# not clear; the platform's 0.25 on every layer routes it with none.
proc routing_layers {} {
  global top_layer flow_dir level
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  if {[file exists $flow_dir/$level/route.tcl]} {
    source $flow_dir/$level/route.tcl
  }
}

# A level may give global routing a layer above its own with no capacity
# (::grt_top_layer); detailed routing keeps to the level's layers
proc global_layers {} {
  global top_layer
  if {$::grt_top_layer ne $top_layer} {
    set_routing_layers -signal M2-$::grt_top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment $::grt_top_layer 1.0
  }
}

if {$step eq "global"} {
  open_corners cts.odb
  read_clocked_constraints
  routing_layers
  global_layers

  # No pin_access ahead of global routing: with it, the slice sat in the
  # overflow rounds for over ten minutes, without it they end in five. The
  # detailed router finds its own access points.
  global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  stage_report grt_first

  # Repair against the routed estimate; moved cells are routed again
  set wire_options {}
  if {$::grt_max_wire_length ne {}} {
    set wire_options [list -max_wire_length $::grt_max_wire_length]
  }
  repair_design -slew_margin $::grt_slew_margin {*}$wire_options
  repair_timing -setup -setup_margin $::grt_setup_margin -repair_tns 100 -max_utilization $::grt_utilization
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin -max_buffer_percent $::hold_buffer_percent -max_utilization [expr {$::grt_utilization + 3}]
  global_route -start_incremental
  detailed_placement {*}$::grt_placement_options
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
  check_placement -verbose
  global_connect

  write_db $work/grt.odb
  estimate_parasitics -global_routing
  stage_report grt
}

if {$step eq "detail"} {
  open_corners grt.odb
  read_clocked_constraints
  routing_layers

  # The violations go to a report every fourth round too, so that a run
  # that stalls shows where
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1

  # The kit's technology LEF has no antenna rules, so this finds nothing
  # today. It is kept so that a rule added to the LEF is repaired here.
  set antenna_rounds 0
  while {[check_antennas -report_file $reports/route_antennas.rpt] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }

  if {![design_is_routed]} {
    error "unrouted nets remain after detailed routing"
  }

  # The database goes out before extraction, which drops the router's patches
  write_db $work/routed.odb

  # The extraction reaches the timer only through a SPEF, read for each
  # corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/routed.spef
  }
  stage_report routed
}
