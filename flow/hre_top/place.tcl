# hre_top placement settings

# The top's own cells are few against its free area: spread them evenly
set place_density 0.50

# Two chains on core_clk and one on ring_clk, after the partitions' 20
set scan_chains {core_clk {20 21} ring_clk {22}}

# The P registers of slices 1 and 2 are moved
# into the channel above the redirect, next to the slice pins that they
# drive, once the cells are placed. Placed by their mesh ports on the south
# edge, the P registers' outputs crossed the redirect on M7 into the few um
# of the slice's mesh pins, and global routing overflowed there (7,000,
# vertical). Placement regions this small made the placer diverge
# (GPL-0304), so the cells are laid out in rows at half density and the
# detailed placer legalizes them.
proc move_into_box {modules x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set row [ord::microns_to_dbu 0.27]
  set x $x1
  set y $y1
  set count 0
  foreach inst [$block getInsts] {
    set member 0
    foreach module $modules {
      if {[string match $module/* [$inst getName]]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$x + 2 * $width > $x2} {
      set x $x1
      set y [expr {$y + $row}]
      if {$y + $row > $y2} {
        set y $y1
      }
    }
    $inst setLocation $x $y
    set x [expr {$x + 2 * $width}]
    incr count
  }
  puts "Moved $count cells of $modules"
}

proc level_placed {} {
  set block [ord::get_db_block]
  set redirect [[lindex [find_insts hre_redirect] 0] getBBox]
  set slice [[lindex [find_insts hre_slice] 0] getBBox]
  set halo [ord::microns_to_dbu 2.2]
  set channel_bottom [expr {[$redirect yMax] + $halo}]
  set channel_top [expr {[$slice yMin] - $halo}]
  foreach index {1 2} {
    set box [[$block findInst u_slice$index] getBBox]
    move_into_box u_ingress$index [$box xMin] $channel_bottom \
      [expr {[$box xMin] + int(0.35 * [$box getDX])}] $channel_top
  }

  # The ring node, the configuration crossing and the sequencer go to the
  # southwest region, by the ring ports. Left to the placer, they gathered
  # in the channel under the gap between slices 1 and 2 with the P
  # registers and the clock tap, and global routing overflowed there
  # (3,397, horizontal). The configuration bus stays in the middle of the
  # channel: moved with them, its links to slices 2 and 3 missed setup by
  # up to 606 ps at global routing.
  set die_middle [expr {[[$block getDieArea] xMax] / 2}]
  set span [ord::microns_to_dbu 20.0]
  move_into_box u_cfg_bus [expr {$die_middle - $span}] $channel_bottom [expr {$die_middle + $span}] $channel_top

  set core [$block getCoreArea]
  move_into_box {u_ring_node u_crossing u_sequencer} \
    [expr {[$core xMin] + [ord::microns_to_dbu 15.0]}] [expr {[$redirect yMin]}] \
    [expr {[$redirect xMin] - $halo}] $channel_top
}
