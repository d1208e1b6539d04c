# hre_top: the four slices in a row along the north edge, the redirect
# centred on the south, the top's own logic in the strips and corners left

set slices [find_insts hre_slice]
set redirect [lindex [find_insts hre_redirect] 0]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set redirect_master [$redirect getMaster]
set redirect_width [ord::dbu_to_microns [$redirect_master getWidth]]
set redirect_height [ord::dbu_to_microns [$redirect_master getHeight]]

source $flow_dir/hre_top/outline.tcl
set outline [top_outline $slice_width $slice_height $redirect_width $redirect_height]
set margin [dict get $outline margin]
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
puts "hre_top outline: die $die_width x $die_height um, aspect [format %.2f [expr {$die_width / $die_height}]]"

initialize_floorplan \
  -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Slices 0 to 3 from west to east, all R0, the north strip above them
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [lindex [dict get $outline slice_x] $index] [dict get $outline slice_y]]
}

# Redirect centred, the south strip under it
place_macro -macro_name [$redirect getName] -orientation R0 \
  -location [list [dict get $outline redirect_x] [dict get $outline redirect_y]]

# Tie-offs at their loads. Hierarchical synthesis keeps a module's constant
# outputs behind buffers from one tie cell: the sequencer's 28 constant
# read-data bits left it through BUFx2s placed by the sequencer in the west
# column, which drove the configuration bus about 140 um away with up to
# 1.14 ns of slew at sign-off. The buffers behind a tie are taken out, and
# each load gets a tie cell of its own, which placement puts beside it.
set block [ord::get_db_block]
set removed 0
foreach tie [$block getInsts] {
  if {![string match TIE* [[$tie getMaster] getName]]} {
    continue
  }
  set tie_net NULL
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      set tie_net [$pin getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    continue
  }
  set buffers {}
  foreach pin [$tie_net getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      lappend buffers [$pin getInst]
    }
  }
  foreach buffer $buffers {
    set out_net [[$buffer findITerm Y] getNet]
    set loads [lmap pin [$out_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set ports [$out_net getBTerms]
    odb::dbInst_destroy $buffer
    foreach pin $loads {
      $pin connect $tie_net
    }
    if {[llength $ports]} {
      # A port keeps its net: the tie's loads join it instead
      foreach pin [$tie_net getITerms] {
        $pin connect $out_net
      }
      set tie_net $out_net
    } else {
      odb::dbNet_destroy $out_net
    }
    incr removed
  }
}
foreach variable {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($variable) tie_cell tie_port
  set library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie_cell/$tie_port
}
puts "Tie-offs: $removed buffers behind tie cells taken out, one tie cell a load"
