# A partition's abstract: its LEF, and its Liberty at the corner FLOW_CORNER.
# One session a corner, because with several corners loaded every view gets
# the slow clock-to-output.

# The stage is read before the level's variables, which may hold another
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
source $::env(FLOW_DIR)/scripts/open.tcl
set corner $::env(FLOW_CORNER)
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
set ::env(LIB_FILES) [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
puts "Abstract of $level at the $corner corner from $stage.odb"
open_stage $stage.odb

# Constraints without the port driver, which write_timing_model would count
# into every arc. A routed block is timed with its extracted parasitics and
# its built tree, whose latency the SDC's port budgets count from.
# Early views from a database with a tree (cts, grt) use the built tree
# with placement parasitics. Without it the clock pin's capacitance is that
# of every sink, which a top can't drive.
set ::hre_abstract_view 1
if {$stage in {routed final}} {
  # The extraction reaches the timer only through a SPEF: without
  # write_spef and read_spef the views had no wire delay (the slice's
  # registers read 169 ps after its clock pin at SS, against sign-off's
  # 233 ps)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $work/abstract
  write_spef $work/abstract/${level}_$corner.spef
  read_spef $work/abstract/${level}_$corner.spef
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/${level}_func.sdc
}

set out $work/abstract
file mkdir $out

# Mean core_clk arrival at the partition's own registers (SRAMs left out)
# at this corner, from its clock pin, for the top's tree to align its own
# registers with. The top had assumed the partitions' tree target (270 ps
# at SS, on placement parasitics).
if {$stage in {routed final}} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no core_clk register found for the clock figure"
  }
  set figure [open $out/${level}_${corner}_clock.txt w]
  puts $figure [format "core_clk_register_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $figure "core_clk_registers [llength $arrivals]"
  close $figure
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
