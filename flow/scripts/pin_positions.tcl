# Die size and pin centres of a placed level (um), for the levels that
# place their pins against it. Run with PINS_DB and PINS_OUT.

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(PINS_OUT) w]
puts $out "die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out [format "pin %s %.3f %.3f" [$term getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
close $out
