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
proc compare_net_names {a b} {
  string compare [$a getName] [$b getName]
}

proc global_layers {} {
  global top_layer
  if {$::grt_top_layer ne $top_layer} {
    set_routing_layers -signal M2-$::grt_top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment $::grt_top_layer 1.0
  }
}

# Stage figures from the routed wires. The extraction reaches the timer only
# through a SPEF, read for each corner; it drops the router's patches, so
# the database is written before it.
proc extracted_report {stage} {
  global reports
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/$stage.spef
  }
  stage_report $stage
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
  repair_hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin -max_buffer_percent $::hold_buffer_percent -max_utilization [expr {$::grt_utilization + 3}]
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

  extracted_report routed
}

# Hold ECO on the routed top, from flat timing over every level (the top
# alone reads its partitions' timing views, whose clock-to-output arcs are
# the latest of each output's paths, so that hold into the top's registers
# reads better there than flat). Endpoints of the top's own cells under
# ::hold_eco_margin at FF get delay buffers in front of them, as many as
# the margin wants and their setup slack at SS allows; the rest of the
# database is locked, and only the changed nets are routed again.
set ::hold_eco_margin 10
set ::setup_eco_margin 20
set ::hold_eco_buffer BUFx2_ASAP7_75t_L
# A buffer's delay at FF and its cost at SS, both with the short wire it
# drives (estimates that the flat check afterwards settles)
set ::hold_eco_buffer_fast_ps 8
set ::hold_eco_buffer_slow_ps 25
set ::hold_eco_setup_keep_ps 20
set ::hold_eco_max_buffers 4

proc hold_eco_flat {corner out extra} {
  global work blocks level
  set netlists [lmap name $blocks {string cat $::env(FLOW_BUILD)/$name/final.v}]
  lappend netlists $work/hold_eco/$level.v
  set view [dict get {FF fast SS slow} $corner]
  set spefs [list - $work/reports/routed.spef]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [[$inst getMaster] getName]
      lappend spefs [$inst getName] $::env(FLOW_BUILD)/$name/abstract/${name}_$view.spef
    }
  }
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_NETLISTS) $netlists
  set ::env(ECO_SPEFS) $spefs
  set ::env(ECO_SDC) constraints/${level}_func.sdc
  set ::env(ECO_OUT) $out
  dict for {name value} $extra {
    set ::env($name) $value
  }
  exec sta -no_init -no_splash -exit $::env(FLOW_DIR)/scripts/flat_hold.tcl >@ stdout 2>@ stderr
  return [hold_eco_read $out]
}

proc hold_eco_read {out} {
  set lines {}
  set file [open $out]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "hold ECO: unparsed line in $out: $line"
    }
    lappend lines $line
  }
  close $file
  return $lines
}

if {$step eq "hold_eco"} {
  open_corners routed.odb
  read_clocked_constraints
  set block [ord::get_db_block]
  set eco $work/hold_eco
  file mkdir $eco
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $eco/$level.v

  # Flat timing names instances as the netlist reads, without the escapes
  # of the database's names
  set partitions {}
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getName]
    }
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set hold [hold_eco_flat FF $eco/hold_FF.txt [dict create ECO_MARGIN $::hold_eco_margin]]
  set own {}
  set inside 0
  foreach line $hold {
    lassign $line pin slack
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[lsearch -exact $partitions [lindex [split $inst_name /] 0]] >= 0} {
      incr inside
      continue
    }
    if {![dict exists $by_name $inst_name]} {
      error "hold ECO: endpoint $pin has no instance in the top"
    }
    lappend own $pin $slack
  }
  set pins [open $eco/pins.txt w]
  foreach {pin slack} $own {
    puts $pins $pin
  }
  close $pins
  set setup [dict create]
  foreach line [hold_eco_flat SS $eco/setup_SS.txt [dict create ECO_PINS $eco/pins.txt \
      ECO_SETUP_MARGIN $::setup_eco_margin ECO_SETUP_OUT $eco/setup_endpoints_SS.txt]] {
    dict set setup {*}$line
  }

  # Lock what stands; global routing as in the global step
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  routing_layers
  global_layers
  global_route -start_incremental

  set summary [open $eco/summary.txt w]
  set touched {}

  # Setup first: the driver of each endpoint of the top's own cells under
  # ::setup_eco_margin at SS (flat) goes from x1 to x2 where the kit has
  # it. The ready inputs' paths end on the egress FIFO's clock-gate
  # enables, whose AO21x1 drivers carry up to 12.8 fF of routed wire (85 ps
  # at SS); at x2 the routed c8c14be top read +12.0 ps there against -2.8
  # ps, on the same wires.
  set resized {}
  foreach line [hold_eco_read $eco/setup_endpoints_SS.txt] {
    lassign $line pin slack
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    if {[lsearch -exact $partitions [lindex [split $inst_name /] 0]] >= 0} {
      continue
    }
    if {![dict exists $by_name $inst_name]} {
      error "setup ECO: endpoint $pin has no instance in the top"
    }
    set iterm [[dict get $by_name $inst_name] findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      set master [[$driver getMaster] getName]
      if {[lsearch -exact $resized $driver] >= 0 || ![regsub {x1_ASAP7} $master {x2_ASAP7} larger]} {
        continue
      }
      if {[[ord::get_db] findMaster $larger] eq "NULL"} {
        continue
      }
      replace_cell [get_cells [$driver getName]] $larger
      $driver setPlacementStatus PLACED
      lappend resized $driver
      puts $summary [format "%s setup %.2f: %s %s to %s" $pin $slack [$driver getName] $master $larger]
      foreach driver_pin [$driver getITerms] {
        if {[$driver_pin getNet] ne "NULL" && [[$driver_pin getNet] getSigType] eq "SIGNAL"} {
          lappend touched [$driver_pin getNet]
        }
      }
    }
  }

  set added 0
  set fixed 0
  set short {}
  foreach {pin slack} $own {
    set room [dict get $setup $pin]
    set want [expr {int(ceil(($::hold_eco_margin - $slack) / double($::hold_eco_buffer_fast_ps)))}]
    set allowed [expr {int(floor(($room - $::hold_eco_setup_keep_ps) / double($::hold_eco_buffer_slow_ps)))}]
    set count [tcl::mathfunc::max 0 [tcl::mathfunc::min $want $allowed $::hold_eco_max_buffers]]
    puts $summary [format "%s hold %.2f setup %.2f buffers %d" $pin $slack $room $count]
    if {$count < $want} {
      lappend short $pin
    }
    if {!$count} {
      continue
    }
    set inst [dict get $by_name [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "hold ECO: no connected pin $terminal on [$inst getName]"
    }
    lappend touched [$iterm getNet]
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    # Buffers and nets take different names: a buffer and a net of one
    # name made the extracted SPEF ambiguous (sta: pin hold_eco14203:8 not
    # found)
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list [$inst getName]/$terminal] -buffer_cell $::hold_eco_buffer \
        -location $location -buffer_name hold_eco -net_name hold_eco_net
    }
    incr added $count
    incr fixed
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # The endpoints' former nets lost a pin: their wires go, the new nets
  # have none yet
  foreach net [lsort -unique -command compare_net_names $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/hold_eco_congestion.rpt
  puts $summary "endpoints under $::hold_eco_margin ps at FF: [llength $hold] ($inside inside partitions, [expr {[llength $own] / 2}] in the top)"
  puts $summary "top endpoints given buffers: $fixed, buffers added: $added, short of the margin: [llength $short]"
  puts $summary "drivers sized up for setup: [llength $resized]"
  close $summary
  puts "Setup ECO: [llength $resized] drivers sized up"
  puts "Hold ECO: [expr {[llength $own] / 2}] top endpoints under $::hold_eco_margin ps at FF, $added buffers on $fixed of them, [llength $short] short of the margin, $inside endpoints inside partitions"
  # Detailed routing follows in a session of its own (hold_eco_detail), as
  # in the slice's ECO
  write_db $work/held_global.odb
}

if {$step eq "hold_eco_detail"} {
  open_corners held_global.odb
  read_clocked_constraints
  routing_layers
  detailed_route -output_drc $reports/hold_eco_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets remain after the hold ECO's detailed routing"
  }
  write_db $work/held.odb
  extracted_report held
}

