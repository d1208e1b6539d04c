# Slew ECO on a routed partition, in two steps (ECO_STEP): the drivers of
# nets over their slew limit on the extracted wires are sized up, with the
# rest of the database locked, and their nets are routed again globally;
# then detailed routing in a session of its own

set ::env(ROUTE_STEP) none
source $::env(FLOW_DIR)/scripts/route.tcl
set step $::env(ECO_STEP)

# Sizes are judged on the routed wires, which stay as they are. A driver
# gets the smallest size that leaves this much below the limit on every
# load, or the largest of its family if none does.
set ::slew_eco_margin_ps 20
set ::slew_eco_families {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Pins over their limit, from the timer's own report
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins $pin $limit
    } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      close $handle
      error "slew ECO: unparsed line in $file: $line"
    }
  }
  close $handle
  return $pins
}

if {$step eq "global"} {
  open_corners routed.odb
  read_clocked_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/routed.spef
  }
  set block [ord::get_db_block]
  set summary [open $reports/slew_eco.txt w]

  # One entry per driver, with the lowest limit among its loads
  set drivers [dict create]
  foreach {pin limit} [slew_violators $reports/slew_eco_before.rpt] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "slew ECO: net [get_full_name $net] of $pin has [llength $driver] drivers"
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $name] || $limit < [dict get $drivers $name]} {
      dict set drivers $name $limit
    }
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

  set touched {}
  set sized {}
  set short 0
  dict for {name limit} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set before [load_slew $net]
    if {![regexp {^([A-Z]+)(x[0-9a-z]+)_(ASAP7_75t_[A-Z])$} $master -> family size suffix]
        || ![dict exists $::slew_eco_families $family]} {
      puts $summary [format "%s %s %.1f ps: no larger size in the ECO's families" $name $master $before]
      incr short
      continue
    }
    set sizes [dict get $::slew_eco_families $family]
    set larger [lrange $sizes [expr {[lsearch -exact $sizes $family$size] + 1}] end]
    set chosen $master
    set after $before
    foreach candidate $larger {
      if {[[ord::get_db] findMaster ${candidate}_$suffix] eq "NULL"} {
        continue
      }
      replace_cell $cell ${candidate}_$suffix
      set chosen ${candidate}_$suffix
      set after [load_slew $net]
      if {$after <= $limit - $::slew_eco_margin_ps} {
        break
      }
    }
    if {$after > $limit} {
      incr short
    }
    set inst [sta::sta_to_db_inst $cell]
    $inst setPlacementStatus PLACED
    lappend sized $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
    puts $summary [format "%s %s to %s: %.1f to %.1f ps (limit %.1f)" $name $master $chosen $before $after $limit]
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # The sized cells' nets are routed again; a cell that moved also needs
  # its input nets
  foreach net [lsort -unique -command compare_net_names $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/slew_eco_congestion.rpt
  puts $summary "drivers sized: [llength $sized], still over the limit on the routed wires: $short"
  close $summary
  puts "Slew ECO: [llength $sized] drivers sized, $short still over the limit on the routed wires"
  write_db $work/sized_global.odb
}

if {$step eq "detail"} {
  open_corners sized_global.odb
  read_clocked_constraints
  routing_layers
  detailed_route -output_drc $reports/slew_eco_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets remain after the slew ECO's detailed routing"
  }
  write_db $work/sized.odb
  extracted_report sized
}
