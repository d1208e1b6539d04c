# Database, slow and fast views and constraints for the stages after placement

source $::env(FLOW_DIR)/scripts/open.tcl
fconfigure stdout -buffering line

# Liberty by corner: the kit's SS and FF sets, the SRAMs' typical view in
# both, and the partitions' abstracts at the top
proc open_corners {input} {
  global work blocks
  read_db $work/$input
  define_corners slow fast
  foreach corner {slow fast} kit_corner {WC BC} {
    foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
    foreach block $blocks {
      read_liberty -corner $corner $::env(FLOW_BUILD)/$block/abstract/${block}_$corner.lib
    }
  }
}

# Constraints once the tree exists: port budgets then count from the mean
# arrival at the registers, which the SDC reads from the built tree
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  clock_wire_rc
  set_propagated_clock [all_clocks]
}

# Clock nets are routed on M4 and M5. The platform's clock estimate (51 ohm/um)
# is the M1 figure and overstates a tree by about half.
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Hold repair. A level may name delay cells of the kit (::hold_delay_cells,
# a pattern of library cells; none unless the level sets it) that the
# platform's dont-use list bars; they are usable here only, so that the
# other repairs never buffer a load with them.
proc repair_hold {args} {
  set cells {}
  if {[info exists ::hold_delay_cells] && $::hold_delay_cells ne {}} {
    set cells [get_lib_cells $::hold_delay_cells]
    if {![llength $cells]} {
      error "hold repair: no library cell matches $::hold_delay_cells"
    }
    unset_dont_use $cells
  }
  repair_timing -hold {*}$args
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# Timing figures of a stage at both corners, for the run table
proc stage_report {stage} {
  global work
  set reports $work/reports
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_clock_latency > $reports/${stage}_latency.rpt

  set figures [open $reports/${stage}_figures.txt w]
  foreach corner {slow fast} {
    puts $figures [format "setup_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
    puts $figures [format "hold_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  puts $figures [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $figures [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $figures [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $figures [format "area_um2 %.1f\ncells %d" $area $cells]
  close $figures
  report_wns
  report_tns
  report_worst_slack -min
  report_design_area
}
