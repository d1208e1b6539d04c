# Clock tree stage: the register tree, the SRAMs on its leaves, then setup
# and hold repair at both corners against the built tree

source $::env(FLOW_DIR)/scripts/open_corners.tcl
open_corners placed.odb
read_constraints
clock_wire_rc
set block [ord::get_db_block]
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The tree builder gives macros a tree of their own, which clocked SRAMs
# well ahead of the registers. Their clock pins are taken off the net here
# and joined to the nearest register leaf once the tree stands.
set ram_clock_pins {}
foreach inst [find_insts fakeram7_*] {
  set pin [$inst findITerm clk]
  lappend ram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# Level's own settings, and its trunk if any, ahead of the register tree.
# Repair's utilization bound counts macros, so the top sets its own.
set cts_nets {}
set repair_utilization 70
set leaf_delay_at_loads 0
# A block's hold reads 4 to 6 ps worse in flat timing than alone, so its
# repair leaves 16 ps; the top sets its own.
set ::hold_margin 16
set ::hold_buffer_percent 30
# Setup slack that hold repair must leave on a path it buffers (repair's own
# default of 0 unless the level sets it)
set ::hold_setup_margin 0
if {[file exists $flow_dir/$level/cts.tcl]} {
  source $flow_dir/$level/cts.tcl
}

# Register tree
set cts_args [list -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load]
if {[llength $cts_nets]} {
  lappend cts_args -clk_nets $cts_nets
}
clock_tree_synthesis {*}$cts_args

# The level's own steps on the tree as built
if {[info procs level_tree_built] ne ""} {
  level_tree_built
}

# Leaf nets of the free-running tree: clock buffers that drive register
# clock pins with no clock gate between them and the root
proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach sink [$net getITerms] {
      if {[[$sink getInst] getMaster] ne "NULL" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers} {
      continue
    }
    set gated 0
    set upstream $inst
    while {$upstream ne "NULL"} {
      if {[string match ICG* [[$upstream getMaster] getName]]} {
        set gated 1
        break
      }
      set input [$upstream findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [[$input getNet] getFirstOutput]
      set upstream [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    if {!$gated} {
      lappend leaves $net [$inst getLocation]
    }
  }
  return $leaves
}

# SRAM clock pins, each on a buffer of its own placed at the pin and driven
# from the net above the nearest leaf, so that the SRAM is clocked with
# that leaf's registers and the leaf keeps its load
set leaves [ungated_leaves]
foreach {pin old_net} $ram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach {net location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $pin connect $parent
  set ram [[$pin getInst] getName]
  insert_buffer -load_pins [list $ram/clk] \
    -buffer_cell [[$leaf_buffer getMaster] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_ram -net_name clknet_ram
  puts "SRAM clock $ram/clk on a buffer from [$parent getName], beside [$leaf_buffer getName]"
}
detailed_placement

# Leaf balancing. The builder leaves the leaves of different clock gates up
# to 60 ps apart at the slow corner, more than the partition's 50 ps share
# of skew. Each leaf buffer well ahead of the latest gets delay buffers at
# its input, one per 15 ps that it is early, in two rounds.
read_clocked_constraints
proc leaf_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend arrivals [get_full_name [get_cells -of_objects $driver]] [get_property $pin arrival_max_rise]
  }
  return [dict map {leaf times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# A level with clock gates below its leaves (the top) delays the register
# pins of a leaf that also clocks gates, instead of its input, so that the
# gates' own leaves are not delayed twice
proc leaf_registers {leaf} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $leaf] -filter "direction==output"]] -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_clock] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
proc leaf_drives_gates {leaf} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $leaf] -filter "direction==output"]] -filter "direction==input"] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}
set delay_step 15.0
set window 25.0
set rounds [expr {$leaf_delay_at_loads ? 12 : 2}]
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set inserted 0
  dict for {leaf time} $arrivals {
    set early [expr {$latest - $window / 2 - $time}]
    if {$early < $window / 2} {
      continue
    }
    set cell [get_cells $leaf]
    set input [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
    set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {ord::dbu_to_microns $value}]
    set loads [list $leaf/$input]
    set count_limit [expr {int($early / $delay_step)}]

    set delay_cell BUFx2_ASAP7_75t_L

    # At loads, where the leaf also clocks gates: one buffer of the leaf's
    # own cell takes its registers, and the delay then goes ahead of that
    # buffer in later rounds. A BUFx2 at the loads drove up to 76 clock
    # pins at the top (299 ps of clock slew at TT).
    if {$leaf_delay_at_loads && [leaf_drives_gates $leaf]} {
      set loads [leaf_registers $leaf]
      set count_limit [expr {[llength $loads] ? 1 : 0}]
      set delay_cell [expr {[string match ICG* [get_property $cell ref_name]] ? "BUFx4f_ASAP7_75t_L" : [get_property $cell ref_name]}]
    }
    for {set count 0} {$count < $count_limit} {incr count} {
      insert_buffer -load_pins $loads -buffer_cell $delay_cell -location $location \
        -buffer_name clkdelay -net_name clknet_delay
      incr inserted
    }
  }
  puts "Leaf balancing round $round: latest leaf [format %.1f $latest] ps, $inserted delay buffers"
  detailed_placement
  if {$inserted == 0} {
    break
  }
}

# The level's own steps on the built tree
if {[info procs level_tree_done] ne ""} {
  level_tree_done
}

# Insertion alignment. A partition names the mean register arrival at the
# slow corner that its tree is brought to, so that the slice and redirect
# trees land within 10 ps of each other. Delay buffers go between the
# clock port and the root, one at a time.
if {[info exists insertion_target]} {
  proc root_loads {} {
    set loads {}
    foreach pin [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [[$pin getInst] getName]/[[$pin getMTerm] getName]
      }
    }
    return $loads
  }
  for {set count 0} {$count < 8} {incr count} {
    estimate_parasitics -placement
    set arrivals [lmap pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean > $insertion_target - $delay_step / 2} {
      break
    }
    set loads [root_loads]
    set root [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $loads 0]]]]
    insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L \
      -location [lmap value [$root getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name clkroot_delay -net_name clknet_root_delay
  }
  puts "Insertion alignment: mean register arrival [format %.1f $mean] ps against [format %.1f $insertion_target] ps, $count root delay buffers"
  detailed_placement
}

estimate_parasitics -placement
report_clock_skew

# Timing repair against the built tree. Hold gets a margin (::hold_margin,
# 16 ps unless the level sets its own) because flat timing at the top reads
# hold inside a block 4 to 6 ps worse than the block alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization $repair_utilization
repair_hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin -max_buffer_percent $::hold_buffer_percent -max_utilization [expr {$repair_utilization + 5}]
detailed_placement
check_placement -verbose
global_connect
check_constraints

write_db $work/cts.odb
estimate_parasitics -placement
stage_report cts
