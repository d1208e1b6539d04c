# Bad input for the utilization check: the grant logic's cells are all
# piled onto the middle of its region
set grant {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_grant/* [$inst getName]]} {
    lappend grant $inst
  }
}
set core [[ord::get_db_block] getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $grant {
  $inst setLocation [expr {$x + int(rand() * 2000)}] [expr {$y + int(rand() * 2000)}]
}
