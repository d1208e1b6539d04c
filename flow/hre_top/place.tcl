# hre_top placement settings

# The top's own cells are few against its free area: spread them evenly
set place_density 0.50

# Two chains on core_clk and one on ring_clk, after the partitions' 20
set scan_chains {core_clk {20 21} ring_clk {22}}

# The P and PR registers of slices 1 and 2 are moved into the south strip
# under the redirect, by their mesh ports, once the cells are placed. (When
# their outputs first crossed the redirect on M7, the lanes of slices 1 and
# 2 crossed it too, and global routing overflowed at the slices' few um of
# mesh pins: 7,000, vertical. The lanes now enter the redirect's north
# edge.) Placement regions this small made the placer diverge (GPL-0304),
# so the cells are placed here by script and the detailed placer legalizes
# them.
#
# Laid out in netlist order, the cells of one bit were scattered over the
# box, and their own nets filled the channel's horizontal tracks (M6
# overflowed by 1,841 at global routing, nine tenths of it on the P
# registers' and the configuration bus's own nets). The cells are ordered
# by their connections instead: each cell's position is the mean of its
# nets' other pins, with the pins outside the box fixed, repeated until it
# settles, and the cells are then packed into rows near those positions.

# Database objects are sorted by name: a handle's text holds its address,
# so an order by handle changed from run to run, and with it the placement
# (two builds of one commit gave two tops)
proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Signal nets of a cell that count in its position: no clock, supply or
# net with more than 24 pins
proc placement_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 24} {
      continue
    }
    lappend nets $net
  }
  return [lsort -unique -command compare_names $nets]
}

# The cells of the modules, and the port buffers on their nets
proc module_cells {modules} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    foreach module $modules {
      if {[string match $module/* [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }

  # The port buffers on the modules' nets go with them
  set buffers {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[regexp {^(input|output)[0-9]+$} [[$other getInst] getName]]} {
          lappend buffers [$other getInst]
        }
      }
    }
  }
  lappend cells {*}[lsort -unique -command compare_names $buffers]
  return $cells
}

# The cells of the modules moved into the box as one block: each keeps its
# place relative to the others as global placement left it, and the block
# is scaled down where it is wider or taller than the box. The detailed
# placer then legalizes them.
proc move_block {modules x1 y1 x2 y2} {
  set cells [module_cells $modules]
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys [expr {$y + [[$inst getMaster] getHeight]}]
    lappend ys $y
  }
  set cx1 [tcl::mathfunc::min {*}$xs]
  set cx2 [tcl::mathfunc::max {*}[lmap inst $cells {expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}}]]
  set cy1 [tcl::mathfunc::min {*}$ys]
  set cy2 [tcl::mathfunc::max {*}$ys]
  set sx [expr {min(1.0, double($x2 - $x1) / max(1, $cx2 - $cx1))}]
  set sy [expr {min(1.0, double($y2 - $y1) / max(1, $cy2 - $cy1))}]
  # Centred in the box where the block is smaller than it
  set ox [expr {$x1 + (($x2 - $x1) - $sx * ($cx2 - $cx1)) / 2.0}]
  set oy [expr {$y1 + (($y2 - $y1) - $sy * ($cy2 - $cy1)) / 2.0}]
  set site [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.27]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set nx [expr {int(round(($ox + $sx * ($x - $cx1)) / $site)) * $site}]
    set ny [expr {int(round(($oy + $sy * ($y - $cy1)) / $row_height)) * $row_height}]
    set nx [expr {min(max($nx, $x1), $x2 - [[$inst getMaster] getWidth])}]
    set ny [expr {min(max($ny, $y1), $y2 - [[$inst getMaster] getHeight])}]
    $inst setLocation $nx $ny
  }
  puts [format "Moved %d cells of %s as one block from x %.1f-%.1f, y %.1f-%.1f um, scaled %.2f by %.2f" \
    [llength $cells] $modules [ord::dbu_to_microns $cx1] [ord::dbu_to_microns $cx2] \
    [ord::dbu_to_microns $cy1] [ord::dbu_to_microns $cy2] $sx $sy]
}

proc place_ordered {modules x1 y1 x2 y2} {
  set cells [module_cells $modules]

  # Start at the box's centre; pins outside the box stay where they are
  set cx [expr {($x1 + $x2) / 2.0}]
  set cy [expr {($y1 + $y2) / 2.0}]
  foreach inst $cells {
    set px($inst) $cx
    set py($inst) $cy
    set moving($inst) 1
  }
  set all_nets {}
  foreach inst $cells {
    set nets($inst) [placement_nets $inst]
    lappend all_nets {*}$nets($inst)
  }
  foreach net [lsort -unique -command compare_names $all_nets] {
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed 0
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists moving($inst)]} {
        lappend members $inst
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed
      }
    }
    set net_fixed($net) [list $fixed $fixed_x $fixed_y]
    set net_members($net) $members
  }

  # Each cell to the mean of its nets' other pins, clamped to the box
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $cells {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach net $nets($inst) {
        lassign $net_fixed($net) fixed fixed_x fixed_y
        set sx [expr {$sx + $fixed_x}]
        set sy [expr {$sy + $fixed_y}]
        set count [expr {$count + $fixed}]
        foreach other $net_members($net) {
          if {$other ne $inst} {
            set sx [expr {$sx + $px($other)}]
            set sy [expr {$sy + $py($other)}]
            incr count
          }
        }
      }
      if {$count} {
        set px($inst) [expr {min($x2, max($x1, 0.5 * $px($inst) + 0.5 * $sx / $count))}]
        set py($inst) [expr {min($y2, max($y1, 0.5 * $py($inst) + 0.5 * $sy / $count))}]
      }
    }
  }

  # Spread evenly over the box, keeping the order: clamped to the box,
  # many cells settled on its edges
  foreach axis {x y} low [list $x1 $y1] high [list $x2 $y2] {
    set ranked {}
    foreach inst $cells {
      lappend ranked [list $inst [set p${axis}($inst)]]
    }
    set rank 0
    set count [llength $cells]
    foreach entry [lsort -real -index 1 $ranked] {
      set p${axis}([lindex $entry 0]) [expr {$low + ($rank + 0.5) / $count * ($high - $low)}]
      incr rank
    }
  }

  # Pack into the box's rows west to east, each cell on the row that takes
  # it nearest its position
  set site [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.27]
  set rows {}
  set ends {}
  for {set y $y1} {$y + $row_height <= $y2} {incr y $row_height} {
    lappend rows $y
    lappend ends $x1
  }
  set order {}
  foreach inst $cells {
    lappend order [list $inst $px($inst)]
  }
  foreach entry [lsort -real -index 1 $order] {
    set inst [lindex $entry 0]
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_cost 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set x [expr {max($px($inst), [lindex $ends $index])}]
      set cost [expr {($x - $px($inst)) + abs([lindex $rows $index] - $py($inst))}]
      if {$x + $width > $x2} {
        set cost [expr {$cost + 1e9}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    set x [expr {max($px($inst), [lindex $ends $best])}]
    set x [expr {int(ceil(double($x) / $site)) * $site}]
    $inst setLocation $x [lindex $rows $best]
    # Half density: a cell's width of room after each cell
    lset ends $best [expr {$x + 2 * $width}]
  }
  puts "Placed [llength $cells] cells of $modules by their connections"
}

proc level_placed {} {
  global flow_dir level
  set block [ord::get_db_block]
  set redirect [[lindex [find_insts hre_redirect] 0] getBBox]
  set slice [[lindex [find_insts hre_slice] 0] getBBox]
  set halo [ord::microns_to_dbu 2.2]
  set channel_bottom [expr {[$redirect yMax] + $halo}]
  set channel_top [expr {[$slice yMin] - $halo}]

  # Boxes in the south strip under each slice k, in the two parts of its
  # span that pins.tcl gives the mesh ports (mesh_spans in the top's
  # outline): the P and PR registers (u_ingress<k>, u_ingress_redirect<k>)
  # in the west part, their outputs crossing to the slice's mesh pins; the
  # egress FIFO E (u_egress<k>, with its clock gates) in the east part,
  # beside the mesh_out<k> ports whose ready input it times. Left to the
  # placer, all four FIFOs gathered between x 176 and 250 um, under the
  # redirect's egress pins, up to 119 um from the ready ports of slices 0
  # and 3. Each FIFO moves there as one block, as global placement arranged
  # it (move_block): ordered and spread over the box cell by cell
  # (place_ordered), its read logic came apart, and the ready paths to the
  # clock-gate enables read 70 ps at placement where the placer's
  # arrangement with 119 um of wire read 117 ps (SS, ideal clocks). The configuration bus sits under slice 1's configuration pins;
  # the ring node, the crossing and the sequencer in the southwest region,
  # by the ring ports. Left to the placer, the P and PR registers and the
  # configuration bus gathered in the channel under the gap between slices
  # 1 and 2 with the clock tap, and global routing overflowed there (3,397,
  # horizontal); the configuration bus in the southwest region missed setup
  # to slices 2 and 3 by up to 606 ps. With the P and PR registers of
  # slices 1 and 2 in the channel, global routing needed 25 to 33 rounds
  # and detoured the clock leaf nets there (a P register's clock at
  # 1,097 ps, against about 600); with both in the strip, 6 rounds, and
  # hold is met.
  set boxes {}
  set blocks {}
  set core [$block getCoreArea]
  set strip_bottom [expr {[$core yMin] + [ord::microns_to_dbu 0.5]}]
  set strip_top [expr {[$redirect yMin] - $halo}]
  foreach inst [lsort -command compare_names [find_insts hre_slice]] {
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    set split [expr {[$box xMin] + int($::ingress_share * [$box getDX])}]
    lappend boxes [list u_ingress$index u_ingress_redirect$index] [list [$box xMin] $strip_bottom $split $strip_top]
    lappend blocks [list u_egress$index] [list $split $strip_bottom [$box xMax] $strip_top]
  }
  set slice1 [[$block findInst u_slice1] getBBox]
  lappend boxes u_cfg_bus [list [expr {[$slice1 xMax] - [ord::microns_to_dbu 22.0]}] $channel_bottom \
    [$slice1 xMax] $channel_top]
  # The southwest region's east part carries slice 0's lanes from the
  # redirect's west edge to the slice's pins, so these modules keep to a
  # column 35 um wide by the west edge (at the redirect's edge they
  # crowded those lanes, 1,748 overflows on M6)
  set core [$block getCoreArea]
  set west [expr {[$core xMin] + [ord::microns_to_dbu 15.0]}]
  lappend boxes {u_ring_node u_crossing u_sequencer} [list \
    $west [$redirect yMin] [expr {$west + [ord::microns_to_dbu 35.0]}] $channel_top]

  # Twice: the ports follow the first ordering, the second follows them
  foreach pass {1 2} {
    foreach {modules box} $boxes {
      place_ordered $modules {*}$box
    }
    foreach {modules box} $blocks {
      move_block $modules {*}$box
    }
    source $flow_dir/$level/pins.tcl
  }
}
