# ECO stage of the slice: the late change's cells go into a copy of the
# routed base database, beside the logic they join, and only they are
# placed and globally routed (eco_route.tcl routes them in detail). Clock
# tree, macros and pins are not touched.

source $::env(FLOW_DIR)/scripts/open_corners.tcl
set reports $work/reports
set limit 400

open_corners base.odb
read_clocked_constraints
set block [ord::get_db_block]

# The base flow's routing layers and capacity
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}

# Fill comes out and goes back in at the finishing stage. The base
# placement is kept, so that any cell the legaliser moves is counted.
remove_fillers
set base_location [dict create]
foreach inst [$block getInsts] {
  dict set base_location [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# The patch (eco_rewire, eco_cells, eco_flops) names every net by the pin
# that drives it in the base netlist, {pin INSTANCE PIN}, or by its name,
# {net NAME}. Patch nets are {new NAME}.
source $::env(ECO_PATCH)

# The database keeps brackets in instance names escaped
proc find_inst {name} {
  global block
  return [$block findInst [string map {[ \\[ ] \\]} $name]]
}

proc find_iterm {name pin} {
  global block
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  return $iterm
}

# The net on a driving pin, before any pin of the patch moves
proc driven_net {reference} {
  global block
  lassign $reference kind name pin
  if {$kind eq "new"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {$kind eq "net"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  } else {
    set net [[find_iterm $name $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "patch: no net for $reference"
  }
  return $net
}

# The cell that drives a net, through the buffers that repair added
proc source_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set nets [dict create]
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 3] {
    dict set nets $reference [driven_net $reference]
  }
}
foreach rewire $eco_rewire {
  lassign $rewire name pin reference source
  dict set nets $reference [driven_net $reference]
}

# Pins move onto patch nets. Repair may have swapped the inputs of a cell,
# so the pin is the input of that cell that its source still drives.
set touched {}
foreach rewire $eco_rewire {
  lassign $rewire name pin reference source
  set iterm [find_iterm $name $pin]
  if {[$iterm isInputSignal]} {
    set want [lindex $source 1]
    if {[source_of [$iterm getNet]] ne [string map {[ \\[ ] \\]} $want]} {
      set iterm ""
      foreach other [[find_inst $name] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [source_of [$other getNet]] eq [string map {[ \\[ ] \\]} $want]} {
          set iterm $other
        }
      }
      if {$iterm eq ""} {
        error "patch: no input of $name is driven by $want"
      }
      puts "patch: $name/$pin is now [[$iterm getMTerm] getName]"
    }
  }
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $reference]
  lappend touched [dict get $nets $reference]
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name anchor pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[[find_inst $anchor] getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [dict get $nets $reference]
    lappend touched [dict get $nets $reference]
  }
  lappend added $inst
}

# New flops take the clock leaf net and scan enable of the flop that they
# follow in the patch, and the place ahead of it in its scan chain
foreach flop $eco_flops {
  lassign $flop name after
  set inst [find_inst $name]
  set neighbour [find_inst $after]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  set chain [[$neighbour findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $output
  [$inst findITerm SI] connect $chain
  lappend touched $chain $output
  puts "patch: $name on [[[$inst findITerm CLK] getNet] getName], in its scan chain ahead of $after"
}
global_connect

# Chain report for the scan shift check: the base's, with each new flop
# ahead of the flop that it follows
set ahead [dict create]
foreach flop $eco_flops {
  lassign $flop name after
  dict set ahead [[find_inst $after] getName] [[find_inst $name] getName]
}
set file [open $::env(FLOW_BUILD)/$level/reports/scan_chains.txt]
set chains {}
foreach line [split [string trimright [read $file]] \n] {
  if {[regexp {^chain (\S+) (\S+) \d+ (\S+) (\S+)$} $line -> index clock scan_in scan_out]} {
    lappend chains [list $index $clock $scan_in $scan_out {}]
    continue
  }
  set flop [string trim $line]
  set chain [lindex $chains end]
  if {[dict exists $ahead $flop]} {
    lset chain 4 end+1 [dict get $ahead $flop]
    dict unset ahead $flop
  }
  lset chain 4 end+1 $flop
  lset chains end $chain
}
close $file
if {[dict size $ahead]} {
  error "patch: [dict keys $ahead] are in no scan chain of the base's report"
}
set file [open $reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock scan_in scan_out flops
  puts $file "chain $index $clock [llength $flops] $scan_in $scan_out"
  foreach flop $flops {
    puts $file "  $flop"
  }
}
close $file

# From their anchors, new cells move a few times over to the mean place of
# the cells that they connect to, so that chains of new cells close up
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Legalisation in which only the cells for which movable is true may move.
# Every other placed cell is locked meanwhile and gets its own status back
# (taps and macros are FIRM), so that the base placement stays as the
# frozen check compares it.
proc legalise {movable} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![apply $movable $inst]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# The new cells are legalised beside their anchors
legalise {{inst} {expr {[lsearch -exact $::added $inst] >= 0}}}

# The patch's cells sit in the grant loop: repair sizes them and buffers
# their fanout, and any base cell that it changes or moves is counted
set base_master [dict create]
foreach inst [$block getInsts] {
  dict set base_master [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75

# Again only new cells, and those that repair resized, may move
legalise {{inst} {
  set name [$inst getName]
  expr {[lsearch -exact $::added $inst] >= 0 || ![dict exists $::base_master $name]
        || [dict get $::base_master $name] ne [[$inst getMaster] getName]}
}}

# Every signal and clock net on a new, moved or resized cell is routed again
proc routed_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

set moved 0
set resized 0
set added_count 0
dict for {name location} $base_location {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr moved
  } elseif {[$inst getLocation] ne $location} {
    incr moved
    lappend touched {*}[routed_nets $inst]
  } elseif {[[$inst getMaster] getName] ne [dict get $base_master $name]} {
    incr resized
    lappend touched {*}[routed_nets $inst]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $base_location [$inst getName]]} {
    incr added_count
    lappend touched {*}[routed_nets $inst]
  }
}
set count [expr {$added_count + $moved}]
puts "eco cells: added $added_count (patch [llength $added]), moved or removed $moved, resized $resized, limit $limit"
if {$count > $limit} {
  error "the patch adds or moves $count cells, more than $limit"
}

# The patched netlist must match the resynthesized one before any routing
write_verilog $work/patched.v
exec python3 $::env(ECO_DIR)/check_patch.py $work/patched.v $::env(ECO_SYNTH) >@ stdout

# Incremental routing: the wires of every touched net are rebuilt
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco nets rerouted: [llength $touched]"
set file [open $reports/eco_touched_nets.txt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Detailed routing follows in eco_route.tcl, in a session of its own
estimate_parasitics -global_routing
stage_report eco_global
write_db $work/eco_global.odb
