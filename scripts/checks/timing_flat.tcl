# Flat setup and hold over every level, at one corner.
# Run in sta with TIMING_CORNER (SS or FF), TIMING_TOP, TIMING_NETLISTS,
# TIMING_SPEFS (pairs of instance path and file, "-" for the top), TIMING_SDC
# and TIMING_REPORT. TIMING_ALLOW_NO_SPEF=1 accepts an empty TIMING_SPEFS, for
# a trial on synthesized netlists.

set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "?"}]

proc fail {reason} {
  puts "timing_flat $::corner: FAIL, $reason"
  exit 1
}

# Runs one reading step and echoes the start of what it printed. A warning
# fails the check as an error does, because a module that became a black box,
# a SPEF net that matched nothing or an SDC object that matched nothing would
# otherwise leave paths out without a word.
proc read_strictly {step command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set printed [split [string trimright [sta::redirect_string_end] \n] \n]
  foreach line [lrange $printed 0 19] {
    puts $line
  }
  if {[llength $printed] > 20} {
    puts "([expr {[llength $printed] - 20}] more lines)"
  }
  set printed [join $printed \n]
  if {$failed} {
    fail "$step: $message"
  }
  if {[regexp -line {^Warning.*$} $printed warning]} {
    fail "$step: $warning"
  }
}

foreach name {TIMING_CORNER TIMING_TOP TIMING_NETLISTS TIMING_SPEFS TIMING_SDC TIMING_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {$corner ni {SS FF}} {
  fail "TIMING_CORNER must be SS or FF"
}
if {[catch {close [open $::env(TIMING_REPORT) w]} message]} {
  fail "cannot write the report ($message)"
}

# Kit views of the corner, every flavour. The releases are the ones the
# platform names: the FF RVT folder also holds a later SIMPLE release, which a
# glob would read over the first. Message 1212 (a timing group on an output
# pin) comes from the kit's SIMPLE views at every corner and is silenced.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set lib $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    if {[catch {read_liberty $lib} message]} {
      fail "cannot read $lib ($message)"
    }
  }
}

# SRAMs
foreach ram {fakeram7_256x32 fakeram7_128x64} {
  if {[catch {read_liberty $lib_dir/$ram.lib} message]} {
    fail "cannot read $ram ($message)"
  }
}
puts "note: the SRAM views (fakeram7) are typical only (0.7 V, 25 C), so the SRAM arcs are estimates at $corner, derated by the SDC"

# Netlists of every level, linked from the top
foreach netlist $::env(TIMING_NETLISTS) {
  read_strictly "reading $netlist" [list read_verilog $netlist]
}
read_strictly "linking $::env(TIMING_TOP)" [list link_design $::env(TIMING_TOP)]

# Extracted parasitics of each level, a partition's under its instance
set spefs $::env(TIMING_SPEFS)
if {[llength $spefs] % 2} {
  fail "TIMING_SPEFS must hold pairs of instance path and file"
}
set with_parasitics [expr {[llength $spefs] > 0}]
if {!$with_parasitics} {
  if {![info exists ::env(TIMING_ALLOW_NO_SPEF)] || $::env(TIMING_ALLOW_NO_SPEF) ne "1"} {
    fail "TIMING_SPEFS is empty"
  }
  puts "note: no parasitics were read (TIMING_ALLOW_NO_SPEF=1), so nets carry pin capacitance only and clocks stay ideal"
}
foreach {path spef} $spefs {
  if {$path eq "-"} {
    read_strictly "reading $spef" [list read_spef $spef]
  } else {
    read_strictly "reading $spef under $path" [list read_spef -path $path $spef]
  }
}

# Every loaded net annotated. The report also lists drivers with no load,
# such as an input port that the level leaves unused, which the extractor
# skips and which time nothing, so those are counted apart.
proc has_load {pin} {
  set loaded 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      set loaded 1
    }
  }
  $others finish
  return $loaded
}

if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    fail "cannot read the parasitic annotation report"
  }
  set listed [split [string trim $listed] \n]
  if {[llength $listed] != $count} {
    fail "the parasitic annotation report lists [llength $listed] of $count unannotated drivers"
  }
  set unannotated {}
  set unloaded 0
  foreach name $listed {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![has_load $pin]} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
  if {$unloaded} {
    puts "note: $unloaded drivers without a load have no parasitics"
  }
  if {[llength $unannotated] || $partial} {
    set report [open $::env(TIMING_REPORT) w]
    puts -nonewline $report $annotation
    close $report
    fail "[llength $unannotated] loaded drivers without parasitics (first [lindex $unannotated 0]) and $partial partly annotated, listed in $::env(TIMING_REPORT)"
  }
}

# Functional constraints of the linked top. With parasitics the clock tree
# exists, so the SDC's port budgets count from the mean arrival at the registers.
if {$with_parasitics} {
  set ::clock_tree_built 1
}
read_strictly "reading $::env(TIMING_SDC)" [list read_sdc $::env(TIMING_SDC)]
if {$with_parasitics} {
  set_propagated_clock [all_clocks]
}

# Slack at this corner, setup and hold both
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$setup_wns > 1e9 || $hold_wns > 1e9} {
  fail "no constrained path"
}

# Endpoints without a check
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
if {![regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_report -> unconstrained]
    && [string match -nocase *unconstrained* $unconstrained_report]} {
  fail "cannot read the count of unconstrained endpoints"
}

# Worst paths of each kind
set report [open $::env(TIMING_REPORT) w]
puts $report "timing_flat $corner, top $::env(TIMING_TOP), SDC $::env(TIMING_SDC)"
puts $report "netlists: $::env(TIMING_NETLISTS)"
puts $report "parasitics: [expr {$with_parasitics ? $spefs : {none}}]"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
puts $report "unconstrained endpoints: $unconstrained\n"
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
if {$unconstrained} {
  check_setup -verbose -unconstrained_endpoints >> $::env(TIMING_REPORT)
}

puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
puts "unconstrained endpoints: $unconstrained"

set passed [expr {$setup_wns >= 0 && $hold_wns >= 0 && !$unconstrained}]
puts [format "timing_flat %s: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d unconstrained endpoints, %d SPEF files" \
  $corner [expr {$passed ? "PASS" : "FAIL"}] $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained [expr {[llength $spefs] / 2}]]
exit [expr {!$passed}]
