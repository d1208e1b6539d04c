# hre_top clock: a trunk from core_clk in the southwest corner to a tap in
# the channel at the die centre, two branches to the slices' pins and one
# to the redirect's, and a register tree of the builder's own for the top's
# registers. Trunk and branches carry double spacing.

set block [ord::get_db_block]
set slices [find_insts hre_slice]
set redirect [lindex [find_insts hre_redirect] 0]

# Channel between the redirect and the row of slices
set channel_bottom [ord::dbu_to_microns [[$redirect getBBox] yMax]]
set channel_top [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set redirect_pin [[$redirect findITerm core_clk] getBBox]
set tap_x [ord::dbu_to_microns [expr {([$redirect_pin xMin] + [$redirect_pin xMax]) / 2}]]

# Loads of the port: partition pins and the top's own registers and gates
set partition_pins {}
set register_pins {}
foreach pin [[[$block findBTerm core_clk] getNet] getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend partition_pins $name
  } else {
    lappend register_pins $name
  }
}

# The buffer that insert_buffer put in front of a load pin
proc driver_of {pin_name} {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
  return [[[[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet] getFirstOutput] getInst]
}
proc pin_x {pin_name} {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Branches, built from the loads up: the top's registers, the redirect,
# slices 0 and 1 from a buffer midway between their pins, slices 2 and 3
set trunk_buffer BUFx12_ASAP7_75t_L

# The register branch's root is a cell outside the tree builder's buffer
# list: the builder skips a net whose driver is one of its own buffers
# (CTS-0105), and with a BUFx12 there it built no tree for the top's
# ungated registers, which then hung on its wire repair buffers and on
# delay buffers of up to 76 clock pins each (299 ps of clock slew at TT)
set register_root_buffer BUFx10_ASAP7_75t_L

# The registers in the south strip under the redirect (the PR registers of
# slices 1 and 2 and the E registers) get a root of their own in the strip,
# fed straight down from the tap across the redirect. From the channel's
# root the builder's tree reached them by wires that global routing
# detoured round the redirect: one leaf's first delay buffer read 108.6 ps
# at FF behind a 4 um wire, and hold between two bits of one credit counter
# was -70.1 ps.
set south_limit [[$redirect getBBox] yMin]
set south_pins {}
set north_pins {}
foreach name $register_pins {
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {[lindex [$inst getLocation] 1] < $south_limit} {
    lappend south_pins $name
  } else {
    lappend north_pins $name
  }
}
set south_y [expr {[ord::dbu_to_microns $south_limit] / 2}]
insert_buffer -load_pins $north_pins -buffer_cell $register_root_buffer -location [list $tap_x $channel_y] \
  -buffer_name clk_top_registers -net_name clknet_top_registers
set register_root [driver_of [lindex $north_pins 0]]
insert_buffer -load_pins $south_pins -buffer_cell $register_root_buffer -location [list $tap_x $south_y] \
  -buffer_name clk_top_south -net_name clknet_top_south
set south_root [driver_of [lindex $south_pins 0]]
puts "Register roots: [llength $north_pins] clock pins from the channel, [llength $south_pins] from the south strip"

insert_buffer -load_pins [list u_redirect/core_clk] -buffer_cell $trunk_buffer -location [list $tap_x $channel_y] \
  -buffer_name clk_branch_redirect -net_name clknet_branch_redirect
set branches [list [driver_of u_redirect/core_clk]]

foreach side {west east} pair {{u_slice0 u_slice1} {u_slice2 u_slice3}} {
  set pins [lmap slice $pair {string cat $slice /core_clk}]
  set middle [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins 1]]) / 2}]
  insert_buffer -load_pins $pins -buffer_cell $trunk_buffer -location [list $middle $channel_y] \
    -buffer_name clk_branch_$side -net_name clknet_branch_$side
  lappend branches [driver_of [lindex $pins 0]]
}

# Tap at the centre, driving the four branch buffers
set tap_loads [lmap inst [concat $branches [list $register_root $south_root]] {string cat [$inst getName] /A}]
insert_buffer -load_pins $tap_loads -buffer_cell $trunk_buffer -location [list $tap_x $channel_y] \
  -buffer_name clk_tap -net_name clknet_tap

# Trunk from the port: up the west edge to the channel, then east along it,
# a buffer every 100 um or so. On the M6 and M7 wires a stage's
# delay is nearly all the buffer's, so a buffer every 50 um cost 35 ps a
# stage for little slew gained (339 ps at the slice pins).
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {max(3.0, [ord::dbu_to_microns [$port_box xMin]] + 1.0)}]
set stops [list [list $port_x $channel_y]]
for {set x [expr {$port_x + 100.0}]} {$x < $tap_x - 50.0} {set x [expr {$x + 100.0}]} {
  lappend stops [list $x $channel_y]
}
set next [driver_of [lindex $tap_loads 0]]
for {set index [expr {[llength $stops] - 1}]} {$index >= 0} {incr index -1} {
  insert_buffer -load_pins [list [$next getName]/A] -buffer_cell $trunk_buffer -location [lindex $stops $index] \
    -buffer_name clk_trunk_$index -net_name clknet_trunk_$index
  set next [driver_of [$next getName]/A]
}

# Double spacing on the trunk, tap and branch nets. At double width as
# well, the wide wires met their vias in shapes that break the rule that
# M4 and M5 hold only rectangles (LEF58_RECTONLY): 76 markers on these nets
# that detailed routing did not repair in three rounds.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M4 M5 M6 M7} {
  set rule [$tech findLayer $layer]
  lappend widths $layer [ord::dbu_to_microns [$rule getWidth]]
  lappend spacings $layer [expr {2 * [ord::dbu_to_microns [$rule getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^(core_clk|clknet_trunk_|clknet_tap|clknet_branch_)} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
puts "Clock trunk: [llength $stops] trunk buffers, tap at ([format %.1f $tap_x], [format %.1f $channel_y]), NDR on [llength $trunk_nets] nets"

# The builder makes trees only below the top's register branch, behind its
# clock gates, and on ring_clk
proc gated_nets {root_net} {
  set found {}
  foreach pin [$root_net getITerms] {
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend found [[$inst findITerm GCLK] getNet]
    }
  }
  return $found
}
set register_net [[$register_root findITerm Y] getNet]
set south_net [[$south_root findITerm Y] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set cts_nets {}
foreach net [concat $register_net [gated_nets $register_net] $south_net [gated_nets $south_net] $ring_net [gated_nets $ring_net]] {
  lappend cts_nets [$net getName]
}

# -clk_nets takes one string of names. Passed as a list, the escaped
# brackets in the names of generate loops get a second escape.
set cts_nets [join $cts_nets]

# Compact leaves. The builder's H-tree puts its leaf buffers at points of
# its topology, and at the top those lie over the partitions, so
# legalisation left them up to 66 um from their registers' centre and 80 um
# from the farthest, for clock slew up to 121 ps at the registers (SS,
# placement parasitics) behind a BUFx12 with 25 ps at its output. Every
# register net is split (groups of 16 sinks within 25 um, each with a buffer
# at its centre: flow/scripts/compact_leaves.tcl).
source $::env(FLOW_DIR)/scripts/compact_leaves.tcl
proc level_tree_built {} {
  compact_leaves
}

# After the tree: the partitions' registers and the top's own balanced to
# the latest of them, each partition's pin getting delay until the pin's
# arrival plus the mean register arrival inside the partition matches. The mean inside a partition comes from its
# routed view (the abstract stage measures it at SS): 214.9 ps in the slice
# and 260.1 ps in the redirect, where their trees were built to 270 ps on
# placement parasitics. With 270 ps assumed, the top's registers came
# 35 ps after the slice's, and on the final views hold repair met 3,075
# misses, most from the redirect's outputs into the top's registers; with
# the pins balanced alone, the redirect's registers came 45 ps after the
# slices', which only flat timing sees.
set partition_insertion {}
foreach block $blocks {
  set figure_file $::env(FLOW_BUILD)/$block/abstract/${block}_slow_clock.txt
  set figure [open $figure_file]
  set text [read $figure]
  close $figure
  if {![regexp {core_clk_register_mean_ps ([0-9.]+)} $text -> value]} {
    error "no register arrival in $figure_file"
  }
  dict set partition_insertion $block $value
  puts "Partition $block: mean register arrival $value ps after its pin at SS"
}

# Mean register arrival behind each partition pin
proc partition_register_arrivals {} {
  global partition_pins partition_insertion
  set arrivals {}
  foreach pin $partition_pins {
    set master [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster]
    lappend arrivals [expr {[get_property [get_pins $pin] arrival_max_rise] + [dict get $partition_insertion [$master getName]]}]
  }
  return $arrivals
}

# Mean clock arrival at the top's own registers: all of them, or those on
# one side of the redirect's south edge (north, south)
proc top_register_mean {{side all}} {
  global south_limit
  set own {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set south [expr {[lindex [$inst getLocation] 1] < $south_limit}]
    if {$side eq "all" || ($side eq "south") == $south} {
      lappend own [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
}

# The target is the latest of the partitions' registers and the top's own.
# Delay goes in one buffer at a time and is measured again: the first
# buffer in front of a partition's clock pin drives the pin's load and
# costs far more than the step (48 ps in front of the redirect's).
# The nets that insert_buffer makes at a partition pin take the branch's
# double spacing, which the partitions' crowded pin edges can't give: global
# routing then spent 47 rounds on one such net and detoured others (a
# 0.3 um clock net read 543 ps at FF, and hold repair buffered against it).
# Only the trunk, tap and branch nets keep the rule.
proc pin_nets_default_rule {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_pin_(driver|delay)} [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}


# Delay ahead of the clock gates. Leaf balancing puts its delay buffers
# below a clock gate, ahead of each of the gate's leaves, so the gate's own
# clock pin arrives that much before its registers', and an enable that
# comes late in the cycle (the egress FIFOs' gates, from mesh_out*_ready)
# loses it: -76.3 ps after repair at global routing, every setup miss of the
# top. The delay that every leaf of a gate has in common moves ahead of the
# gate's clock pin: the registers keep their arrival, the gate gets it. In a
# scratch run the tree stage went from -48.1 to +9.3 ps setup and from
# 3,417 to 1,457 hold buffers (166 buffers moved ahead of 34 gates).
proc gate_leaf_chains {net depth} {
  # For each leaf buffer below net: the clkdelay buffers on the way, nearest
  # the leaf first
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach sink [$out getITerms] {
      if {[$sink isInputSignal] && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend found [list $inst {}]
    } elseif {$depth < 12} {
      foreach entry [gate_leaf_chains $out [expr {$depth + 1}]] {
        lassign $entry leaf chain
        if {[string match clkdelay* [$inst getName]]} {
          lappend chain $inst
        }
        lappend found [list $leaf $chain]
      }
    }
  }
  return $found
}

proc delay_ahead_of_gates {} {
  set block [ord::get_db_block]
  set moved 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set leaves [gate_leaf_chains $gclk 0]
    if {![llength $leaves]} {
      continue
    }
    # Chains are listed from the gate down; the buffers nearest the leaf go
    set common [tcl::mathfunc::min {*}[lmap entry $leaves {llength [lindex $entry 1]}]]
    if {$common < 1} {
      continue
    }
    set removed [dict create]
    foreach entry $leaves {
      set chain [lindex $entry 1]
      foreach buffer [lrange $chain end-[expr {$common - 1}] end] {
        dict set removed [$buffer getName] 1
      }
    }
    set names [dict keys $removed]
    if {[llength $names] != [llength [get_cells $names]]} {
      error "delay ahead of gates: not every chain buffer found"
    }
    remove_buffers {*}$names
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    for {set count 0} {$count < $common} {incr count} {
      insert_buffer -load_pins [list [$inst getName]/CLK] -buffer_cell BUFx2_ASAP7_75t_L \
        -location $location -buffer_name clkgate_delay -net_name clknet_gate_delay
    }
    incr moved $common
    incr gates
  }
  detailed_placement
  puts "Delay ahead of clock gates: $moved delay buffers moved ahead of $gates gates"
}

proc level_tree_done {} {
  global partition_pins register_root south_root delay_step
  delay_ahead_of_gates

  # Each partition pin gets a BUFx12 of its own beside it, and delay goes
  # ahead of that buffer: a BUFx2 at the pin cost 30 to 48 ps, so that
  # partitions landed up to 40 ps apart, and a branch buffer driving two
  # slice pins 49 um from it gave their pins over 60 ps of slew at SS
  foreach pin $partition_pins {
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [pin_x $pin] [expr {[ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getBBox] yMin]] - 1.0}]] \
      -buffer_name clk_pin_driver -net_name clknet_pin_driver
  }
  detailed_placement
  pin_nets_default_rule
  estimate_parasitics -placement
  set target [tcl::mathfunc::max {*}[partition_register_arrivals] [top_register_mean]]
  puts "Register target [format %.1f $target] ps"
  for {set index 0} {$index < [llength $partition_pins]} {incr index} {
    set pin [lindex $partition_pins $index]
    set location [list [pin_x $pin] [expr {[ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getBBox] yMin]] - 1.0}]]
    for {set count 0} {$count < 8} {incr count} {
      estimate_parasitics -placement
      set arrival [lindex [partition_register_arrivals] $index]
      if {$arrival > $target - $delay_step / 2} {
        break
      }
      insert_buffer -load_pins [list [[driver_of $pin] getName]/A] -buffer_cell BUFx2_ASAP7_75t_L \
        -location $location -buffer_name clk_pin_delay -net_name clknet_pin_delay
    }
    puts "Partition pin $pin: registers at [format %.1f $arrival] ps, $count delay buffers"
  }
  detailed_placement
  pin_nets_default_rule

  foreach side {north south} root [list $register_root $south_root] {
    for {set count 0} {$count < 16} {incr count} {
      estimate_parasitics -placement
      set mean [top_register_mean $side]
      if {$mean > $target - $delay_step / 2} {
        break
      }
      set root_input [$root getName]/A
      insert_buffer -load_pins [list $root_input] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [lmap value [$root getLocation] {ord::dbu_to_microns $value}] \
        -buffer_name clk_top_delay -net_name clknet_top_delay
    }
    puts "Top registers, $side: mean [format %.1f $mean] ps against [format %.1f $target] ps, $count delay buffers"
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Partition registers after balancing: [join [lmap value [partition_register_arrivals] {format %.1f $value}] {, }] ps"
}

# The partitions count in repair's utilization, and the top's own cells
# fill only its strips
set repair_utilization 90

# The top's register tree feeds many clock gates from its leaves
set leaf_delay_at_loads 1

# Hold repair may add buffers up to 60% of the top's cells. On the
# partitions' final views the top's registers meet 3,074 hold misses after
# the tree (most on the partitions' outputs into the top's registers, whose
# clock arrives later at FF than the partitions' launch clocks), and repair
# stopped at 30% (RSZ-0060, 4,104 buffers, worst +7.4 ps of the 10 ps
# margin)
set ::hold_buffer_percent 60

# Hold margin of 25 ps, as at global routing. With 10, flat timing at FF
# read -1.9 ps from the redirect's egress outputs into the top's egress
# registers, which the partition's timing view read with the margin intact.
# With 15, repair at global routing had to find the rest on routed
# parasitics and stopped after its first pass (it takes back each later
# pass whose worst endpoint does not improve), so that flat hold at FF read
# -1.1 ps on the redirect's egress payload into u_egress2. A trial with 25
# here (without the setup margin below) read +5.8 ps there. Hold repair
# ends about 6 ps short of its margin once detailed placement has legalized
# its buffers (25.0 ps, then 18.8 ps); 35 ps took 4,421 buffers against
# 2,712 and left setup at -86 ps at global routing.
set ::hold_margin 25

# Hold repair leaves 60 ps of setup slack on the paths it buffers. With
# none, it put a hold buffer (51 ps at SS) at the mesh_out0_ready input,
# ahead of the egress FIFO's read logic and its clock-gate enables, which
# left 8.7 ps of setup there on placement parasitics and -3.4 ps routed
# (flat timing at SS). Each ready input also reaches the FIFO's registers,
# clocked about 170 ps after its clock gates, where hold needs the delay
# that the enables can't give. With the FIFOs at their ports and 30 ps
# here, repair still put one to three BUFx2 (26 to 68 ps at SS) at each
# ready port, and the ready paths read 26.8 to 52.0 ps after the tree
# (SS, placement parasitics); with 60 ps one or two a lane remain on them,
# 1,202 hold buffers in all against 1,483, and they read 43.7 to 58.0 ps
# (90 ps gave the same). Marking the ready paths' nets untouchable instead
# made repair buffer each FIFO register's own input (8,864 buffers). A
# strong buffer at each ready port, kept by repair, read 29 ps worse at
# global routing, and was left out.
set ::hold_setup_margin 60
