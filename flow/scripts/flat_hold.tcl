# Flat timing for the top's hold ECO (route.tcl, ROUTE_STEP=hold_eco), in sta.
# Reads every level's netlist and parasitics at one corner, as the flat
# timing check does, and writes one line a pin to ECO_OUT:
#   ECO_CORNER=FF: each endpoint whose hold slack is under ECO_MARGIN ps,
#                  "pin hold_slack", worst first
#   ECO_CORNER=SS: for each pin listed in ECO_PINS, "pin setup_slack"; with
#                  ECO_SETUP_MARGIN and ECO_SETUP_OUT also each endpoint
#                  whose setup slack is under that margin, "pin setup_slack",
#                  into ECO_SETUP_OUT
# ECO_NETLISTS, ECO_SPEFS (pairs of instance path and file, "-" for the top)
# and ECO_SDC as for the flat check. Any warning while reading stops it,
# since a black box or an unmatched SPEF net would leave paths out.

proc fail {reason} {
  puts "flat_hold: FAIL, $reason"
  exit 1
}

foreach name {ECO_CORNER ECO_NETLISTS ECO_SPEFS ECO_SDC ECO_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(ECO_CORNER)
if {$corner ni {SS FF}} {
  fail "ECO_CORNER must be SS or FF"
}

proc read_strictly {step command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set printed [sta::redirect_string_end]
  if {$failed} {
    fail "$step: $message"
  }
  if {[regexp -line {^Warning.*$} $printed warning]} {
    fail "$step: $warning"
  }
}

# Kit views of the corner, as the flat timing check reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_strictly "reading $group $flavour" [list read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release]
  }
}
foreach ram {fakeram7_256x32 fakeram7_128x64} {
  read_strictly "reading $ram" [list read_liberty $lib_dir/$ram.lib]
}
foreach netlist $::env(ECO_NETLISTS) {
  read_strictly "reading $netlist" [list read_verilog $netlist]
}
read_strictly "linking hre_top" [list link_design hre_top]
set spefs $::env(ECO_SPEFS)
if {![llength $spefs] || [llength $spefs] % 2} {
  fail "ECO_SPEFS must hold pairs of instance path and file"
}
foreach {path spef} $spefs {
  if {$path eq "-"} {
    read_strictly "reading $spef" [list read_spef $spef]
  } else {
    read_strictly "reading $spef under $path" [list read_spef -path $path $spef]
  }
}
set ::clock_tree_built 1
read_strictly "reading $::env(ECO_SDC)" [list read_sdc $::env(ECO_SDC)]
set_propagated_clock [all_clocks]

set out [open $::env(ECO_OUT) w]
if {$corner eq "FF"} {
  if {![info exists ::env(ECO_MARGIN)]} {
    fail "ECO_MARGIN is not set"
  }
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_MARGIN) -sort_by_slack]
  foreach end $ends {
    puts $out [format "%s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  puts "flat_hold FF: [llength $ends] endpoints under $::env(ECO_MARGIN) ps of hold, worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
} else {
  if {![info exists ::env(ECO_PINS)]} {
    fail "ECO_PINS is not set"
  }
  set listed 0
  set pins [open $::env(ECO_PINS)]
  while {[gets $pins line] >= 0} {
    set name [lindex $line 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "pin $name of the list is not in the netlist"
    }
    puts $out [format "%s %.2f" $name [get_property $pin slack_max]]
    incr listed
  }
  close $pins
  puts "flat_hold SS: setup slack of $listed pins, worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  if {[info exists ::env(ECO_SETUP_OUT)]} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack]
    set file [open $::env(ECO_SETUP_OUT) w]
    foreach end $ends {
      puts $file [format "%s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    close $file
    puts "flat_hold SS: [llength $ends] endpoints under $::env(ECO_SETUP_MARGIN) ps of setup"
  }
}
close $out
