# Global placement stage

source $::env(FLOW_DIR)/scripts/open.tcl
open_stage pdn.odb
read_constraints
source $flow_dir/$level/place.tcl

source $flow_dir/scripts/scan_swap.tcl
global_connect

# A buffer at every switching port
buffer_ports

# Pins against a first placement of the cells
global_placement -skip_io -density $place_density
source $flow_dir/$level/pins.tcl

global_placement -timing_driven -routability_driven -density $place_density
if {[info procs level_placed] ne ""} {
  level_placed
}
source $flow_dir/scripts/scan_stitch.tcl
global_connect
check_constraints

estimate_parasitics -placement
report_tns
report_wns
write_db $work/global.odb
