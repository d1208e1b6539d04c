# The top's mesh port paths at one stage (EGRESS_STAGE: placed, cts, grt,
# routed or held), lane by lane: the worst setup slack at SS from each
# mesh_out<k>_ready input, from the redirect's egr<k> outputs into the
# egress FIFO (the header's full cycle), from the mesh_in<k> and
# mesh_redirect<k> inputs and from the P and PR registers to the slice;
# and the wire from each mesh_out<k>_ready port to the cells it drives.
# The placed stage is timed with ideal clocks, the later ones with the
# built tree; placed, cts and grt from placement estimates, routed and held
# from extraction. Writes reports/egress_<stage>.rpt and, with the worst
# path of each group in full, reports/egress_<stage>_paths.rpt.

source $::env(FLOW_DIR)/scripts/open_corners.tcl
set stage $::env(EGRESS_STAGE)
open_corners $stage.odb
if {$stage eq "placed"} {
  read_constraints
} else {
  read_clocked_constraints
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$stage in {routed held}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/reports/egress_$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $work/reports/egress_$stage.spef
  }
  set estimate extracted
} else {
  estimate_parasitics -placement
  set estimate placement
}

set block [ord::get_db_block]
set summary [open $work/reports/egress_$stage.rpt w]
set paths [open $work/reports/egress_${stage}_paths.rpt w]
puts $summary "hre_top $stage, setup at SS ($estimate parasitics), worst slack in ps by lane"
puts $summary [format "%-4s %10s %10s %10s %10s %10s" lane ready header mesh_in p_to_slice ready_wire]

# Worst slack of the paths that the arguments select, with the path in full
# into the paths report; "-" where none exists, which fails the report
proc group_slack {title args} {
  global paths
  set found [find_timing_paths -path_delay max -scenes slow {*}$args]
  if {![llength $found]} {
    puts $paths "$title: no path"
    return -
  }
  set slack [get_property [lindex $found 0] slack]
  puts $paths "=== $title: [format %.1f $slack] ps"
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow {*}$args -format full_clock_expanded -fields {slew cap fanout}
  puts $paths [sta::redirect_string_end]
  return [format %.1f $slack]
}

# Longest Manhattan distance from a port to a cell pin on its net
proc port_wire {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  lassign [$bterm getFirstPinLocation] found px py
  set longest 0
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      set longest [expr {max($longest, abs($x - $px) + abs($y - $py))}]
    }
  }
  return [format %.1f [ord::dbu_to_microns $longest]]
}

set missing 0
foreach index {0 1 2 3} {
  set egress [get_cells u_egress$index/*]
  set ingress [get_cells [list u_ingress$index/* u_ingress_redirect$index/*]]
  set ready [group_slack "lane $index mesh_out${index}_ready" -from [get_ports mesh_out${index}_ready]]
  set header [group_slack "lane $index redirect egr$index to u_egress$index" \
    -through [get_pins u_redirect/egr${index}_*] -to $egress]
  set mesh_in [group_slack "lane $index mesh_in$index and mesh_redirect$index inputs" \
    -from [get_ports [list mesh_in${index}_* mesh_redirect${index}_*]]]
  set to_slice [group_slack "lane $index P and PR registers to u_slice$index" \
    -from $ingress -through [get_pins u_slice$index/mesh_*]]
  set wire [port_wire mesh_out${index}_ready]
  foreach value [list $ready $header $mesh_in $to_slice] {
    if {$value eq "-"} {
      incr missing
    }
  }
  puts $summary [format "%-4s %10s %10s %10s %10s %10s" $index $ready $header $mesh_in $to_slice $wire]
}
puts $summary "ready_wire: longest Manhattan distance (um) from the mesh_out<k>_ready port to a cell pin on its net"
close $summary
close $paths
if {$missing} {
  error "$missing path groups found no path"
}
