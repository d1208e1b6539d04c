# Flat insertion delay and skew of core_clk over every level, at one corner.
# Run in sta with CLOCK_CORNER (SS, TT or FF), CLOCK_TOP, CLOCK_NETLISTS,
# CLOCK_SPEFS (pairs of instance path and file, "-" for the top) and
# CLOCK_REPORT. Delays are nominal: no derate, no uncertainty.

set corner $::env(CLOCK_CORNER)
set insertion_limit 595.0
set skew_limit 100.0

# Kit views of the corner, every flavour, and the SRAMs. The releases are
# the platform's: the FF RVT folder also holds a later SIMPLE release.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Netlists of every level, linked from the top
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_TOP)

# Extracted parasitics of each level, a partition's under its instance
set annotated 0
foreach {path spef} $::env(CLOCK_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  incr annotated
}

# The clock as the specification gives it at the port
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]
set_propagated_clock [all_clocks]

# Clock pins of every register and SRAM
set sinks [all_registers -clock core_clk -clock_pins]
foreach ram [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
  lappend sinks {*}[get_pins -of_objects $ram -filter "name == clk"]
}
if {![llength $sinks]} {
  puts "clock_flat $corner: FAIL, core_clk reaches no register"
  exit 1
}

set latest -1e9
set earliest 1e9
set report [open $::env(CLOCK_REPORT) w]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "clock_flat $corner: FAIL, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  puts $report [format "%.1f %s" $arrival [get_full_name $pin]]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
close $report

set skew [expr {$latest - $earliest}]
set passed [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
puts [format "clock_flat %s: %s, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps, %d sinks, %d SPEF files (limits %.0f and %.0f ps)" \
  $corner [expr {$passed ? "PASS" : "FAIL"}] $latest $latest_pin $earliest $earliest_pin $skew \
  [llength $sinks] $annotated $insertion_limit $skew_limit]
exit [expr {!$passed}]
