# Clock leaves with far sinks. A leaf buffer's cluster can reach across the
# block (leaf 12 served flops 65 um east of its BUFx8, and two of them read
# 85 ps of clock slew at TT against 60), so sinks more than 30 um from their
# leaf buffer get a buffer of their own at their centre.
set far_limit [ord::microns_to_dbu 30.0]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      set pin_name [[$iterm getMTerm] getName]
      foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
          lappend far $pin
        }
      }
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set count [llength $far]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $far \
    -location $location -buffer_name [$net getName]_far -net_name [$net getName]_far
  puts "Repair: [$net getName]: $count sinks behind [$net getName]_far at $location"
}
