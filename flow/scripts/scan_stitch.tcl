# Scan chains by location, from the level's scan_chains ({clock indices})

set block [ord::get_db_block]

# Synchronizer first stages: in each instance of hre_sync or hre_reset_sync,
# the flop whose output reaches the D pin of another flop there through at
# most three gates (the polarity and the synchronous reset)
proc sync_first_stages {} {
  global work
  set first {}
  set paths [concat [module_paths $work/synth.v hre_sync] [module_paths $work/synth.v hre_reset_sync]]
  foreach path $paths {
    foreach inst [find_insts SDFH*] {
      if {[string first $path/ [$inst getName]] != 0} {
        continue
      }
      set nets [list [[$inst findITerm QN] getNet]]
      for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
          foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {![$sink isInputSignal] || $cell eq $inst} {
              continue
            }
            if {[[$cell getMaster] isSequential]} {
              if {[string first $path/ [$cell getName]] == 0 && [[$sink getMTerm] getName] eq "D"} {
                lappend first [$inst getName]
              }
              continue
            }
            foreach out [$cell getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next_nets [$out getNet]
              }
            }
          }
        }
        set nets $next_nets
      }
    }
  }
  return [lsort -unique $first]
}

# Scan flops of one clock: the registers that the clock reaches
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order of a column: north along the west half, south along the east half
proc column_order {flops} {
  set by_x [lsort -integer -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set up [lsort -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} $west]
  set down [lsort -command {apply {{a b} {expr {[center_y $b] - [center_y $a]}}}} $east]
  return [concat $up $down]
}

# Joins a chain from its scan-in port to its scan-out port
proc stitch {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set port [$block findBTerm $scan_in]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $scan_in]
    $port connect $port_net
  }

  # The scan-in port drives a buffer beside the chain's first flop, so that
  # the port sees one buffer's load and the shift path into the chain has a
  # cell that hold repair can size (without it one chain's first flop was
  # driven straight from its port)
  set name [regsub -all {[^A-Za-z0-9]+} $scan_in _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}buffer]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block ${name}net]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[[lindex $chain 0] getLocation]
  $buffer setPlacementStatus PLACED

  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan-out port leaves its tie-off for a buffer on the last flop's
  # output, so that the port's load is kept off that flop's functional net
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  $port disconnect
  set name [regsub -all {[^A-Za-z0-9]+} $scan_out _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}buffer]
  set net [odb::dbNet_create $block ${name}net]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $port connect $net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  remove_dead_drivers $old
}

# Buffers, inverters and ties left driving nothing after a port moved away
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
  }
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

set first_stages [sync_first_stages]
set report [open $work/reports/scan_chains.txt w]
foreach {clock indices} $scan_chains {
  set flops [scan_flops_of $clock]
  set count [llength $indices]

  # Columns of equal count, west to east
  set by_x [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} $flops]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set column 0} {$column < $count} {incr column} {
    set chain [column_order [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]

    # Never end on a synchronizer's first stage: swap the last two
    if {[[lindex $chain end] getName] in $first_stages} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    set index [lindex $indices $column]
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    stitch $chain $scan_in $scan_out
    puts $report "chain $index $clock [llength $chain] $scan_in $scan_out"
    foreach flop $chain {
      puts $report "  [$flop getName]"
    }
    puts "scan chain $index on $clock: [llength $chain] flops"
  }
}
close $report
